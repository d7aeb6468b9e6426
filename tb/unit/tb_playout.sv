// Unit bench: playout_array against a behavioural jitter buffer and ten egress lanes
`timescale 1ns / 1ps

module tb_playout;
  import ple_pkg::*;
  import tb_pkg::*;

  localparam int RSP_LATENCY = 5;     // grant to response, as in the jitter buffer
  localparam int LEAD_MIN    = 64;
  localparam int LEAD_MAX    = 160;
  localparam int FIRST_START = 224;
  localparam int REC_LEN     = REC_LANE_CLOCKS;

  // The reset falls at 1 ns, not at time 0: playout_lane's checks are enabled
  // by a flop that only an edge of the reset clears.
  // verilator lint_off SYNCASYNCNET
  logic clk, rst_n;
  // verilator lint_on SYNCASYNCNET
  initial begin
    clk = 0;
    rst_n = 1;
    #1 rst_n = 0;
  end
  always #10 clk = !clk;

  // run settings
  bit     wide;
  bit     mode_run;
  int     ppm_wide, first_lane0, run_us;
  prng    rng;
  int     group_size;

  // DUT
  cfg_t                             cfg;
  logic [TB_BITS-1:0]               tb;
  logic [15:0]                      eg_lc;
  logic [NUM_CLIENTS-1:0]           client_acq, client_restart, rd_req, rd_last, rd_gnt;
  logic [NUM_CLIENTS-1:0][2:0]      rd_word;
  logic                             rsp_valid, rsp_ok;
  logic [3:0]                       rsp_unit;
  logic [2:0]                       rsp_word;
  jword_t                           rsp_data;
  logic [NUM_LANES-1:0]             eg_valid, eg_ready;
  logic [NUM_LANES-1:0][15:0]       eg_start;
  blk_t [NUM_LANES-1:0]             eg_blk;
  logic [NUM_CLIENTS-1:0][31:0]     cnt_data, cnt_lost;
  logic [NUM_CLIENTS-1:0][15:0]     cnt_late, cnt_lane_err;
  logic [NUM_CLIENTS-1:0][23:0]     loop_error;

  playout_array dut (
    .clk, .rst_n, .cfg, .tb, .eg_lc,
    .client_acq, .client_restart,
    .rd_req, .rd_word, .rd_last, .rd_gnt,
    .rsp_valid, .rsp_unit, .rsp_word, .rsp_data, .rsp_ok,
    .eg_valid, .eg_ready, .eg_start, .eg_blk,
    .cnt_data, .cnt_lost, .cnt_late, .loop_error, .cnt_lane_err
  );

  // timebase at nominal rate, and the egress lane-clock count from the release
  longint unsigned tb64;
  longint          cycles_since_release;
  longint          lc_now;

  function automatic longint tb_int_now();
    return longint'(tb64 >> TB_FRAC_BITS);
  endfunction

  // Each client: blocks, ingress record starts on whole lane clocks, its packets
  // and which of them the network loses. Wide mode has one client on ten lanes.
  class client_stream;
    blk_t   blocks[];
    bit     lost[];
    longint arrival[];
  endclass

  int           clients;
  real          period[NUM_CLIENTS];
  longint       origin[NUM_CLIENTS];
  int           setting[NUM_CLIENTS];
  client_stream stream[NUM_CLIENTS];
  logic [15:0]  seq0[NUM_CLIENTS];
  int          packets[NUM_CLIENTS];
  int          arrived_upto[NUM_CLIENTS];
  bit          enabled[NUM_CLIENTS];

  // record start of group g (narrow: block g) of client c, timebase lane clocks
  function automatic longint group_start(int c, longint g);
    return origin[c] + longint'($floor(real'(g) * period[c]));
  endfunction

  function automatic longint block_start(int c, longint m);
    return group_start(c, (m + 64'(wide ? first_lane0 : 0)) / 64'(group_size));
  endfunction

  function automatic int block_lane(int c, longint m);
    return wide ? int'((m + 64'(first_lane0)) % 10) : c;
  endfunction

  function automatic logic [127:0] metadata(int c, int k);
    logic [127:0] meta;
    meta = '0;
    meta[15:0] = seq0[c] + 16'(k);
    meta[47:16] = 32'(block_start(c, 32 * k));
    meta[51:48] = 4'(block_lane(c, 32 * k));
    return meta;
  endfunction

  // Dynamic arrays held in an unpacked array come out empty in Verilator 5.046,
  // so each client's arrays live in an object reached through a handle.
  task automatic make_client(int c, real ppm, int delay_lc, int lost_per_million, int burst_at,
                             longint first_arrival);
    int n;
    client_stream s;
    n = packets[c];
    s = new();
    stream[c] = s;
    period[c] = real'(REC_PERIOD_NOM) / (1.0 + ppm * 1.0e-6);
    setting[c] = delay_lc;
    s.blocks = new[32 * n];
    s.lost = new[n];
    s.arrival = new[n];
    for (int m = 0; m < 32 * n; m++) s.blocks[m] = random_block(rng, 20_000, 10_000);
    for (int k = 0; k < n; k++)
      s.lost[k] = k != 0 && (rng.chance(lost_per_million) || (k >= burst_at && k < burst_at + 6));

    // packet 0 arrives at first_arrival, the rest as their last block ends plus network delay
    origin[c] = 0;
    origin[c] = first_arrival - (block_start(c, 31) + 64'(REC_LEN) + 150);
    for (int k = 0; k < n; k++)
      s.arrival[k] = block_start(c, 32 * k + 31) + 64'(REC_LEN) + (k == 0 ? 150 : 64'(rng.range(100, 400)));
    seq0[c] = 16'(rng.range(0, 65535));
    arrived_upto[c] = 0;
  endtask

  function automatic bit lost_pkt(int c, longint k);
    client_stream s;
    s = stream[c];
    return s.lost[k];
  endfunction

  function automatic blk_t block_of(int c, longint m);
    client_stream s;
    s = stream[c];
    return s.blocks[m];
  endfunction

  function automatic longint arrival_of(int c, int k);
    client_stream s;
    s = stream[c];
    return s.arrival[k];
  endfunction

  // behavioural jitter buffer: a pointer per client, one grant a cycle, responses
  // RSP_LATENCY cycles after the grant, ok latched at word 0 of each slot
  bit          acquired[NUM_CLIENTS];
  int          acquire_from[NUM_CLIENTS];
  int          due[NUM_CLIENTS];
  bit          slot_ok[NUM_CLIENTS];
  int          slots_read[NUM_CLIENTS];
  int          rr_next;
  bit          grant_stall;

  typedef struct packed {
    logic       valid;
    logic [3:0] unit;
    logic [2:0] word;
    logic       ok;
    jword_t     data;
  } rsp_t;

  rsp_t pipe[RSP_LATENCY - 1];

  always_comb begin
    rd_gnt = '0;
    if (!grant_stall)
      for (int i = 0; i < NUM_CLIENTS; i++)
        if (rd_req[(rr_next + i) % NUM_CLIENTS] && rd_gnt == '0) rd_gnt[(rr_next + i) % NUM_CLIENTS] = 1'b1;
  end

  function automatic jword_t slot_word(int c, int k, int w, bit ok);
    jword_t word;
    logic [127:0] meta;
    int i;
    if (!ok) return 288'({rng.next(), rng.next(), rng.next(), rng.next(), rng.next()});
    meta = metadata(c, k);
    for (int b = 0; b < BLOCKS_PER_WORD; b++) begin
      i = 4 * w + b;
      word[72*b +: 72] = {meta[4*i +: 4], block_of(c, 64'(32 * k + i))};
    end
    return word;
  endfunction

  function automatic rsp_t serve(int u);
    rsp_t r;
    int k;
    bit ok;
    k = due[u];
    if (rd_word[u] == 3'd0)
      slot_ok[u] = acquired[u] && k < packets[u] && !lost_pkt(u, 64'(k)) && arrived_upto[u] > k;
    ok = slot_ok[u];
    r.valid = 1;
    r.unit = 4'(u);
    r.word = rd_word[u];
    r.ok = ok;
    r.data = slot_word(u, k, int'(rd_word[u]), ok);
    if (rd_last[u]) begin
      if (rd_word[u] != 3'd7) fail($sformatf("unit %0d: rd_last on word %0d", u, rd_word[u]));
      due[u]++;
      slots_read[u]++;
    end
    return r;
  endfunction

  // egress lanes: hand-over lead, record period, block stream and delay
  int          lane_records[NUM_LANES];
  longint      lane_last[NUM_LANES];
  bit          lane_playing[NUM_LANES];
  bit          lane_long_gap[NUM_LANES];
  longint      lane_index[NUM_LANES];
  int          worst_error[NUM_CLIENTS];
  longint      data_blocks[NUM_CLIENTS];
  longint      group_lc[longint];

`include "tb/unit/tb_playout_delay.svh"

  function automatic void egress_record(int lane, longint start_lc, longint start_tb, blk_t b);
    int c, err;
    longint m, gap;
    blk_t want;
    c = wide ? 0 : lane;

    if (lane_records[lane] == 0 && start_lc < 64'(FIRST_START))
      fail($sformatf("lane %0d: first record at lane clock %0d after the release", lane, start_lc));
    if (lane_records[lane] > 0) begin
      gap = start_lc - lane_last[lane];
      if (gap < 64'(REC_PERIOD_MIN))
        fail($sformatf("lane %0d: record %0d lane clocks after the previous", lane, gap));
      else if (gap > 64'(REC_PERIOD_MAX)) begin
        // once per lane, where the idle records end and the client starts
        if (lane_long_gap[lane] || !lane_playing_soon(lane, b))
          fail($sformatf("lane %0d: record %0d lane clocks after the previous", lane, gap));
        lane_long_gap[lane] = 1;
      end
      if (!enabled[c] && gap != 64'(REC_PERIOD_NOM))
        fail($sformatf("lane %0d of a disabled client: period %0d", lane, gap));
    end
    lane_records[lane]++;
    lane_last[lane] = start_lc;

    // idle records until the client's first block, then exactly its stream
    if (!lane_playing[lane]) begin
      if (b == BLK_LOST) return;
      if (!enabled[c]) begin
        fail($sformatf("lane %0d of a disabled client sent %h", lane, b));
        return;
      end
      lane_playing[lane] = 1;
      lane_index[lane] = 0;
    end
    m = wide ? (64'(lane) - 64'(first_lane0) + 10) % 10 + 10 * lane_index[lane] : lane_index[lane];
    lane_index[lane]++;
    if (m >= 32 * packets[c]) return;
    want = lost_pkt(c, m / 32) ? BLK_LOST : block_of(c, m);
    if (b != want) begin
      fail($sformatf("lane %0d: block %0d of packet %0d is %h, expected %h%s", lane, m % 32, m / 32, b, want,
                     lost_pkt(c, m / 32) ? " (lost packet)" : ""));
      return;
    end

    // the ten records of a wide group start together
    if (wide) begin
      longint g;
      g = (m + 64'(first_lane0)) / 10;
      if (!group_lc.exists(g)) group_lc[g] = start_lc;
      else if (group_lc[g] != start_lc)
        fail($sformatf("lane %0d: group %0d starts at %0d, other lanes at %0d", lane, g, start_lc, group_lc[g]));
    end

    if (want == BLK_LOST) return;
    if (delay_run) begin
      delay_block(c, m, start_tb);
      return;
    end
    err = int'(start_tb - block_start(c, m) - longint'(setting[c]));

    // the hold ends with block 0 on the lane clock of its due time, within the
    // one-cycle conversion step of the timebase
    if (m == 0 && (err > 1 || err < -1))
      fail($sformatf("client %0d: first data block %0d lane clocks from its due time", c, err));
    data_blocks[c]++;
    if ((err < 0 ? -err : err) > worst_error[c]) worst_error[c] = err < 0 ? -err : err;
    if (err > (wide ? 5 : 50) || err < (wide ? -5 : -50))
      fail($sformatf("client %0d: block %0d of packet %0d has a delay error of %0d lane clocks",
                     c, m % 32, m / 32, err));
  endfunction

  // the long gap is allowed only just before the first data record
  function automatic bit lane_playing_soon(int lane, blk_t b);
    return !lane_playing[lane] && (b != BLK_LOST || wide);
  endfunction

  always @(posedge clk) begin
    longint lead, now_tb;
    rsp_t r;

    now_tb = tb_int_now();
    if (rst_n) begin
      // packets arrive and clients acquire
      for (int c = 0; c < clients; c++) begin
        while (arrived_upto[c] < packets[c] && arrival_of(c, arrived_upto[c]) <= now_tb) arrived_upto[c]++;
        if (enabled[c] && !acquired[c] && arrived_upto[c] > acquire_from[c] &&
            !lost_pkt(c, 64'(arrived_upto[c] - 1))) begin
          acquired[c] = 1;
          due[c] = arrived_upto[c] - 1;
        end
      end

      // read grants and responses
      r = '0;
      for (int u = 0; u < NUM_CLIENTS; u++)
        if (rd_req[u] && rd_gnt[u]) begin
          if (!acquired[u]) fail($sformatf("unit %0d reads with no client acquired", u));
          r = serve(u);
          rr_next = (u + 1) % NUM_CLIENTS;
        end
      rsp_valid <= pipe[RSP_LATENCY - 2].valid;
      rsp_unit <= pipe[RSP_LATENCY - 2].unit;
      rsp_word <= pipe[RSP_LATENCY - 2].word;
      rsp_ok <= pipe[RSP_LATENCY - 2].ok;
      rsp_data <= pipe[RSP_LATENCY - 2].data;
      for (int i = RSP_LATENCY - 2; i > 0; i--) pipe[i] = pipe[i - 1];
      pipe[0] = r;
      grant_stall <= rng.chance(100_000);

      // egress hand-overs
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (eg_valid[lane] && eg_ready[lane]) begin
          lead = longint'(16'(eg_start[lane] - eg_lc));
          if (lead < 64'(LEAD_MIN) || lead > 64'(LEAD_MAX))
            fail($sformatf("lane %0d: record handed over %0d lane clocks before its start", lane, lead));
          if (!mode_run) egress_record(lane, lc_now + lead, now_tb + lead, eg_blk[lane]);
          else if (eg_blk[lane] != BLK_LOST) begin
            phase_data[lane]++;
            if (lane == 0) last_data_cycle = cycles_since_release;
          end
        end
      for (int lane = 0; lane < NUM_LANES; lane++) eg_ready[lane] <= !rng.chance(20_000);

      cycles_since_release++;
    end else begin
      cycles_since_release = 0;
      rsp_valid <= 0;
      for (int i = 0; i < RSP_LATENCY - 1; i++) pipe[i] = '0;
    end
    for (int c = 0; c < clients; c++) client_acq[c] <= acquired[c];

    // timebase and egress count for the next cycle
    tb64 += longint'(TB_INC_NOM);
    tb <= tb64[TB_BITS-1:0];
    lc_now = (16 * cycles_since_release) / 5;
    eg_lc <= 16'(lc_now);
  end

  // no late hand-overs, and the loss counters agree with the stream
  task automatic final_checks();
    int played, lost_count;
    for (int c = 0; c < clients; c++) begin
      if (!enabled[c]) continue;
      if (data_blocks[c] < 32 * 20) fail($sformatf("client %0d played only %0d data blocks", c, data_blocks[c]));
      played = int'(cnt_data[c] + cnt_lost[c]);
      lost_count = 0;
      for (int k = 0; k < played && k < packets[c]; k++) lost_count += int'(lost_pkt(c, 64'(k)));
      if (int'(cnt_lost[c]) != lost_count)
        fail($sformatf("client %0d: cnt_lost %0d for %0d lost packets in %0d slots", c, cnt_lost[c], lost_count,
                       played));
    end
    for (int u = 0; u < NUM_CLIENTS; u++)
      if (cnt_late[u] != 0) fail($sformatf("unit %0d counted %0d late hand-overs", u, cnt_late[u]));
    if (cnt_lane_err[0] != 0) fail($sformatf("%0d first-lane mismatches", cnt_lane_err[0]));
  endtask

  // Mode changes while the client plays. The buffer unacquires every client at
  // a change, and the client is acquired again on its next packet. Each change
  // to narrow follows a response to unit 0, and each change to wide a block
  // that unit 0 schedules or, every other time, a data record of lane 0, so that
  // control made in the old mode is still on its way to the lanes. The lanes'
  // own assertions judge the run.
  // MODE is written on a falling edge, because a bench process that writes it on
  // the rising edge can reach the units' flops in the same edge.
  localparam int MODE_CHANGES = 24;
  localparam real MODE_PHASE_NS = 30_000.0;
  localparam int MODE_WAIT = 5000;

  int     phase_data[NUM_LANES];
  longint last_data_cycle;
  int     word_exposed, record_exposed;

  task automatic change_mode(bit to_wide);
    @(negedge clk);
    acquired[0] = 0;
    acquire_from[0] = arrived_upto[0];
    cfg.wide = to_wide;
  endtask

  task automatic mode_changes();
    longint seen;
    int waited;
    #(MODE_PHASE_NS * 2);
    for (int k = 0; k < MODE_CHANGES; k++) begin
      // to narrow, 1 to 4 cycles after a response word to unit 0
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (!(rsp_valid && rsp_unit == 4'd0) && waited < MODE_WAIT);
      repeat (k % 4) @(negedge clk);
      word_exposed += int'(dut.gen_unit[0].unit.ctl_out.wr);
      change_mode(0);
      #(MODE_PHASE_NS);

      // to wide, one cycle after unit 0 schedules a block, or 8 to 19 cycles after
      // a data record of lane 0 is handed over
      seen = last_data_cycle;
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while ((k % 2 == 0 ? !dut.gen_unit[0].unit.play_go : last_data_cycle == seen) && waited < MODE_WAIT);
      if (waited >= MODE_WAIT) fail($sformatf("change %0d: no read or no data record of unit 0 in 100 us", k));
      if (k % 2 == 1) repeat (6 + k % 12) @(negedge clk);
      record_exposed += int'(dut.gen_unit[0].unit.hold_go || dut.gen_unit[0].unit.play_go);
      change_mode(1);
      #(MODE_PHASE_NS);
    end

    foreach (phase_data[lane]) phase_data[lane] = 0;
    #(MODE_PHASE_NS * 2);

    // every lane plays the wide client again, and the sweep met control in flight
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (phase_data[lane] < 100)
        fail($sformatf("lane %0d: %0d data records after the last change", lane, phase_data[lane]));
    if (word_exposed < MODE_CHANGES / 4 || record_exposed < MODE_CHANGES / 4)
      fail($sformatf("%0d words and %0d blocks of the old mode in flight at %0d changes", word_exposed,
                     record_exposed, 2 * MODE_CHANGES));
    $display("SUMMARY playout mode changes: %0d, old-mode words in flight %0d, scheduled blocks in flight %0d",
             2 * MODE_CHANGES, word_exposed, record_exposed);
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  endtask

  initial begin
    longint release_tb;
    string summary;

    mode_run = $test$plusargs("mode_change");
    wide = $test$plusargs("wide") || mode_run;
    if (!$value$plusargs("ppm=%d", ppm_wide)) ppm_wide = 100;
    first_lane0 = ppm_wide >= 0 ? 4 : 8;
    run_us = mode_run ? 2000 : wide ? 1500 : 3000;
    group_size = wide ? 10 : 1;
    rng = new(wide ? 64'(1000 + ppm_wide) : 64'd5);

    // timebase starts 30,000 lane clocks short of a 24-bit wrap
    tb64 = longint'((1 << 24) - 30_000) << TB_FRAC_BITS;
    tb = tb64[TB_BITS-1:0];
    eg_lc = 0;
    rr_next = 0;
    grant_stall = 0;
    eg_ready = '1;
    client_restart = '0;
    client_acq = '0;
    lc_now = 0;

    cfg = '0;
    cfg.wide = wide;
    cfg.loop_kp = wide ? 18'h04000 : 18'h00800;
    cfg.loop_ki = wide ? 18'h00400 : 18'h00080;
    release_tb = longint'((1 << 24) - 30_000) + 64;

    // narrow: nine clients from -100 to +100 ppm, one at the longest setting,
    // and client 9 disabled; wide: one client at the given offset
    clients = wide ? 1 : NUM_CLIENTS;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      enabled[c] = wide ? c == 0 : c < 9;
      acquired[c] = 0;
      acquire_from[c] = 0;
      packets[c] = 0;
    end
    if (wide) begin
      packets[0] = run_us + 20;
      make_client(0, real'(ppm_wide), mode_run ? 3000 : 6000, 30_000, 500, release_tb + 300);
    end else begin
      for (int c = 0; c < 9; c++) begin
        packets[c] = run_us / 10 + 20;
        make_client(c, -100.0 + 25.0 * c, c == 8 ? DELAY_MAX : 4000 + 997 * c, 40_000, 120,
                    release_tb + 300 + 200 * c);
      end
      packets[9] = 1;
      make_client(9, 0.0, 4000, 0, 1000, release_tb + 100_000_000);
    end
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      cfg.client_en[c] = enabled[c];
      cfg.delay[c] = DELAY_BITS'(setting[c]);
      worst_error[c] = 0;
      data_blocks[c] = 0;
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_records[lane] = 0;
      lane_playing[lane] = 0;
      lane_long_gap[lane] = 0;
    end

    foreach (phase_data[lane]) phase_data[lane] = 0;
    last_data_cycle = 0;
    word_exposed = 0;
    record_exposed = 0;

    repeat (20) @(posedge clk);
    rst_n <= 1;
    if (mode_run) mode_changes();
    #(real'(run_us) * 1000.0);

    final_checks();
    summary = "";
    for (int c = 0; c < clients; c++)
      if (enabled[c])
        summary = {summary, $sformatf(" c%0d:%0d/%0d/%0d", c, worst_error[c], data_blocks[c], cnt_lost[c])};
    if (wide) summary = {$sformatf("wide at %0d ppm, first lane %0d:", ppm_wide, first_lane0), summary};
    else summary = {"narrow:", summary};
    $display("SUMMARY playout %s (worst delay error, data blocks, lost slots)", summary);
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  end

endmodule
