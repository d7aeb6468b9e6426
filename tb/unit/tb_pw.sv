// Unit bench: block bus -> encap -> frame bytes -> decap -> jitter-buffer beats
`timescale 1ns / 1ps

module tb_pw;
  import ple_pkg::*;
  import tb_pkg::*;

  localparam int PORT = 1;

  logic clk;
  logic rst_n;
  initial begin
    clk = 0;
    rst_n = 0;
  end
  always #10 clk = !clk;

  string  plant;
  string  test_case;
  bit     wide;
  longint seed;
  prng    rng;
  cfg_t   cfg, cfg_rx;
  frame_cfg_t fcfg;

  // block bus
  logic        bb_valid;
  logic [3:0]  bb_client, bb_lane;
  blk_t        bb_blk;
  ts_t         bb_ts;

  // encap to frame capture
  logic [31:0] tx_data;
  logic        tx_valid, tx_ready, tx_last;
  logic [2:0]  tx_bytes;
  logic [31:0] enc_sent [NUM_CLIENTS];
  logic [31:0] enc_overrun [NUM_CLIENTS];
  logic [NUM_CLIENTS-1:0] refused;

  encap #(.PORT(PORT)) u_encap (
    .clk, .rst_n, .holdoff(1'b0), .cfg,
    .bb_valid, .bb_client, .bb_lane, .bb_blk, .bb_ts,
    .tx_data, .tx_valid, .tx_ready, .tx_last, .tx_bytes,
    .ev_sent(enc_ev_sent), .ev_sent_client(enc_ev_sent_client),
    .ev_overrun(enc_ev_overrun), .ev_overrun_client(enc_ev_overrun_client),
    .refused, .released()
  );

  // per-client counts from the encapsulator's events
  logic       enc_ev_sent, enc_ev_overrun;
  logic [3:0] enc_ev_sent_client, enc_ev_overrun_client;

  initial foreach (enc_sent[c]) begin
    enc_sent[c] = 0;
    enc_overrun[c] = 0;
  end

  always @(posedge clk) begin
    if (rst_n && enc_ev_sent) enc_sent[enc_ev_sent_client] <= enc_sent[enc_ev_sent_client] + 1;
    if (rst_n && enc_ev_overrun) enc_overrun[enc_ev_overrun_client] <= enc_overrun[enc_ev_overrun_client] + 1;
  end

  // frame words into decap
  logic [31:0] rx_data;
  logic        rx_valid, rx_last, rx_good;
  logic [2:0]  rx_bytes;
  logic        jw_valid, jw_ready, jw_sop, jw_eop;
  logic [3:0]  jw_client;
  logic [15:0] jw_seq;
  logic        jw_wide;
  jentry_t     jw_data;
  logic        jv_valid;
  jverdict_e   jv_verdict;
  logic [31:0] dec_good [NUM_CLIENTS];
  logic [31:0] dec_late [NUM_CLIENTS];
  logic [31:0] dec_dup [NUM_CLIENTS];
  logic [31:0] dec_beyond [NUM_CLIENTS];
  logic [31:0] dec_reacq [NUM_CLIENTS];
  logic [31:0] dec_misdirected, dec_bad_frame, dec_length, dec_overrun, dec_foreign;

  decap #(.PORT(PORT)) u_decap (
    .clk, .rst_n, .cfg(cfg_rx),
    .rx_data, .rx_valid, .rx_last, .rx_bytes, .rx_good,
    .jw_valid, .jw_ready, .jw_sop, .jw_eop, .jw_client, .jw_seq, .jw_wide, .jw_data,
    .jv_valid, .jv_verdict,
    .cnt_clear(1'b0),
    .ev_good(dec_ev_good), .ev_good_client(dec_ev_good_client),
    .ev_verdict_valid(dec_ev_verdict_valid), .ev_verdict_client(dec_ev_verdict_client),
    .ev_verdict(dec_ev_verdict), .cnt_misdirected(dec_misdirected),
    .cnt_bad_frame(dec_bad_frame), .cnt_length(dec_length), .cnt_overrun(dec_overrun),
    .cnt_foreign(dec_foreign)
  );

  // per-client counts from the decapsulator's events
  logic       dec_ev_good, dec_ev_verdict_valid;
  logic [3:0] dec_ev_good_client, dec_ev_verdict_client;
  jverdict_e  dec_ev_verdict;

  initial foreach (dec_good[c]) begin
    dec_good[c] = 0;
    dec_late[c] = 0;
    dec_dup[c] = 0;
    dec_beyond[c] = 0;
    dec_reacq[c] = 0;
  end

  // Events count only out of reset. In the first reset cycle the bench's jv_valid
  // still holds its random power-up value and can take a verdict for a stale client.
  always @(posedge clk) begin
    if (rst_n && dec_ev_good) dec_good[dec_ev_good_client] <= dec_good[dec_ev_good_client] + 1;
    if (rst_n && dec_ev_verdict_valid)
      case (dec_ev_verdict)
        JV_LATE:   dec_late[dec_ev_verdict_client] <= dec_late[dec_ev_verdict_client] + 1;
        JV_DUP:    dec_dup[dec_ev_verdict_client] <= dec_dup[dec_ev_verdict_client] + 1;
        JV_BEYOND: dec_beyond[dec_ev_verdict_client] <= dec_beyond[dec_ev_verdict_client] + 1;
        JV_REACQ:  dec_reacq[dec_ev_verdict_client] <= dec_reacq[dec_ev_verdict_client] + 1;
        default: ;
      endcase
  end

  // what went onto the bus, per client
  blk_t    sent_blk[NUM_CLIENTS][$];
  ts_t     sent_ts[NUM_CLIENTS][$];
  int      sent_lane[NUM_CLIENTS][$];

  // expected packets, from the bus
  class expect_pkt;
    int          client;
    logic [15:0] seq;
    int          first_lane;
    bit          built_wide;
    bit          stale;        // built before the last mode change
    bit          droppable;    // stale and not yet leaving at the change
    ts_t         ts;
    blk_t        blocks[BLOCKS_PER_PKT];
  endclass
  expect_pkt expected[$];      // frames expected from this port, in order
  expect_pkt committed[$];     // packets expected on the write port, in order
  bit        must_drop[int];   // client and sequence of frames the decapsulator must refuse
  int        next_seq[NUM_CLIENTS];
  int        assembling[NUM_CLIENTS];
  expect_pkt building[NUM_CLIENTS];

  // narrow clients holding a channel of this port
  bit          served[NUM_CLIENTS];
  bit          seq_learn[NUM_CLIENTS];
  logic [15:0] seq_offset[NUM_CLIENTS];
  longint      frames_of[NUM_CLIENTS];

  function automatic bit on_port(int client, int packet);
    if (wide) return packet % NUM_PORTS == PORT;
    return served[client];
  endfunction

  // a client's next block on the bus starts a new packet
  function automatic void restart_client(int client, bit learn);
    building[client] = null;
    assembling[client] = 0;
    next_seq[client] = 0;
    seq_learn[client] = learn;
    seq_offset[client] = 0;
  endfunction

  function automatic void bus_block(int client, int lane, blk_t b, ts_t ts);
    expect_pkt p = building[client];
    if (p == null) begin
      p = new;
      p.client = client;
      p.seq = 16'(next_seq[client]);
      p.first_lane = wide ? lane : 0;
      p.built_wide = wide;
      p.ts = ts;
      building[client] = p;
    end
    p.blocks[assembling[client]] = b;
    assembling[client]++;
    if (assembling[client] == BLOCKS_PER_PKT) begin
      if (on_port(client, next_seq[client])) expected.push_back(p);
      next_seq[client]++;
      assembling[client] = 0;
      building[client] = null;
    end
  endfunction

  // bus driver: narrow clients in turn, or the wide stream in lane order
  longint blocks_driven;
  bit     bus_hold;
  int     drive_client, drive_lane;

  initial begin
    bb_valid = 0;
    bb_ts = 32'h1234_0000;
    drive_client = 0;
    drive_lane = 0;
    wait (rst_n);
    forever begin
      @(posedge clk);
      #1;
      bb_ts += 32'(rng.range(3, 4));
      bb_valid = !bus_hold && rng.chance(640_000);
      if (bb_valid) begin
        bb_blk = random_block(rng, 50_000, 50_000);
        bb_client = wide ? 4'd0 : 4'(drive_client);
        bb_lane = wide ? 4'(drive_lane) : 4'(drive_client);
        bus_block(int'(bb_client), int'(bb_lane), bb_blk, bb_ts);
        blocks_driven++;
        drive_client = (drive_client + 1) % NUM_CLIENTS;
        drive_lane = (drive_lane + 1) % NUM_LANES;
      end
    end
  end

  // transmit side: random stalls, frame bytes checked field by field
  byte unsigned frame[$];
  byte unsigned frames_out[$][$];
  bit           frame_last[$];
  longint       frames_seen;

  // Header registers written while frames leave. Every frame must carry the
  // MAC_LOCAL, MAC_PEER, TUNNEL and PW_BASE of one cycle, from the first cycle
  // in which its frame could start (the previous frame's last word offered) to
  // the cycle its first word is offered. The bench then puts the first values
  // back into the header, so that the rest of the bench judges the frame as usual.
  localparam int     HEADER_KEEP        = 4096;
  localparam int     HEADER_FRAMES      = 400;
  localparam int     HEADER_SPANNED_MIN = 20;
  localparam longint HEADER_LIMIT       = 800_000;

  typedef struct packed {
    logic [47:0] mac_local;
    logic [47:0] mac_peer;
    logic [19:0] tunnel;
    logic [19:0] pw_base;
  } header_regs_t;

  header_regs_t header_history[$];
  longint       header_cycle;      // the cycle of the newest history entry
  longint       header_from;       // the first cycle the next frame may take its values from
  longint       header_first;      // the cycle word 0 of this frame was first offered
  longint       header_last;       // the cycle its last word was first offered
  longint       header_sent;       // the cycle the word with its pseudowire label was taken
  bit           header_offered, header_last_offered;
  int           header_writes, header_spanned, header_frames;

  function automatic header_regs_t header_now();
    return '{mac_local: cfg.mac_local, mac_peer: cfg.mac_peer, tunnel: cfg.tunnel_label,
             pw_base: cfg.pw_label_base};
  endfunction

  function automatic header_regs_t header_at(longint at);
    longint index = at - (header_cycle - longint'(header_history.size()) + 1);
    if (index < 0) index = 0;
    return header_history[index];
  endfunction

  // the registers held in the cycle that has just ended, and the offers in it
  function automatic void header_watch();
    header_cycle++;
    header_history.push_back(header_now());
    if (header_history.size() > HEADER_KEEP) void'(header_history.pop_front());
    if (tx_valid && !header_offered) begin
      header_offered = 1;
      header_first = header_cycle;
    end
    if (tx_valid && tx_last && !header_last_offered) begin
      header_last_offered = 1;
      header_last = header_cycle;
    end
  endfunction

  function automatic logic [19:0] label_at(int at);
    return {frame[at], frame[at + 1], frame[at + 2][7:4]};
  endfunction

  function automatic void put_label(int at, logic [19:0] label);
    frame[at] = label[19:12];
    frame[at + 1] = label[11:4];
    frame[at + 2] = {label[3:0], frame[at + 2][3:0]};
  endfunction

  function automatic void header_judge();
    logic [47:0]  dst, src;
    logic [19:0]  tunnel, pw;
    header_regs_t h;
    int           client;
    longint       match;
    string        fields;

    for (int i = 0; i < 6; i++) begin
      dst = {dst[39:0], frame[OFS_DST + i]};
      src = {src[39:0], frame[OFS_SRC + i]};
    end
    tunnel = label_at(OFS_TUN);
    pw = label_at(OFS_PW);
    client = expected.size() > 0 ? expected[0].client : 0;
    header_frames++;

    // a register written between the frame's first word and its label word
    for (longint c = header_first; c <= header_sent; c++)
      if (header_at(c) != header_at(c - 1)) begin
        header_spanned++;
        break;
      end

    match = -1;
    for (longint c = header_first; c >= header_from - 1 && c > header_cycle - longint'(HEADER_KEEP); c--) begin
      h = header_at(c);
      if (dst == h.mac_peer && src == h.mac_local && tunnel == h.tunnel && pw == h.pw_base + 20'(client)) begin
        match = c;
        break;
      end
    end
    if (match < 0) begin
      h = header_at(header_first);
      fields = "";
      if (dst != h.mac_peer) fields = {fields, $sformatf(" destination %h (MAC_PEER %h)", dst, h.mac_peer)};
      if (src != h.mac_local) fields = {fields, $sformatf(" source %h (MAC_LOCAL %h)", src, h.mac_local)};
      if (tunnel != h.tunnel) fields = {fields, $sformatf(" tunnel label %h (TUNNEL %h)", tunnel, h.tunnel)};
      if (pw != h.pw_base + 20'(client))
        fields = {fields, $sformatf(" pseudowire label %h (PW_BASE %h + client %0d)", pw, h.pw_base, client)};
      fail($sformatf("frame %0d header holds no single cycle's registers from cycle %0d to its first word in cycle %0d; against that cycle:%s",
                     frames_seen + 1, header_from, header_first, fields));
    end

    for (int i = 0; i < 6; i++) begin
      frame[OFS_DST + i] = fcfg.mac_peer[8*(5 - i) +: 8];
      frame[OFS_SRC + i] = fcfg.mac_local[8*(5 - i) +: 8];
    end
    put_label(OFS_TUN, fcfg.tunnel);
    put_label(OFS_PW, fcfg.pw_base + 20'(client));
    header_from = header_last;
    header_offered = 0;
    header_last_offered = 0;
  endfunction

  // one header register written every 20 to 120 cycles, each time to a new value
  initial begin
    int field;
    wait (rst_n);
    if (test_case == "header" && plant != "quiet")
      forever begin
        repeat (rng.range(20, 120)) @(posedge clk);
        #1;
        field = rng.range(0, 5);
        case (field)
          0: cfg.mac_local[31:0] = ~cfg.mac_local[31:0] ^ 32'(rng.next());
          1: cfg.mac_local[47:32] = cfg.mac_local[47:32] + 16'(rng.range(1, 65535));
          2: cfg.mac_peer[31:0] = ~cfg.mac_peer[31:0] ^ 32'(rng.next());
          3: cfg.mac_peer[47:32] = cfg.mac_peer[47:32] + 16'(rng.range(1, 65535));
          4: cfg.tunnel_label = cfg.tunnel_label + 20'(rng.range(1, 1 << 19));
          default: cfg.pw_label_base = cfg.pw_label_base + 20'(rng.range(NUM_CLIENTS, 1 << 19));
        endcase
        header_writes++;
      end
  end

  task automatic run_header();
    longint waited = 0;
    while (header_frames < HEADER_FRAMES && waited < HEADER_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    $display("SUMMARY header writes=%0d frames=%0d, %0d of them with a register written between the first word and the label word",
             header_writes, header_frames, header_spanned);
    if (header_frames < HEADER_FRAMES) fail($sformatf("only %0d frames in %0d cycles", header_frames, waited));
    if (header_spanned < HEADER_SPANNED_MIN)
      fail($sformatf("only %0d frames had a header register written while their header was sent, at least %0d expected",
                     header_spanned, HEADER_SPANNED_MIN));
  endtask

  always @(posedge clk) begin
    tx_ready <= rst_n && rng.chance(800_000);
    if (rst_n && test_case == "header") header_watch();
    if (rst_n && tx_valid && tx_ready) begin
      int n;
      n = tx_last ? int'(tx_bytes) : 4;
      if (tx_last && (tx_bytes == 0 || tx_bytes > 4)) fail($sformatf("tx_bytes %0d on the last word", tx_bytes));
      if (test_case == "header" && frame.size() == 4 * ((OFS_PW + 2) / 4)) header_sent = header_cycle;
      for (int i = 0; i < n; i++) frame.push_back(tx_data[8*i +: 8]);
      if (tx_last) begin
        if (test_case == "header") header_judge();
        if (plant == "control" && frames_seen == 0) frame[OFS_CW + 1] |= 8'h02;
        check_frame();
        frames_out.push_back(frame);
        frame.delete();
      end
    end
  end

  function automatic string mode_name(bit is_wide);
    if (is_wide) return "wide";
    return "narrow";
  endfunction

  function automatic bit same_packet(expect_pkt want, pkt_t p);
    return want.client == p.client && want.seq == p.seq && want.blocks[0] == p.blocks[0];
  endfunction

  function automatic int frame_key(int client, logic [15:0] seq);
    return client * 65536 + int'(seq);
  endfunction

  function automatic void check_frame();
    pkt_t p = parse_frame(fcfg, frame);
    expect_pkt want;
    bit stale;
    bit mode_want;
    frames_seen++;
    if (!p.ok) begin
      fail($sformatf("frame %0d: %s", frames_seen, p.error));
      return;
    end

    // old mode's packets that had not started at a mode change may be dropped
    while (expected.size() > 0 && expected[0].droppable && !same_packet(expected[0], p))
      void'(expected.pop_front());
    stale = 0;
    if (expected.size() > 0) stale = expected[0].stale;

    if (!wide && !stale && p.client >= 0 && p.client < NUM_CLIENTS && !served[p.client]) begin
      fail($sformatf("frame %0d of client %0d sequence %0d, which holds no channel of port %0d",
                     frames_seen, p.client, p.seq, PORT));
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("frame %0d of client %0d sequence %0d was not expected", frames_seen, p.client, p.seq));
      return;
    end
    want = expected.pop_front();
    if (plant == "ts") want.ts++;

    // A client that gets a channel after waiting may start at any sequence
    // number, so its first frame sets the count that later frames must follow.
    if (seq_learn[want.client] && p.client == want.client) begin
      seq_offset[want.client] = p.seq - want.seq;
      seq_learn[want.client] = 0;
    end
    want.seq += seq_offset[want.client];
    if (p.client == want.client) frames_of[want.client]++;

    if (p.client != want.client || p.seq != want.seq)
      fail($sformatf("frame %0d is client %0d sequence %0d, expected client %0d sequence %0d",
                     frames_seen, p.client, p.seq, want.client, want.seq));
    if (p.ts != want.ts) fail($sformatf("frame %0d timestamp %h, block 0 was stamped %h", frames_seen, p.ts, want.ts));
    if (p.first_lane != want.first_lane)
      fail($sformatf("frame %0d first lane %0d, expected %0d", frames_seen, p.first_lane, want.first_lane));

    // wide bit of the mode the packet was built in
    mode_want = want.built_wide;
    if (plant == "wide_bit" && frames_seen == 1) mode_want = !mode_want;
    if (plant == "old_mode" && want.stale) mode_want = !mode_want;
    if (p.wide != mode_want) begin
      string built;
      built = {"built in ", mode_name(want.built_wide), " mode"};
      if (want.stale) built = {built, " before the mode change"};
      fail($sformatf("frame %0d of client %0d sequence %0d has wide bit %0d, expected %0d (%s)",
                     frames_seen, p.client, p.seq, p.wide, mode_want, built));
    end

    for (int i = 0; i < BLOCKS_PER_PKT; i++)
      if (p.blocks[i] != want.blocks[i]) begin
        fail($sformatf("frame %0d block %0d is %h, expected %h", frames_seen, i, p.blocks[i], want.blocks[i]));
        break;
      end

    // A frame of the old mode reaches the decapsulator after the change, so it
    // must be refused there.
    if (want.stale) must_drop[frame_key(want.client, want.seq)] = 1;
    else committed.push_back(want);
  endfunction

  // receive side: frames a word a cycle, with a bad FCS and a foreign label now and then
  // Hand-built frames go first and are sent as they are.
  longint frames_in, frames_bad;
  bit     expect_drop[$];
  byte unsigned frames_hand[$][$];
  bit           hand_bad[$];   // the hand-built frame ends with rx_good low
  bit     rx_hold, rx_busy;

  // Now and then the write port is held off for long enough that both staging
  // buffers fill and later frames overrun. An overrun is allowed only while
  // the port is held and for HOLD_TAIL cycles after, while the two staged
  // packets drain.
  localparam int READY_HOLD = 1_000;
  localparam int HOLD_TAIL = 200;
  localparam int HOLD_EVERY = 10;
  bit     ready_hold = 0;
  bit     port_hold;     // held by the counts case, which judges its overruns itself
  longint hold_release = 0;
  longint holds = 0;
  longint overruns_seen = 0;

  function automatic bit overrun_allowed();
    if (plant == "overrun") return 0;
    return ready_hold || port_hold || (holds > 0 && cycle - hold_release < longint'(HOLD_TAIL));
  endfunction

  initial begin
    wait (rst_n);
    if (test_case == "")
      forever begin
        wait (packets_committed >= longint'(HOLD_EVERY) * (holds + 1));
        @(posedge clk);
        ready_hold = 1;
        holds++;
        repeat (READY_HOLD) @(posedge clk);
        ready_hold = 0;
        hold_release = cycle;
      end
  end

  initial begin
    rx_valid = 0;
    rx_last = 0;
    rx_good = 0;
    rx_bytes = 0;
    rx_data = 0;
    rx_hold = 0;
    rx_busy = 0;
    wait (rst_n);
    forever begin
      @(posedge clk);
      if (frames_hand.size() > 0 || (!rx_hold && frames_out.size() > 0)) begin
        byte unsigned bytes[$];
        bit bad_fcs, foreign, hand;
        int words;
        logic [31:0] overruns_before;
        rx_busy = 1;
        overruns_before = dec_overrun;
        bad_fcs = 0;
        foreign = 0;
        hand = frames_hand.size() > 0;
        if (hand) begin
          bytes = frames_hand.pop_front();
          bad_fcs = hand_bad.pop_front();
        end else begin
          bytes = frames_out.pop_front();
          bad_fcs = frames_in % 7 == 3;
          foreign = frames_in % 11 == 5;
          if (foreign) bytes[OFS_TUN + 1] ^= 8'h10;
          frames_in++;
          if (bad_fcs || foreign) begin
            frames_bad++;
            void'(committed_drop(bytes));
          end
        end
        words = (bytes.size() + 3) / 4;
        for (int w = 0; w < words; w++) begin
          #1;
          rx_valid = 1;
          rx_last = w == words - 1;
          rx_bytes = rx_last ? 3'(bytes.size() - 4 * w) : 3'd4;
          rx_good = rx_last && !bad_fcs;
          rx_data = '0;
          for (int i = 0; i < 4; i++)
            if (4 * w + i < bytes.size()) rx_data[8*i +: 8] = bytes[4*w + i];
          @(posedge clk);
        end
        #1;
        // hand-built frames are judged by the counts case
        if (!hand && dec_overrun != overruns_before) begin
          overruns_seen++;
          if (!overrun_allowed())
            fail($sformatf("frame %0d overran the staging buffers while the write port was not held", frames_in));
          else if (!committed_drop(bytes))
            fail($sformatf("frame %0d overran the staging buffers and was not expected to commit", frames_in));
        end
        rx_valid = 0;
        rx_last = 0;
        rx_good = 0;
        rx_busy = 0;
        repeat (rng.range(3, 20)) @(posedge clk);
      end
    end
  end

  // a dropped frame leaves the commit list; the frame's sequence number finds it
  function automatic bit committed_drop(const ref byte unsigned bytes[$]);
    logic [15:0] seq = {bytes[OFS_CW + 2], bytes[OFS_CW + 3]};
    int client = int'(32'({bytes[OFS_PW], bytes[OFS_PW+1], bytes[OFS_PW+2][7:4]}) - 32'(fcfg.pw_base));
    foreach (committed[i])
      if (committed[i].seq == seq && committed[i].client == client) begin
        committed.delete(i);
        return 1;
      end
    return 0;
  endfunction

  // write port: 32 entries a packet, block and metadata nibble each
  int     beat;
  longint packets_committed;
  bit     verdict_due;
  longint verdicts_sent[NUM_CLIENTS][5];

  // the buffer's answer is drawn at random, and the decapsulator must count it per client
  function automatic jverdict_e draw_verdict();
    int r = rng.range(0, 99);
    return r < 70 ? JV_ACCEPT : r < 80 ? JV_LATE : r < 88 ? JV_DUP : r < 96 ? JV_BEYOND : JV_REACQ;
  endfunction

  // the verdict pulses in the cycle after entry 0 is taken

  always @(posedge clk) begin
    jw_ready <= rst_n && !port_hold && !ready_hold && rng.chance(700_000);
    verdict_due = 0;
    if (rst_n && jw_valid && jw_ready) begin
      expect_pkt want;
      if (beat == 0 && must_drop.exists(frame_key(int'(jw_client), jw_seq))) begin
        fail($sformatf("client %0d sequence %0h reached the write port, expected to be misdirected",
                       jw_client, jw_seq));
      end else if (committed.size() == 0) begin
        fail("write beat with no packet expected");
      end else begin
        want = committed[0];
        check_beat(want);
      end
      beat++;
      if (jw_eop) begin
        if (beat != ENTRIES_PER_SLOT) fail($sformatf("packet of %0d beats", beat));
        if (committed.size() > 0) void'(committed.pop_front());
        packets_committed++;
        beat = 0;
      end
      if (jw_sop) begin
        jverdict_e v;
        v = draw_verdict();
        jv_verdict <= v;
        verdicts_sent[int'(jw_client)][int'(v)]++;
        verdict_due = 1;
      end
    end
    jv_valid <= verdict_due;
  end

  function automatic void check_beat(expect_pkt want);
    logic [127:0] meta;
    jentry_t      entry_want;
    int           first = plant == "framing" ? 1 : 0;
    int           last = plant == "framing" ? ENTRIES_PER_SLOT - 2 : ENTRIES_PER_SLOT - 1;
    meta = '0;
    meta[15:0] = want.seq;
    meta[47:16] = want.ts;
    meta[51:48] = 4'(want.first_lane);
    if (jw_sop != (beat == first)) fail($sformatf("jw_sop %0d on entry %0d", jw_sop, beat));
    if (jw_eop != (beat == last)) fail($sformatf("jw_eop %0d on entry %0d", jw_eop, beat));
    if (beat == 0 && (int'(jw_client) != want.client || jw_seq != want.seq))
      fail($sformatf("write of client %0d sequence %0d, expected client %0d sequence %0d",
                     jw_client, jw_seq, want.client, want.seq));
    if (beat == 0 && jw_wide != want.built_wide)
      fail($sformatf("write of client %0d sequence %0d marked wide %0d, its frame's wide bit is %0d",
                     jw_client, jw_seq, jw_wide, want.built_wide));
    if (beat >= ENTRIES_PER_SLOT) begin
      fail($sformatf("client %0d sequence %0d: entry %0d", want.client, want.seq, beat));
      return;
    end
    entry_want = {meta[4*beat +: 4], want.blocks[beat]};
    if (plant == "entry" && packets_committed == 0 && beat == 13) entry_want[BLK_BITS] ^= 1'b1;
    if (jw_data != entry_want)
      fail($sformatf("client %0d sequence %0d entry %0d is %h, expected %h",
                     want.client, want.seq, beat, jw_data, entry_want));
  endfunction

  // a stalled beat must stay on the port unchanged
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic [3:0]  client;
    logic [15:0] seq;
    logic        wide;
    jentry_t     data;
  } held_beat_t;

  bit         stalled;
  held_beat_t held;
  longint     stalls;

  always @(posedge clk) begin
    held_beat_t now;
    now = '{sop: jw_sop, eop: jw_eop, client: jw_client, seq: jw_seq, wide: jw_wide, data: jw_data};
    if (rst_n && stalled) begin
      if (!jw_valid) fail("jw_valid fell while its beat was stalled");
      else if (now != held)
        fail($sformatf("stalled beat changed from %h to %h", held, now));
    end
    stalled = rst_n && jw_valid && !jw_ready;
    if (stalled) begin
      held = now;
      if (plant == "stall" && stalls == 0) held.data[0] ^= 1'b1;
      stalls++;
    end
  end

  // Once a packet's entry 0 is on the port, jw_valid stays high until entry 31
  // is taken, so the buffer holds reads of the slot off only for as long as it
  // stalls the port itself.
  bit     packet_open = 0;
  longint open_packets = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      packet_open = 0;
    end else begin
      if (packet_open && !jw_valid) fail("jw_valid fell inside a packet");
      if (jw_valid && jw_sop && !packet_open) begin
        packet_open = 1;
        open_packets++;
      end
      if (jw_valid && jw_ready && jw_eop && !(plant == "gap" && open_packets == 1)) packet_open = 0;
    end
  end

  // jw_ready must reach only registers of the decapsulator. In the middle of
  // each cycle it is turned over and back, and the staging-RAM read and the
  // queue's load must not follow it.
  longint ready_probes = 0;

  function automatic logic [7:0] ready_fanout();
    logic [7:0] seen;
    seen = {u_decap.u_stage.rd_en, u_decap.u_stage.rd_addr, u_decap.move};
    if (plant == "ready_path") seen[0] ^= u_decap.beat;
    return seen;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      logic [7:0] steady, turned;
      steady = ready_fanout();
      jw_ready = !jw_ready;
      #1;
      turned = ready_fanout();
      jw_ready = !jw_ready;
      if (turned != steady)
        fail($sformatf("the staging-RAM read or the queue load follows jw_ready (%h, %h)", steady, turned));
      if (jw_valid) ready_probes++;
    end
  end

  // channel refusal
  // We judge the refused bits from the fifth cycle after a configuration change.
  // That allows a cycle to release channels, three to grant them one a cycle
  // (after a reset or a mode change all three are free), and one for the status
  // register. Until then a bit may still show its old value.
  localparam int SETTLE = 5;
  localparam int EXTRA = (PORT + 1) % NUM_PORTS;
  localparam longint DRAIN_LIMIT = 50_000;
  localparam longint STEP_LIMIT = 200_000;

  logic [NUM_CLIENTS-1:0] refused_want, refused_prev, refused_open;
  longint cycle, change_cycle;
  bit     refused_wrong;

  function automatic string clients(logic [NUM_CLIENTS-1:0] set);
    string text;
    text = "";
    for (int c = 0; c < NUM_CLIENTS; c++)
      if (set[c]) text = {text, text == "" ? "" : " ", $sformatf("%0d", c)};
    return text == "" ? "none" : text;
  endfunction

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    logic [NUM_CLIENTS-1:0] wrong;
    wrong = '0;
    if (rst_n && cycle > change_cycle) begin
      wrong = (refused ^ refused_want) & ~refused_open;
      if (cycle - change_cycle < longint'(SETTLE)) wrong &= refused ^ refused_prev;
      if (wrong != 0 && !refused_wrong)
        fail($sformatf("clients %s refused %0d cycles after the last change, expected %s",
                       clients(refused), cycle - change_cycle, clients(refused_want)));
    end
    refused_wrong = wrong != 0;
  end

  // The frames that the old mode leaves after a mode change count as sent.
  bit old_mode_sending;

  always @(posedge clk)
    if (rst_n && enc_ev_sent && !wide && !old_mode_sending)
      if (int'(enc_ev_sent_client) >= NUM_CLIENTS || !served[enc_ev_sent_client])
        fail($sformatf("packet sent counted for client %0d, which holds no channel of port %0d",
                       enc_ev_sent_client, PORT));

  // The bus is held while the port drains and while a new setting settles, so
  // every packet of a step starts on a known block.
  task automatic drain();
    longint waited;
    bus_hold = 1;
    waited = 0;
    while ((expected.size() > 0 || frames_out.size() > 0 || committed.size() > 0 || rx_valid)
           && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited == DRAIN_LIMIT) fail($sformatf("port %0d did not drain in %0d cycles", PORT, DRAIN_LIMIT));
  endtask

  // When four clients of the port want channels at once, any one of them may be
  // left waiting. Exactly one must be flagged, and it must then send nothing.
  task automatic settle(bit restart_all);
    bit now;
    repeat (SETTLE) @(posedge clk);
    #1;
    if (refused_open != 0) begin
      if ($countones(refused & refused_open) != 1)
        fail($sformatf("clients %s refused with clients %s enabled on port %0d, expected one of them",
                       clients(refused), clients(refused_open), PORT));
      refused_want = plant == "refused" ? '0 : refused & refused_open;
      refused_open = '0;
    end
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      now = !cfg.wide && cfg.client_en[c] && cfg.client_port[c] == 2'(PORT) && !refused_want[c];
      if (restart_all) restart_client(c, 0);
      else if (now && !served[c]) restart_client(c, 1);
      served[c] = now;
    end
    repeat (10) @(posedge clk);
  endtask

  task automatic reconfigure(cfg_t next, logic [NUM_CLIENTS-1:0] want, logic [NUM_CLIENTS-1:0] open);
    drain();
    @(posedge clk);
    #1;
    switch_to(next, want, open);
  endtask

  task automatic switch_to(cfg_t next, logic [NUM_CLIENTS-1:0] want, logic [NUM_CLIENTS-1:0] open);
    bit mode_change;
    mode_change = next.wide != cfg.wide;
    refused_prev = refused_want;
    refused_want = want;
    refused_open = open;
    cfg = next;
    cfg_rx = next;
    cfg_rx.mac_local = fcfg.mac_peer;
    change_cycle = cycle;
    wide = next.wide;
    if (mode_change) drive_lane = 0;
    settle(mode_change);
  endtask

  // run the bus until every client with a channel has sent its frames
  task automatic run_step(string name, int frames_min);
    longint start[NUM_CLIENTS];
    longint waited;
    bit     done;
    string  counts;
    foreach (start[c]) start[c] = frames_of[c];
    bus_hold = 0;
    waited = 0;
    done = 0;
    while (!done && fail_count == 0 && waited < STEP_LIMIT) begin
      @(posedge clk);
      waited++;
      done = 1;
      for (int c = 0; c < NUM_CLIENTS; c++)
        if ((wide ? c == 0 : served[c]) && frames_of[c] - start[c] < longint'(frames_min)) done = 0;
    end
    counts = "";
    for (int c = 0; c < NUM_CLIENTS; c++)
      if (frames_of[c] != start[c]) counts = {counts, $sformatf(" %0d:%0d", c, frames_of[c] - start[c])};
    $display("STEP %s: waiting %s, frames per client%s, %0d cycles", name, clients(refused_want), counts, waited);
    if (!done && fail_count == 0) fail($sformatf("%s: fewer than %0d frames from a client with a channel in %0d cycles",
                              name, frames_min, STEP_LIMIT));
  endtask

  // Four narrow clients share the port, one of the three served is disabled
  // and enabled again, and the engine goes wide and back.
  task automatic run_refused();
    cfg_t next;
    int   dropped;
    logic [NUM_CLIENTS-1:0] on_this_port;

    on_this_port = refused_open;
    settle(1);
    run_step("four enabled", 3);
    if (fail_count > 0) return;

    dropped = -1;
    while (dropped < 0) begin
      int c;
      c = rng.range(0, NUM_CLIENTS - 1);
      if (served[c]) dropped = c;
    end
    next = cfg;
    next.client_en[dropped] = 1'b0;
    reconfigure(next, '0, '0);
    run_step($sformatf("client %0d disabled", dropped), 3);
    if (fail_count > 0) return;

    next.client_en[dropped] = 1'b1;
    reconfigure(next, NUM_CLIENTS'(1) << dropped, '0);
    run_step($sformatf("client %0d enabled again", dropped), 3);
    if (fail_count > 0) return;

    next.wide = 1'b1;
    reconfigure(next, '0, '0);
    run_step("wide", 6);
    if (fail_count > 0) return;

    next.wide = 1'b0;
    reconfigure(next, '0, on_this_port);
    run_step("narrow again", 3);
    drain();
  endtask

  // hand-built frames into the decapsulator
  typedef struct {
    int client;
    int lane;
    bit mark;      // wide bit written into the control word
    bit refuse;    // misdirected in the current mode
  } hand_t;

  localparam longint HAND_LIMIT = 5_000;
  int hand_count;
  bit hand_planted;

  function automatic string describe(hand_t h);
    return $sformatf("%s mode, client %0d, wide bit %0d, first lane %0d",
                     mode_name(cfg_rx.wide), h.client, h.mark, h.lane);
  endfunction

  // Queue one frame and its expectation, and return how many misdirected
  // counts it should add. A refused frame is built as the current mode would
  // send it and then patched.
  function automatic int offer(hand_t h);
    expect_pkt    p;
    blk_t         blocks[BLOCKS_PER_PKT];
    byte unsigned bytes[$];
    p = new;
    p.client = h.client;
    p.seq = (h.refuse ? 16'hB000 : 16'h4000) + 16'(hand_count);
    p.first_lane = h.lane;
    p.built_wide = h.mark;
    p.ts = 32'h5000_0000 + 32'(hand_count) * 32'd160;
    foreach (blocks[i]) begin
      blocks[i] = random_block(rng, 50_000, 50_000);
      p.blocks[i] = blocks[i];
    end
    hand_count++;

    build_frame(fcfg, h.client, p.seq, cfg_rx.wide ? h.lane : 0, cfg_rx.wide, p.ts, blocks, bytes);
    if (h.mark != cfg_rx.wide) bytes[OFS_CW + 1] ^= 8'h01;
    if (!cfg_rx.wide && h.lane != 0) bytes[OFS_CW] |= 8'(h.lane);
    frames_hand.push_back(bytes);
    hand_bad.push_back(0);

    if (h.refuse) must_drop[frame_key(h.client, p.seq)] = 1;
    else committed.push_back(p);

    // planted wrong expectations, each on the first frame it fits
    if (!hand_planted) begin
      if (plant == "drop" && !h.refuse) begin
        must_drop[frame_key(h.client, p.seq)] = 1;
        hand_planted = 1;
      end
      if (plant == "commit" && h.refuse) begin
        committed.push_back(p);
        hand_planted = 1;
      end
      if (plant == "misdirected" && h.refuse) begin
        hand_planted = 1;
        return 0;
      end
    end
    return h.refuse ? 1 : 0;
  endfunction

  // Wait until the decapsulator is done with the offered frames, then judge
  // the commits and the misdirected count.
  task automatic hand_settle(logic [31:0] start_count, int misdirected_want, string what);
    longint waited;
    waited = 0;
    while ((frames_hand.size() > 0 || rx_busy || committed.size() > 0) && waited < HAND_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (committed.size() > 0)
      fail($sformatf("%s: client %0d sequence %0h not written to the buffer within %0d cycles",
                     what, committed[0].client, committed[0].seq, HAND_LIMIT));
    committed.delete();

    // Wait on with the refused frames still listed, so that late beats of one are caught.
    repeat (32) @(posedge clk);
    if (dec_misdirected - start_count != 32'(misdirected_want))
      fail($sformatf("%s: misdirected count rose by %0d, expected %0d", what, dec_misdirected - start_count,
                     misdirected_want));
    must_drop.delete();
  endtask

  // Frames with the wrong wide bit or a narrow first lane other than 0, between
  // good ones, first one at a time and then back to back.
  task automatic run_hand();
    hand_t       list[$];
    logic [31:0] start_count;
    int          misdirected_want;
    if (cfg_rx.wide) begin
      list.push_back('{client: 0, lane: 0, mark: 1, refuse: 0});
      list.push_back('{client: 0, lane: 0, mark: 0, refuse: 1});
      list.push_back('{client: 0, lane: 4, mark: 1, refuse: 0});
      list.push_back('{client: 0, lane: 6, mark: 0, refuse: 1});
      list.push_back('{client: 0, lane: 2, mark: 1, refuse: 0});
    end else begin
      list.push_back('{client: 0, lane: 0, mark: 0, refuse: 0});
      list.push_back('{client: 0, lane: 0, mark: 1, refuse: 1});
      list.push_back('{client: 0, lane: 0, mark: 0, refuse: 0});
      list.push_back('{client: 0, lane: 3, mark: 0, refuse: 1});
      list.push_back('{client: 5, lane: 0, mark: 0, refuse: 0});
      list.push_back('{client: 5, lane: 9, mark: 0, refuse: 1});
      list.push_back('{client: 0, lane: 4, mark: 1, refuse: 1});
      list.push_back('{client: 0, lane: 0, mark: 0, refuse: 0});
    end
    drain();

    foreach (list[i]) begin
      start_count = dec_misdirected;
      misdirected_want = offer(list[i]);
      hand_settle(start_count, misdirected_want, describe(list[i]));
    end

    start_count = dec_misdirected;
    misdirected_want = 0;
    foreach (list[i]) misdirected_want += offer(list[i]);
    hand_settle(start_count, misdirected_want, $sformatf("%0d frames back to back in %s mode", list.size(),
                                           mode_name(cfg_rx.wide)));
    $display("STEP hand-built frames, %s mode: %0d frames, misdirected count %0d",
             mode_name(cfg_rx.wide), 2 * list.size(), dec_misdirected);
  endtask

  // The mode changes once a frame has sent the given number of words to the
  // MAC. The frame keeps its old mode's bit, and the decapsulator, already in
  // the new mode, must refuse it. The receive side is held until the change so
  // that every frame of the old mode reaches the decapsulator after it.
  task automatic change_mid_frame(int words);
    cfg_t        next;
    logic [31:0] start_count;
    longint      waited, quiet;
    int          stale;
    drain();
    start_count = dec_misdirected;
    rx_hold = 1;
    bus_hold = 0;
    waited = 0;
    while (frame.size() < 4 * words && waited < STEP_LIMIT) begin
      @(posedge clk);
      #1;
      waited++;
    end
    bus_hold = 1;
    if (frame.size() < 4 * words) begin
      fail($sformatf("no frame reached word %0d on port %0d in %0d cycles", words, PORT, STEP_LIMIT));
      rx_hold = 0;
      return;
    end

    foreach (expected[i]) begin
      expected[i].stale = 1;
      expected[i].droppable = i > 0;
    end
    next = cfg;
    next.wide = !cfg.wide;
    $display("STEP mode change to %s with %0d bytes of a frame sent and %0d more packets built",
             mode_name(next.wide), frame.size(), expected.size() - 1);
    old_mode_sending = 1;
    switch_to(next, '0, '0);

    // with the bus held, anything that leaves now is of the old mode
    waited = 0;
    quiet = 0;
    while (quiet < 200 && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
      quiet = tx_valid || frame.size() > 0 ? 0 : quiet + 1;
    end
    old_mode_sending = 0;
    while (expected.size() > 0 && expected[0].droppable) void'(expected.pop_front());
    if (expected.size() > 0)
      fail($sformatf("client %0d sequence %0d started before the mode change and did not arrive",
                     expected[0].client, expected[0].seq));
    expected.delete();

    stale = frames_out.size();
    while (frames_out.size() > 0) begin
      frames_hand.push_back(frames_out.pop_front());
      hand_bad.push_back(0);
    end
    rx_hold = 0;
    hand_settle(start_count, stale, $sformatf("%0d frames of the old mode after the change to %s", stale,
                                         mode_name(wide)));
    $display("STEP old mode's frames after the change: %0d, misdirected count %0d", stale, dec_misdirected);
  endtask

  task automatic run_mode_bit();
    cfg_t next;
    run_step("narrow", 2);
    if (fail_count > 0) return;
    run_hand();
    if (fail_count > 0) return;

    next = cfg;
    next.wide = 1'b1;
    reconfigure(next, '0, '0);
    run_step("wide", 4);
    if (fail_count > 0) return;
    run_hand();
    if (fail_count > 0) return;

    // the first change comes before the control word has left, the second after it
    change_mid_frame(1);
    if (fail_count > 0) return;
    run_step("narrow after a change in mid-frame", 2);
    if (fail_count > 0) return;
    change_mid_frame(40);
    if (fail_count > 0) return;
    run_step("wide after a change in mid-frame", 4);
    drain();
  endtask

  // Decapsulator counters. Each hand-built frame fails the checks it lists, and
  // exactly one DECAP word must count it: the first of bad frame, foreign,
  // length, misdirected and staging overrun (doc/interface.rst, Status words).
  localparam int DC_MISDIRECTED = 0;
  localparam int DC_BAD         = 1;
  localparam int DC_LENGTH      = 2;
  localparam int DC_OVERRUN     = 3;
  localparam int DC_FOREIGN     = 4;
  localparam int DC_NONE        = -1;

  typedef struct {
    int client;
    bit mark;      // wide bit written into the control word
    bit bad_fcs;
    bit foreign;   // another station's address, or another EtherType
    bit other_type;
    int resize;    // bytes added to the frame, or taken off it
    bit refuse;    // misdirected in the current mode
    int counter;   // DECAP word that must count the frame
  } fault_t;

  function automatic string counter_name(int word);
    case (word)
      DC_MISDIRECTED: return "misdirected";
      DC_BAD:         return "bad frame";
      DC_LENGTH:      return "length";
      DC_OVERRUN:     return "staging overrun";
      DC_FOREIGN:     return "foreign";
      default:        return "none";
    endcase
  endfunction

  function automatic string fault_text(fault_t f);
    string text;
    text = $sformatf("%s mode, client %0d", mode_name(cfg_rx.wide), f.client);
    if (!cfg_rx.client_en[f.client]) text = {text, " (disabled)"};
    if (f.mark != cfg_rx.wide) text = {text, $sformatf(", wide bit %0d", f.mark)};
    if (f.bad_fcs) text = {text, ", bad FCS"};
    if (f.foreign) text = {text, f.other_type ? ", EtherType 8846" : ", another destination"};
    if (f.resize != 0) text = {text, $sformatf(", %0d bytes", PKT_FRAME_BYTES + f.resize)};
    return text;
  endfunction

  function automatic void decap_counts(output logic [31:0] counts[5]);
    counts[DC_MISDIRECTED] = dec_misdirected;
    counts[DC_BAD]         = dec_bad_frame;
    counts[DC_LENGTH]      = dec_length;
    counts[DC_OVERRUN]     = dec_overrun;
    counts[DC_FOREIGN]     = dec_foreign;
  endfunction

  // Queue one frame. A frame that some check drops must not reach the write
  // port, and any other must be committed.
  function automatic void offer_fault(fault_t f, bit commit);
    expect_pkt    p;
    blk_t         blocks[BLOCKS_PER_PKT];
    byte unsigned bytes[$];
    p = new;
    p.client = f.client;
    p.seq = 16'hC000 + 16'(hand_count);
    p.first_lane = 0;
    p.built_wide = f.mark;
    p.ts = 32'h6000_0000 + 32'(hand_count) * 32'd160;
    foreach (blocks[i]) begin
      blocks[i] = random_block(rng, 50_000, 50_000);
      p.blocks[i] = blocks[i];
    end
    hand_count++;

    build_frame(fcfg, f.client, p.seq, 0, cfg_rx.wide, p.ts, blocks, bytes);
    if (f.mark != cfg_rx.wide) bytes[OFS_CW + 1] ^= 8'h01;
    if (f.foreign && f.other_type) bytes[OFS_TYPE + 1] ^= 8'h01;
    if (f.foreign && !f.other_type) bytes[OFS_DST + 5] ^= 8'h01;
    for (int i = 0; i < f.resize; i++) bytes.push_back(8'(i));
    for (int i = 0; i < -f.resize; i++) void'(bytes.pop_back());
    frames_hand.push_back(bytes);
    hand_bad.push_back(f.bad_fcs);

    if (commit) committed.push_back(p);
    else must_drop[frame_key(f.client, p.seq)] = 1;
  endfunction

  // Offer frames, wait until the last has left the receive side, and judge
  // the five counters. Frames that are held back from the buffer by
  // port_hold are committed after it falls.
  task automatic offer_judged(fault_t list[$], string what);
    logic [31:0] start_counts[5], end_counts[5];
    int          want[5];
    longint      waited;
    string       seen, expected_text;
    bit          wrong;

    decap_counts(start_counts);
    want = '{default: 0};
    foreach (list[i]) begin
      offer_fault(list[i], list[i].counter == DC_NONE);
      if (list[i].counter != DC_NONE) want[list[i].counter]++;
    end
    waited = 0;
    while ((frames_hand.size() > 0 || rx_busy) && waited < HAND_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
    decap_counts(end_counts);

    wrong = 0;
    seen = "";
    expected_text = "";
    for (int w = 0; w < 5; w++) begin
      if (32'(end_counts[w] - start_counts[w]) != 32'(want[w])) wrong = 1;
      if (end_counts[w] != start_counts[w])
        seen = {seen, $sformatf(" %s +%0d", counter_name(w), end_counts[w] - start_counts[w])};
      if (want[w] != 0) expected_text = {expected_text, $sformatf(" %s +%0d", counter_name(w), want[w])};
    end
    if (seen == "") seen = " none";
    if (expected_text == "") expected_text = " none";
    if (wrong) fail($sformatf("%s: counted%s, expected%s", what, seen, expected_text));
  endtask

  task automatic commits_done(string what);
    longint waited;
    waited = 0;
    while (committed.size() > 0 && waited < HAND_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (committed.size() > 0)
      fail($sformatf("%s: client %0d sequence %0h not written to the buffer within %0d cycles",
                     what, committed[0].client, committed[0].seq, HAND_LIMIT));
    committed.delete();
    repeat (32) @(posedge clk);
    must_drop.delete();
  endtask

  // one frame at a time, each judged on its own
  task automatic judge_each(fault_t list[$]);
    foreach (list[i]) begin
      fault_t f;
      fault_t one[$];
      f = list[i];
      // planted wrong expectations, each on the first frame it fits
      if (plant == "order" && !hand_planted && f.counter != DC_NONE && f.counter != DC_MISDIRECTED
          && f.refuse) begin
        f.counter = DC_MISDIRECTED;
        hand_planted = 1;
      end
      if (plant == "disabled" && !hand_planted && !cfg_rx.client_en[f.client] && f.counter == DC_MISDIRECTED) begin
        f.counter = DC_NONE;
        hand_planted = 1;
      end
      if (plant == "wide_label" && !hand_planted && f.mark && f.client != 0 && f.counter == DC_MISDIRECTED) begin
        f.counter = DC_NONE;
        hand_planted = 1;
      end
      one.push_back(f);
      offer_judged(one, fault_text(list[i]));
      commits_done(fault_text(list[i]));
    end
  endtask

  function automatic fault_t fault(int client, bit mark, bit bad_fcs, bit foreign, bit other_type, int resize,
                                   int counter);
    fault_t f;
    f.client = client;
    f.mark = mark;
    f.bad_fcs = bad_fcs;
    f.foreign = foreign;
    f.other_type = other_type;
    f.resize = resize;
    f.refuse = !cfg_rx.client_en[client] || mark != cfg_rx.wide || (cfg_rx.wide && client != 0);
    f.counter = counter;
    return f;
  endfunction

  // Both staging buffers are filled while the write port is held, so the next
  // frame that passes every check is an overrun and one that fails a check is
  // counted by that check alone.
  task automatic judge_overrun(int good_client, int refused_client);
    fault_t list[$];
    fault_t f;
    drain();
    port_hold = 1;
    list.push_back(fault(good_client, cfg_rx.wide, 0, 0, 0, 0, DC_NONE));
    list.push_back(fault(good_client, cfg_rx.wide, 0, 0, 0, 0, DC_NONE));
    offer_judged(list, $sformatf("two frames into the staging buffers, %s mode", mode_name(cfg_rx.wide)));

    list.delete();
    list.push_back(fault(good_client, cfg_rx.wide, 0, 0, 0, 0, DC_OVERRUN));
    list.push_back(fault(refused_client, cfg_rx.wide, 0, 0, 0, 0, DC_MISDIRECTED));
    list.push_back(fault(good_client, cfg_rx.wide, 0, 0, 0, -4, DC_LENGTH));
    list.push_back(fault(good_client, cfg_rx.wide, 1, 0, 0, 0, DC_BAD));
    foreach (list[i]) begin
      fault_t one[$];
      f = list[i];
      if (plant == "order" && !hand_planted && f.counter == DC_MISDIRECTED) begin
        f.counter = DC_OVERRUN;
        hand_planted = 1;
      end
      one.push_back(f);
      offer_judged(one, {fault_text(list[i]), ", staging buffers full"});
    end
    port_hold = 0;
    commits_done($sformatf("staging buffers released, %s mode", mode_name(cfg_rx.wide)));
  endtask

  task automatic run_counts();
    cfg_t   next;
    fault_t list[$];
    run_step("narrow", 2);
    if (fail_count > 0) return;
    drain();

    // narrow mode with client 7 disabled at the receive side
    cfg_rx.client_en[7] = 1'b0;
    list.push_back(fault(1, 0, 0, 0, 0, 0, DC_NONE));
    list.push_back(fault(7, 0, 0, 0, 0, 0, DC_MISDIRECTED));
    list.push_back(fault(3, 1, 0, 0, 0, 0, DC_MISDIRECTED));
    list.push_back(fault(7, 1, 1, 1, 0, -4, DC_BAD));
    list.push_back(fault(3, 1, 0, 1, 0, 4, DC_FOREIGN));
    list.push_back(fault(7, 0, 0, 1, 1, 0, DC_FOREIGN));
    list.push_back(fault(7, 0, 0, 0, 0, -4, DC_LENGTH));
    list.push_back(fault(3, 1, 0, 0, 0, 4, DC_LENGTH));
    list.push_back(fault(5, 0, 1, 0, 0, 4, DC_BAD));
    list.push_back(fault(5, 0, 0, 0, 0, 0, DC_NONE));
    judge_each(list);
    if (fail_count > 0) return;
    judge_overrun(1, 7);
    if (fail_count > 0) return;
    cfg_rx.client_en[7] = 1'b1;
    $display("STEP decapsulator counters, narrow mode: misdirected %0d, bad %0d, length %0d, overrun %0d, foreign %0d",
             dec_misdirected, dec_bad_frame, dec_length, dec_overrun, dec_foreign);

    // wide mode: the other clients stay enabled, so their labels are refused
    // only because the mode has one client
    next = cfg;
    next.wide = 1'b1;
    reconfigure(next, '0, '0);
    run_step("wide", 4);
    if (fail_count > 0) return;
    drain();
    list.delete();
    list.push_back(fault(0, 1, 0, 0, 0, 0, DC_NONE));
    list.push_back(fault(3, 1, 0, 0, 0, 0, DC_MISDIRECTED));
    list.push_back(fault(3, 0, 0, 0, 0, 0, DC_MISDIRECTED));
    list.push_back(fault(3, 1, 0, 0, 0, -4, DC_LENGTH));
    list.push_back(fault(3, 1, 1, 1, 0, 0, DC_BAD));
    list.push_back(fault(0, 1, 0, 1, 0, -4, DC_FOREIGN));
    list.push_back(fault(0, 1, 0, 0, 0, 0, DC_NONE));
    judge_each(list);
    if (fail_count > 0) return;
    judge_overrun(0, 3);
    if (fail_count > 0) return;

    // the wide client disabled at the receive side
    cfg_rx.client_en[0] = 1'b0;
    list.delete();
    list.push_back(fault(0, 1, 0, 0, 0, 0, DC_MISDIRECTED));
    list.push_back(fault(0, 1, 0, 0, 0, 4, DC_LENGTH));
    judge_each(list);
    cfg_rx.client_en[0] = 1'b1;
    $display("STEP decapsulator counters, wide mode: misdirected %0d, bad %0d, length %0d, overrun %0d, foreign %0d",
             dec_misdirected, dec_bad_frame, dec_length, dec_overrun, dec_foreign);
    if (plant != "" && !hand_planted) fail($sformatf("plant %s found no frame to act on", plant));
  endtask

  initial begin
    longint cycles;
    longint released;
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 3;
    if (!$value$plusargs("case=%s", test_case)) test_case = "";
    if (test_case != "" && test_case != "refused" && test_case != "mode_bit" && test_case != "counts"
        && test_case != "header") begin
      $display("RESULT FAIL unknown case %s", test_case);
      $finish;
    end
    wide = $test$plusargs("wide");
    rng = new(seed);
    stalls = 0;
    hand_count = 0;
    hand_planted = 0;
    old_mode_sending = 0;
    port_hold = 0;
    fcfg.mac_local = 48'h02_50_4C_45_00_01;
    fcfg.mac_peer  = 48'h02_50_4C_45_00_02;
    fcfg.tunnel    = 20'd16;
    fcfg.pw_base   = 20'd1024;
    cfg = '0;
    cfg.wide = wide;
    cfg.client_en = wide ? 10'h1 : 10'h3FF;
    for (int c = 0; c < NUM_CLIENTS; c++) cfg.client_port[c] = 2'(c % NUM_PORTS);

    // bench view of the channels
    refused_want = '0;
    refused_prev = '0;
    refused_open = '0;
    refused_wrong = 0;
    cycle = 0;
    change_cycle = 0;
    bus_hold = 0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      served[c] = c % NUM_PORTS == PORT;
      seq_learn[c] = 0;
      seq_offset[c] = 0;
      frames_of[c] = 0;
    end

    // a fourth client on the port, with the bus held until the channels settle
    if (test_case == "refused") begin
      cfg.client_port[EXTRA] = 2'(PORT);
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        served[c] = 0;
        refused_open[c] = cfg.client_port[c] == 2'(PORT);
      end
      bus_hold = 1;
    end
    cfg.mac_local = fcfg.mac_local;
    cfg.mac_peer = fcfg.mac_peer;
    cfg.tunnel_label = fcfg.tunnel;
    cfg.pw_label_base = fcfg.pw_base;
    // the receive side sees the frames that this port sent, so it takes them as its own
    cfg_rx = cfg;
    cfg_rx.mac_local = fcfg.mac_peer;
    repeat (5) @(posedge clk);
    rst_n = 1;
    #1;
    change_cycle = cycle;
    released = cycle;
    cycles = 0;
    if (test_case == "refused") begin
      run_refused();
      cycles = cycle - released;
    end else if (test_case == "mode_bit") begin
      run_mode_bit();
      cycles = cycle - released;
    end else if (test_case == "counts") begin
      run_counts();
      cycles = cycle - released;
    end else if (test_case == "header") begin
      run_header();
      cycles = cycle - released;
    end else begin
      while (packets_committed < 60 && cycles < 400_000) begin
        @(posedge clk);
        cycles++;
      end
    end
    $display("SUMMARY blocks=%0d frames=%0d dropped_in=%0d committed=%0d cycles=%0d bad_frame=%0d misdirected=%0d stall_cycles=%0d holds=%0d overruns=%0d",
             blocks_driven, frames_seen, frames_bad, packets_committed, cycles, dec_bad_frame, dec_misdirected, stalls,
             holds, overruns_seen);
    for (int c = 0; c < NUM_CLIENTS; c++)
      if (enc_overrun[c] != 0) fail($sformatf("client %0d: %0d overruns at 80%% ready", c, enc_overrun[c]));
    repeat (20) @(posedge clk);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (dec_late[c] != 32'(verdicts_sent[c][JV_LATE])) fail($sformatf("client %0d late count %0d, %0d sent", c, dec_late[c], verdicts_sent[c][JV_LATE]));
      if (dec_dup[c] != 32'(verdicts_sent[c][JV_DUP])) fail($sformatf("client %0d duplicate count %0d, %0d sent", c, dec_dup[c], verdicts_sent[c][JV_DUP]));
      if (dec_beyond[c] != 32'(verdicts_sent[c][JV_BEYOND])) fail($sformatf("client %0d beyond count %0d, %0d sent", c, dec_beyond[c], verdicts_sent[c][JV_BEYOND]));
      if (dec_reacq[c] != 32'(verdicts_sent[c][JV_REACQ])) fail($sformatf("client %0d reacquire count %0d, %0d sent", c, dec_reacq[c], verdicts_sent[c][JV_REACQ]));
    end
    if (test_case == "" && packets_committed < 60) fail($sformatf("only %0d packets committed in %0d cycles", packets_committed, cycles));
    if (stalls == 0) fail("no write beat was stalled");
    if (ready_probes == 0) fail("jw_ready was never turned over with an entry on the port");
    if (open_packets == 0) fail("no packet was opened on the write port");
    if (frames_bad == 0) fail("no bad frame was offered");
    if (test_case == "" && overruns_seen == 0) fail("no frame overran the staging buffers");
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  end

endmodule
