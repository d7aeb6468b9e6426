// Unit bench: lane_ingress framing, lane checks with sticky bits, stamps and fill
`timescale 1ns / 1ps

module tb_lane;
  import ple_pkg::*;
  import tb_pkg::*;

  string  plant;
  bit     wide;
  longint seed;
  prng    rng;

  // clocks: 160 MHz forwarded clock divided by two, engine 50 MHz
  logic clk_lane, clk_engine, rst_lane_n, rst_engine_n;
  bit   lane_clock_on;
  initial begin
    clk_lane = 0;
    clk_engine = 0;
    rst_lane_n = 0;
    rst_engine_n = 0;
    lane_clock_on = 1;
  end
  always #6.25 if (lane_clock_on) clk_lane = !clk_lane;
  always #10 clk_engine = !clk_engine;

  logic [TB_BITS-1:0] tb;
  always @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) tb <= '0;
    else tb <= tb + TB_BITS'(TB_INC_NOM);

  cfg_t cfg;
  logic [NUM_LANES-1:0][3:0] lane_bits;
  logic        bb_valid;
  logic [3:0]  bb_client, bb_lane;
  blk_t        bb_blk;
  ts_t         bb_ts;
  logic [NUM_LANES-1:0]      lane_live;
  logic [NUM_LANES-1:0][3:0] lane_sticky, lane_clear;

  lane_ingress dut (
    .clk_lane, .rst_lane_n, .lane_bits, .clk_engine, .rst_engine_n, .tb, .cfg,
    .bb_valid, .bb_client, .bb_lane, .bb_blk, .bb_ts, .lane_live, .lane_sticky, .lane_clear,
    .lane_clk_count()
  );

  // sticky bits in the order that the specification lists them, from bit 0 up
  localparam int CLK_LOST = 0;
  localparam int FRAME_ERR = 1;
  localparam int PERIOD_ERR = 2;

  // record generator, in lane clocks (two bits each)
  class lane_state;
    logic [REC_BITS-1:0] shift;
    int       bits_left;
    longint   next_start;
    int       fault;       // 0 good, 1 bad marker, 2 silent, 3 short period
    int       may_skip_below;   // records sent before this one may be lost to a fault
    blk_t     sent[$];
    longint   sent_clock[$];
  endclass
  lane_state lanes[NUM_LANES];
  longint    lane_clock;
  longint    group_start;
  int        group_period;
  int        skew[NUM_LANES];

  function automatic void start_record(int lane);
    lane_state s = lanes[lane];
    blk_t b = random_block(rng, 50_000, 50_000);
    if (s.fault == 2) return;
    s.shift = {b, REC_MARKER};
    if (s.fault == 1) s.shift[3:0] = 4'b0101;
    else begin
      s.sent.push_back(b);
      s.sent_clock.push_back(lane_clock);
    end
    s.bits_left = REC_BITS;
  endfunction

  // one lane clock: records start, two bits per lane leave
  function automatic logic [NUM_LANES-1:0][1:0] lane_clock_bits();
    logic [NUM_LANES-1:0][1:0] pair;
    if (wide && lane_clock >= group_start) begin
      // a skew moves by one lane clock after a 50-clock group, so every lane keeps 49 to 51
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_state s = lanes[lane];
        if (group_period == 50 && rng.chance(50_000)) skew[lane] = skew[lane] == 0 ? 1 : skew[lane] - 1;
        s.next_start = group_start + longint'(skew[lane]);
      end
      group_period = rng.chance(200_000) ? 51 : 50;
      group_start += longint'(group_period);
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_state s = lanes[lane];
      if (lane_clock == s.next_start) begin
        start_record(lane);
        if (!wide) begin
          int period = s.fault == 3 ? 47 : 49 + rng.range(0, 2);
          s.next_start += longint'(period);
        end
      end
      for (int k = 0; k < 2; k++) begin
        pair[lane][k] = s.bits_left > 0 ? s.shift[0] : 1'b0;
        if (s.bits_left > 0) begin
          s.shift = s.shift >> 1;
          s.bits_left--;
        end
      end
    end
    lane_clock++;
    return pair;
  endfunction

  // two lane clocks per divided cycle, bit 0 of the nibble earliest
  always @(posedge clk_lane) begin
    logic [NUM_LANES-1:0][1:0] first, second;
    first = lane_clock_bits();
    second = lane_clock_bits();
    for (int lane = 0; lane < NUM_LANES; lane++) lane_bits[lane] <= {second[lane], first[lane]};
  end

  // block bus monitor
  int      next_index[NUM_LANES];
  longint  fills[NUM_LANES];
  longint  delivered[NUM_LANES];
  bit      ts_seen[NUM_LANES];
  ts_t     ts_last[NUM_LANES];
  longint  clock_last[NUM_LANES];
  int      wide_expect_lane;
  real     max_ts_error;

  always @(posedge clk_engine) if (bb_valid === 1'b1) bus_block();

  function automatic void bus_block();
    begin
      int lane = int'(bb_lane);
      lane_state s = lanes[lane];
      if (wide && (bb_client != 0 || lane != wide_expect_lane))
        fail($sformatf("wide bus block from lane %0d client %0d, lane %0d expected", lane, bb_client, wide_expect_lane));
      if (!wide && int'(bb_client) != lane) fail($sformatf("narrow block of lane %0d carries client %0d", lane, bb_client));
      wide_expect_lane = (lane + 1) % NUM_LANES;
      if (bb_blk == BLK_FILL) begin
        fills[lane]++;
      end else begin
        // find the block among those the lane sent; earlier ones may be dropped only before live
        int at = next_index[lane];
        while (at < s.sent.size() && s.sent[at] != bb_blk) at++;
        if (at == s.sent.size()) begin
          fail($sformatf("lane %0d delivered %h, which it never sent", lane, bb_blk));
        end else begin
          if (at != next_index[lane] && delivered[lane] > 0 && at > s.may_skip_below)
            fail($sformatf("lane %0d skipped %0d records before %h", lane, at - next_index[lane], bb_blk));
          if (ts_seen[lane]) check_stamp(lane, s.sent_clock[at]);
          ts_seen[lane] = 1;
          ts_last[lane] = bb_ts;
          clock_last[lane] = s.sent_clock[at];
          next_index[lane] = at + 1;
          delivered[lane]++;
        end
      end
    end
  endfunction

  // Stamps advance exactly with the record starts, one lane clock of rounding
  // allowed. A wide group takes its stamp from the lowest live lane, so there the
  // lane's own skew of up to one lane clock adds to it.
  function automatic void check_stamp(int lane, longint clock);
    longint seen = longint'($signed(bb_ts - ts_last[lane]));
    longint want = clock - clock_last[lane] + (plant == "stamp" ? 3 : 0);
    real err = real'(seen - want);
    if (err < 0) err = -err;
    if (err > max_ts_error) max_ts_error = err;
    if (seen > want + (wide ? 2 : 1) || seen < want - (wide ? 2 : 1))
      fail($sformatf("lane %0d stamps %0d lane clocks apart for records %0d apart", lane, seen, want));
  endfunction

  task automatic expect_sticky(int lane, int bit_index, bit value, string what);
    if (lane_sticky[lane][bit_index] !== value)
      fail($sformatf("lane %0d %s sticky is %b, expected %b (%b)", lane, what, lane_sticky[lane][bit_index], value, lane_sticky[lane]));
  endtask

  task automatic clear_all();
    @(posedge clk_engine);
    lane_clear <= '1;
    @(posedge clk_engine);
    lane_clear <= '0;
    repeat (10) @(posedge clk_engine);
  endtask

  initial begin
    longint fills_before[NUM_LANES];
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 5;
    wide = $test$plusargs("wide");
    rng = new(seed);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lanes[lane] = new;
      lanes[lane].next_start = wide ? -1 : 20 + 3 * lane;
    end
    group_start = 20;
    lane_clear = '0;
    cfg = '0;
    cfg.wide = wide;
    cfg.client_en = wide ? 10'h1 : 10'h3FF;
    #100;
    rst_lane_n = 1;
    rst_engine_n = 1;

    // good records: every lane goes live and stays clean
    #20_000;
    if (lane_live != '1) fail($sformatf("lanes live %b after 20 us of good records", lane_live));
    if (lane_sticky != '0) fail($sformatf("sticky bits set by good records: %h", lane_sticky));
    for (int lane = 0; lane < NUM_LANES; lane++) fills_before[lane] = fills[lane];

    // faults: a bad marker, a short period and silence
    lanes[3].fault = 1;
    if (!wide) lanes[5].fault = 3;
    lanes[7].fault = 2;
    #5_000;
    expect_sticky(3, FRAME_ERR, 1, "frame_err");
    if (!wide) expect_sticky(5, PERIOD_ERR, 1, "period_err");
    expect_sticky(7, PERIOD_ERR, 1, "period_err");
    if (lane_live[3] || lane_live[7] || (!wide && lane_live[5])) fail($sformatf("faulty lanes still live: %b", lane_live));
    if (fills[3] == fills_before[3] || fills[7] == fills_before[7]) fail("no fill blocks for a dead lane");
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (!(lane inside {3, 5, 7}) && lane_sticky[lane] != '0)
        fail($sformatf("lane %0d sticky %b although it had no fault", lane, lane_sticky[lane]));

    // restore, clear and return to live; a returning lane needs four good periods
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_state s;
      s = lanes[lane];
      if (s.fault != 0) s.may_skip_below = s.sent.size() + (wide ? 10 : 5);
      s.fault = 0;
    end
    lanes[7].next_start = wide ? lanes[7].next_start : lane_clock + 10;
    #5_000;
    clear_all();
    if (lane_sticky != '0) fail($sformatf("sticky bits %h stay set after a clear", lane_sticky));
    if (lane_live != '1) fail($sformatf("lanes live %b after their return", lane_live));

    // the forwarded clock stops
    lane_clock_on = 0;
    #3_000;
    lane_clock_on = 1;
    #3_000;
    for (int lane = 0; lane < NUM_LANES; lane++) expect_sticky(lane, CLK_LOST, 1, "clk_lost");

    $display("SUMMARY delivered=%p fills=%p max_stamp_error=%0.1f", delivered, fills, max_ts_error);
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (delivered[lane] < 50) fail($sformatf("lane %0d delivered only %0d blocks", lane, delivered[lane]));
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  end

endmodule
