// Pseudowire encapsulator for one Ethernet port.
// Blocks from the block bus are written into a packet store that holds two
// packets for each of up to three channels (narrow clients pinned to the port,
// or the wide client's every fourth packet). A finished packet is streamed to
// the MAC behind its header, and a bit pool turns the 68-bit blocks read from
// the store into 32-bit frame words. When the MAC falls behind, the oldest
// unsent packet of a channel is dropped whole and counted as an overrun, while
// sequence numbers keep counting.
module encap
  import ple_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        holdoff,
  // only the mode, client map, addresses and labels are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t        cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        bb_valid,
  input  logic [3:0]  bb_client,
  input  logic [3:0]  bb_lane,
  input  blk_t        bb_blk,
  input  ts_t         bb_ts,

  output logic [31:0] tx_data,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic        tx_last,
  output logic [2:0]  tx_bytes,

  output logic        ev_sent,
  output logic [3:0]  ev_sent_client,
  output logic        ev_overrun,
  output logic [3:0]  ev_overrun_client,

  output logic [NUM_CLIENTS-1:0] refused,
  // a channel is released this cycle, which restarts the hold-off
  output logic        released
);

  localparam int NUM_CHANNELS = 3;
  localparam int HEADER_WORDS = OFS_BLK / 4;
  localparam int LAST_WORD    = (PKT_FRAME_BYTES + 3) / 4 - 1;
  localparam int LAST_BYTES   = PKT_FRAME_BYTES - 4 * LAST_WORD;
  localparam int LEAD_BITS    = 8 * (OFS_BLK % 4);
  localparam int POOL_BITS    = 28 + BLK_BITS;
  localparam logic [7:0] TTL  = 8'd64;

  typedef logic [1:0] channel_t;
  typedef logic [4:0] position_t;

  // block bus register
  logic       bus_valid;
  logic [3:0] bus_client;
  logic [3:0] bus_lane;
  blk_t       bus_blk;
  ts_t        bus_ts;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bus_valid <= 1'b0;
    else
      bus_valid <= bb_valid;
  end

  always_ff @(posedge clk) begin
    bus_client <= bb_client;
    bus_lane   <= bb_lane;
    bus_blk    <= bb_blk;
    bus_ts     <= bb_ts;
  end

  // channel allocation
  logic [15:0]             want;
  logic [NUM_CLIENTS-1:0]  client_en;
  logic [NUM_CLIENTS-1:0][1:0] client_port;
  logic                    wide_q;
  logic                    mode_change;
  logic [NUM_CHANNELS-1:0] channel_used;
  logic [3:0]              channel_client [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] release_channel;
  logic [NUM_CLIENTS-1:0]  has_channel;
  logic                    grant;
  logic [3:0]              grant_client;
  channel_t                grant_channel;

  assign client_en   = cfg.client_en;
  assign client_port = cfg.client_port;

  always_comb begin
    want = '0;
    for (int c = 0; c < NUM_CLIENTS; c++)
      if (cfg.wide)
        want[c] = (c == 0) && client_en[0];
      else
        want[c] = client_en[c] && client_port[c] == 2'(PORT);
  end

  assign mode_change = cfg.wide != wide_q;

  always_comb begin
    has_channel = '0;
    for (int s = 0; s < NUM_CHANNELS; s++) begin
      release_channel[s] = channel_used[s] && (mode_change || !want[channel_client[s]]);
      for (int c = 0; c < NUM_CLIENTS; c++)
        if (channel_used[s] && channel_client[s] == 4'(c))
          has_channel[c] = 1'b1;
    end
  end

  assign released = |release_channel;

  // A freed channel is taken again one cycle later at the earliest. In wide
  // mode every encapsulator therefore starts counting the stream on the same
  // block, because the grant depends only on the configuration and on the
  // hold-off, which one counter in the core drives for all four.
  always_comb begin
    logic client_found;
    logic channel_found;
    client_found  = 1'b0;
    channel_found = 1'b0;
    grant_client  = '0;
    grant_channel = '0;
    for (int c = NUM_CLIENTS - 1; c >= 0; c--)
      if (want[c] && !has_channel[c]) begin
        client_found = 1'b1;
        grant_client = 4'(c);
      end
    for (int s = NUM_CHANNELS - 1; s >= 0; s--)
      if (!channel_used[s]) begin
        channel_found = 1'b1;
        grant_channel = channel_t'(s);
      end
    grant = client_found && channel_found && !mode_change && !holdoff;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_q       <= 1'b0;
      channel_used <= '0;
      for (int s = 0; s < NUM_CHANNELS; s++)
        channel_client[s] <= '0;
    end else begin
      wide_q <= cfg.wide;
      for (int s = 0; s < NUM_CHANNELS; s++)
        if (release_channel[s])
          channel_used[s] <= 1'b0;
      if (grant) begin
        channel_used[grant_channel]   <= 1'b1;
        channel_client[grant_channel] <= grant_client;
      end
    end
  end

  // Refused clients: a channel released this cycle is granted in the next,
  // so a client waiting on it is not reported.
  always_ff @(posedge clk) begin
    if (!rst_n)
      refused <= '0;
    else
      for (int c = 0; c < NUM_CLIENTS; c++)
        refused[c] <= want[c] && !has_channel[c] && &channel_used && !(|release_channel);
  end

  // channel state
  position_t channel_position [NUM_CHANNELS];
  logic [15:0] channel_seq    [NUM_CHANNELS];
  logic      channel_fill     [NUM_CHANNELS];
  logic [1:0] ready           [NUM_CHANNELS];
  logic      older            [NUM_CHANNELS];

  ts_t       buffer_ts   [NUM_CHANNELS][2];
  logic [15:0] buffer_seq [NUM_CHANNELS][2];
  logic [3:0] buffer_lane [NUM_CHANNELS][2];

  // sender state
  logic        send_busy;
  channel_t    send_channel;
  logic        send_buffer;
  logic [3:0]  send_client;
  logic [15:0] send_seq;
  ts_t         send_ts;
  logic [3:0]  send_lane;
  logic        send_wide;
  channel_t    round_robin;

  // sender start
  ts_t                     send_ts_next;
  logic [NUM_CHANNELS-1:0] candidate;
  logic                    candidate_buffer [NUM_CHANNELS];
  logic                    start;
  channel_t                start_channel;
  logic                    start_buffer;

  always_comb begin
    for (int s = 0; s < NUM_CHANNELS; s++) begin
      candidate[s]        = channel_used[s] && |ready[s];
      candidate_buffer[s] = &ready[s] ? older[s] : ready[s][1];
    end
  end

  always_comb begin
    logic found;
    found         = 1'b0;
    start_channel = '0;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      channel_t s;
      s = channel_t'((int'(round_robin) + i) % NUM_CHANNELS);
      if (!found && candidate[s]) begin
        found         = 1'b1;
        start_channel = s;
      end
    end
    start        = !send_busy && found;
    start_buffer = candidate_buffer[start_channel];
    send_ts_next = buffer_ts[start_channel][start_buffer];
  end

  // block placement
  logic [NUM_CHANNELS-1:0] hit;
  logic [NUM_CHANNELS-1:0] own;
  logic [1:0]              ready_after_start [NUM_CHANNELS];
  logic [1:0]              ready_next        [NUM_CHANNELS];
  logic                    older_next        [NUM_CHANNELS];
  logic                    target            [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] drop;

  always_comb begin
    for (int s = 0; s < NUM_CHANNELS; s++) begin
      logic [1:0] sending;
      logic [1:0] busy;
      logic       fill;

      hit[s] = bus_valid && channel_used[s] && channel_client[s] == bus_client;
      own[s] = !cfg.wide || channel_seq[s][1:0] == 2'(PORT);

      for (int b = 0; b < 2; b++)
        sending[b] = (send_busy && send_channel == channel_t'(s) && send_buffer == b[0])
                  || (start && start_channel == channel_t'(s) && start_buffer == b[0]);
      ready_after_start[s] = ready[s] & ~sending;
      busy = ready_after_start[s] | sending;

      // Take a free buffer for block 0. With none free, overwrite the oldest
      // packet that has not started to leave.
      drop[s]   = 1'b0;
      target[s] = channel_fill[s];
      if (channel_position[s] == '0) begin
        if (!busy[0])
          target[s] = 1'b0;
        else if (!busy[1])
          target[s] = 1'b1;
        else begin
          drop[s]   = hit[s] && own[s];
          target[s] = &ready_after_start[s] ? older[s] : ready_after_start[s][1];
        end
      end
      fill = target[s];

      ready_next[s] = ready_after_start[s];
      older_next[s] = older[s];
      if (drop[s])
        ready_next[s][fill] = 1'b0;
      if (hit[s] && own[s] && channel_position[s] == '1) begin
        ready_next[s][fill] = 1'b1;
        older_next[s]       = ready_after_start[s][!fill] ? !fill : fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_CHANNELS; s++) begin
        channel_position[s] <= '0;
        channel_seq[s]      <= '0;
        channel_fill[s]     <= 1'b0;
        ready[s]            <= '0;
        older[s]            <= 1'b0;
      end
    end else begin
      for (int s = 0; s < NUM_CHANNELS; s++) begin
        if (release_channel[s] || (grant && grant_channel == channel_t'(s))) begin
          channel_position[s] <= '0;
          channel_seq[s]      <= '0;
          channel_fill[s]     <= 1'b0;
          ready[s]            <= '0;
          older[s]            <= 1'b0;
        end else begin
          ready[s] <= ready_next[s];
          older[s] <= older_next[s];
          if (hit[s]) begin
            channel_position[s] <= channel_position[s] + 1'b1;
            channel_fill[s]     <= target[s];
            if (channel_position[s] == '1)
              channel_seq[s] <= channel_seq[s] + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_CHANNELS; s++)
      if (hit[s] && own[s] && channel_position[s] == '0) begin
        buffer_ts[s][target[s]]   <= bus_ts;
        buffer_seq[s][target[s]]  <= channel_seq[s];
        buffer_lane[s][target[s]] <= cfg.wide ? bus_lane : 4'd0;
      end
  end

  // packet store
  logic       store_write;
  logic [7:0] store_write_addr;
  logic       store_read;
  logic [7:0] store_read_addr;
  blk_t       store_data;
  logic [5:0] read_count;

  always_comb begin
    store_write      = 1'b0;
    store_write_addr = '0;
    for (int s = 0; s < NUM_CHANNELS; s++)
      if (hit[s] && own[s]) begin
        store_write      = 1'b1;
        store_write_addr = {channel_t'(s), target[s], channel_position[s]};
      end
  end

  assign store_read_addr = {send_channel, send_buffer, read_count[4:0]};

  ram_sdp_pw #(
    .WIDTH (BLK_BITS),
    .DEPTH (256)
  ) u_store (
    .clk     (clk),
    .wr_en   (store_write),
    .wr_addr (store_write_addr),
    .wr_data (bus_blk),
    .rd_en   (store_read),
    .rd_addr (store_read_addr),
    .rd_data (store_data)
  );

  // frame header, byte 0 in the top byte
  logic [47:0]            send_peer;
  logic [47:0]            send_local;
  logic [19:0]            send_tunnel;
  logic [19:0]            send_pw_base;
  logic [19:0]            pw_label;
  logic [8*OFS_BLK-1:0]   header;
  logic [31:0]            header_word;
  logic [6:0]             word_index;

  // The addresses and labels are taken when the frame starts, so a host write
  // during the frame applies from the next one.
  always_ff @(posedge clk) begin
    if (start) begin
      send_peer    <= cfg.mac_peer;
      send_local   <= cfg.mac_local;
      send_tunnel  <= cfg.tunnel_label;
      send_pw_base <= cfg.pw_label_base;
    end
  end

  assign pw_label = send_pw_base + 20'(send_client);

  assign header = {send_peer, send_local, ETHERTYPE_MPLS,
                   send_tunnel, 3'b000, 1'b0, TTL,
                   pw_label, 3'b000, 1'b1, TTL,
                   4'b0000, send_lane, 7'h00, send_wide, send_seq,
                   send_ts};

  always_comb begin
    header_word = '0;
    for (int k = 0; k < HEADER_WORDS; k++)
      if (word_index == 7'(k))
        for (int j = 0; j < 4; j++)
          header_word[8*j +: 8] = header[8*OFS_BLK - 8 - 8*(4*k + j) +: 8];
  end

  // bit pool
  logic [POOL_BITS-1:0] pool;
  logic [6:0]           pool_count;
  logic                 hold_valid;
  logic                 advance;
  logic                 word_ready;
  logic                 emit;
  logic                 take;
  logic                 append;
  logic [6:0]           count_after;
  logic [POOL_BITS-1:0] pool_after;
  logic                 last_word;

  assign last_word   = word_index == 7'(LAST_WORD);
  assign advance     = !tx_valid || tx_ready;
  assign word_ready  = send_busy && (word_index < 7'(HEADER_WORDS)
                     || pool_count >= (last_word ? 7'(8 * LAST_BYTES) : 7'd32));
  assign emit        = advance && word_ready;
  assign take        = emit && word_index >= 7'(HEADER_WORDS);
  assign count_after = take ? pool_count - 7'd32 : pool_count;
  assign pool_after  = take ? pool >> 32 : pool;
  assign append      = hold_valid && count_after < 7'd32;
  assign store_read  = send_busy && !read_count[5] && (!hold_valid || append);

  // The two low timestamp bytes share their word with the payload, so they
  // enter the pool ahead of block 0.
  always_ff @(posedge clk) begin
    if (start) begin
      pool       <= POOL_BITS'({send_ts_next[7:0], send_ts_next[15:8]});
      pool_count <= 7'(LEAD_BITS);
    end else begin
      pool       <= append ? pool_after | (POOL_BITS'(store_data) << {count_after[4:2], 2'b00}) : pool_after;
      pool_count <= append ? count_after + 7'(BLK_BITS) : count_after;
    end
  end

  // sender control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_busy    <= 1'b0;
      send_channel <= '0;
      send_buffer  <= 1'b0;
      send_client  <= '0;
      send_seq     <= '0;
      send_ts      <= '0;
      send_lane    <= '0;
      send_wide    <= 1'b0;
      round_robin  <= '0;
      word_index   <= '0;
      read_count   <= '0;
      hold_valid   <= 1'b0;
    end else begin
      if (start) begin
        send_busy    <= 1'b1;
        send_channel <= start_channel;
        send_buffer  <= start_buffer;
        send_client  <= channel_client[start_channel];
        send_seq     <= buffer_seq[start_channel][start_buffer];
        send_ts      <= send_ts_next;
        send_lane    <= buffer_lane[start_channel][start_buffer];
        send_wide    <= wide_q;
        round_robin  <= start_channel == channel_t'(NUM_CHANNELS - 1) ? '0 : start_channel + 1'b1;
        word_index   <= '0;
        read_count   <= '0;
        hold_valid   <= 1'b0;
      end else begin
        if (emit) begin
          word_index <= word_index + 1'b1;
          if (last_word)
            send_busy <= 1'b0;
        end
        if (store_read) begin
          read_count <= read_count + 1'b1;
          hold_valid <= 1'b1;
        end else if (append) begin
          hold_valid <= 1'b0;
        end
      end
    end
  end

  // MAC output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_last  <= 1'b0;
      tx_bytes <= 3'd4;
      tx_data  <= '0;
    end else if (advance) begin
      tx_valid <= emit;
      if (emit) begin
        tx_data  <= word_index < 7'(HEADER_WORDS) ? header_word : pool[31:0];
        tx_last  <= last_word;
        tx_bytes <= last_word ? 3'(LAST_BYTES) : 3'd4;
      end
    end
  end

  // counters
  logic       sent_event;
  logic       overrun_event;
  logic [3:0] overrun_client;

  assign sent_event = emit && last_word;

  always_comb begin
    overrun_event  = 1'b0;
    overrun_client = '0;
    for (int s = 0; s < NUM_CHANNELS; s++)
      if (drop[s]) begin
        overrun_event  = 1'b1;
        overrun_client = channel_client[s];
      end
  end

`ifndef SYNTHESIS
  // A client holds one channel at most and the bus brings one block a cycle,
  // so one overrun event a cycle loses no count.
  always @(posedge clk)
    if (rst_n)
      assert ($onehot0(drop)) else $error("port %0d: two channels dropped a packet in one cycle", PORT);
`endif

  assign ev_sent           = sent_event;
  assign ev_sent_client    = send_client;
  assign ev_overrun        = overrun_event;
  assign ev_overrun_client = overrun_client;

endmodule
