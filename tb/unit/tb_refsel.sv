// Unit bench: clock monitors, reference selection and the timebase
`timescale 1ns / 1ps

module tb_refsel;
  import ple_pkg::*;
  import tb_pkg::*;

  localparam int MON_NUM  = 7;
  localparam int MON_BITS = 24;
  localparam int STEP_MAX = 2048;

  localparam logic [1:0] SRC_OSC  = 2'd0;
  localparam logic [1:0] SRC_EXT  = 2'd1;
  localparam logic [1:0] SRC_LANE = 2'd2;

  // engine clock and the oscillator come from one PLL
  logic clk, osc, rst_n;
  initial begin
    clk = 0;
    rst_n = 0;
    osc = 0;
    #3;
    forever #20 osc = !osc;
  end
  always #10 clk = !clk;

  // external reference and divided lane clock, with their own periods
  logic ext_clk, lane_clk;
  real  ext_half, lane_half;
  bit   ext_on, lane_on;

  // edges are placed on absolute times so that the offset survives the 1 ps grid
  initial begin
    realtime next_edge;
    ext_clk = 0;
    next_edge = 0;
    forever begin
      if (ext_on) begin
        next_edge += ext_half;
        #(next_edge - $realtime) ext_clk = !ext_clk;
      end else begin
        #(50) ext_clk = 0;
        next_edge = $realtime;
      end
    end
  end

  initial begin
    realtime next_edge;
    lane_clk = 0;
    next_edge = 1.7;
    forever begin
      if (lane_on) begin
        next_edge += lane_half;
        #(next_edge - $realtime) lane_clk = !lane_clk;
      end else begin
        #(50) lane_clk = 0;
        next_edge = $realtime;
      end
    end
  end

  function automatic real half_period(real hz, real ppm);
    return 0.5e9 / (hz * (1.0 + ppm * 1.0e-6));
  endfunction

  // units as ple_core connects them, receive clocks stopped
  logic [MON_NUM-1:0]               mon_clk, mon_clear, present, in_range, lost;
  logic [MON_NUM-1:0][MON_BITS-1:0] count;
  logic                             window_done;
  logic [1:0]                       ref_req, ref_sel;
  logic                             ref_req_valid, clear_fail, clear_lost, ref_fail, ref_lost;
  logic [TB_BITS-1:0]               tb;
  logic [TB_INC_BITS-1:0]           inc;

  assign mon_clk = {4'b0, lane_clk, ext_clk, osc};

  clk_monitor #(.NUM(MON_NUM), .COUNT_BITS(MON_BITS)) monitors (
    .clk, .rst_n, .mon_clk, .clear(mon_clear), .window_done, .count, .present, .in_range, .lost
  );

  ref_select reference (
    .clk, .rst_n, .ref_req, .ref_req_valid,
    .src_present(present[2:0]), .src_in_range(in_range[2:0]),
    .clear_fail, .clear_lost, .ref_sel, .fail(ref_fail), .lost(ref_lost)
  );

  timebase #(.COUNT_BITS(MON_BITS)) timebase (
    .clk, .rst_n, .ref_sel, .window_done,
    .ext_count(count[1]), .ext_in_range(in_range[1]),
    .fwd_count(count[2]), .fwd_in_range(in_range[2]),
    .tb, .inc
  );

  // window ends and increment moves
  int                     windows;
  logic [TB_BITS-1:0]     tb_q;
  logic [TB_INC_BITS-1:0] inc_q;
  logic [1:0]             sel_q;
  bit                     done_q, req_q, running;
  logic [1:0]             req_sel_q;
  int                     moves[$];
  longint                 stop_cycle, cycle;
  logic [1:0]             stopped_source;

  initial begin
    windows = 0;
    running = 0;
    stop_cycle = -1;
    stopped_source = SRC_OSC;
  end

  // Inputs change 1 ns after a rising edge and the units are sampled at the
  // falling edge, so no result depends on Verilator's order of evaluation
  // within the edge.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  function automatic int signed_move(logic [TB_INC_BITS-1:0] now, logic [TB_INC_BITS-1:0] was);
    return int'(now) - int'(was);
  endfunction

  always @(negedge clk) begin
    int move;
    cycle++;
    if (running) begin
      // the count advances by the increment and never steps
      if (tb - tb_q != TB_BITS'(inc_q))
        fail($sformatf("timebase advanced by %0d with an increment of %0d", tb - tb_q, inc_q));

      // the increment moves only at a window end, by at most the slew limit
      if (inc != inc_q) begin
        move = signed_move(inc, inc_q);
        if (!done_q) fail($sformatf("increment moved by %0d away from a window end", move));
        if (move > STEP_MAX || move < -STEP_MAX)
          fail($sformatf("increment moved by %0d LSB in one window, limit %0d", move, STEP_MAX));
      end
      if (done_q) moves.push_back(signed_move(inc, inc_q));

      // the source changes only on a good request or by reverting after a loss
      if (ref_sel != sel_q) begin
        if (req_q && ref_sel == req_sel_q) begin
        end else if (ref_sel == SRC_OSC && stop_cycle >= 0 && sel_q == stopped_source) begin
          if (cycle - stop_cycle > 80)
            fail($sformatf("source %0d replaced %0d cycles after it stopped", sel_q, cycle - stop_cycle));
        end else begin
          fail($sformatf("source changed from %0d to %0d with no request or loss", sel_q, ref_sel));
        end
      end
    end
    tb_q = tb;
    inc_q = inc;
    sel_q = ref_sel;
    done_q = window_done;
    req_q = ref_req_valid;
    req_sel_q = ref_req;
    // Counted from the reset release only, because the clock can fall at time
    // zero and would then see the flag's random start value.
    if (running && window_done) windows++;
  end

  task automatic wait_window(int n);
    while (windows < n) @(negedge clk);
    #(50_000);
  endtask

  // request a source and see it taken or refused on the next cycle
  task automatic request(logic [1:0] source, bit taken, string what);
    logic [1:0] before_sel;
    @(negedge clk);
    before_sel = ref_sel;
    step();
    ref_req = source;
    ref_req_valid = 1;
    step();
    ref_req_valid = 0;
    @(negedge clk);
    if (taken && ref_sel != source)
      fail($sformatf("%s: request for source %0d not taken, %0d in use", what, source, ref_sel));
    if (taken && ref_fail) fail($sformatf("%s: fail flag set by a good request", what));
    if (!taken && ref_sel != before_sel)
      fail($sformatf("%s: refused request moved the source from %0d to %0d", what, before_sel, ref_sel));
    if (!taken && !ref_fail) fail($sformatf("%s: refused request left the fail flag clear", what));
    step();
    clear_fail = 1;
    step();
    clear_fail = 0;
    @(negedge clk);
    if (ref_fail) fail($sformatf("%s: fail flag not cleared", what));
  endtask

  task automatic expect_flags(int i, bit want_present, bit want_range, string what);
    if (present[i] != want_present || in_range[i] != want_range)
      fail($sformatf("%s: monitor %0d present %0d in range %0d, expected %0d %0d", what, i,
                     present[i], in_range[i], want_present, want_range));
  endtask

  task automatic expect_count(int i, real want, string what);
    real got;
    got = real'(count[i]);
    if (got < want - 1.0 || got > want + 1.0)
      fail($sformatf("%s: window count %0d, expected %0.1f within one next_edge", what, count[i], want));
  endtask

  // Window counts over 262,144 engine cycles, in edges
  localparam real WINDOW_S = 262144.0 / 50.0e6;

  task automatic expect_moves(int from, int want[$], string what);
    foreach (want[i])
      if (moves.size() <= from + i)
        fail($sformatf("%s: window %0d not seen", what, from + i + 1));
      else if (moves[from + i] != want[i])
        fail($sformatf("%s: window %0d moved the increment by %0d LSB, expected %0d", what,
                       from + i + 1, moves[from + i], want[i]));
  endtask

  initial begin
    int first, lane_move;
    real lane_count;
    string summary;

    ref_req = SRC_OSC;
    ref_req_valid = 0;
    clear_fail = 0;
    clear_lost = 0;
    mon_clear = '0;
    ext_half = half_period(20.0e6, 0.0);
    ext_on = 1;
    lane_half = half_period(80.0e6, 50.0);
    lane_on = 1;

    #200;
    step();
    rst_n = 1;
    step();
    step();
    running = 1;

    // two windows: the 20 MHz input is present but out of range
    wait_window(2);
    expect_flags(0, 1, 1, "oscillator");
    expect_flags(1, 1, 0, "20 MHz on the external input");
    expect_flags(2, 1, 1, "lane clock at +50 ppm");
    expect_count(0, 25.0e6 * WINDOW_S, "oscillator");
    lane_count = 80.0e6 * (1.0 + 50.0e-6) * WINDOW_S;
    expect_count(2, lane_count, "lane clock");
    if (inc != TB_INC_NOM) fail($sformatf("increment %0d before any request", inc));
    if (lost != '0) fail($sformatf("monitor lost flags %b with every clock running", lost));

    // the lane clock is taken, then a 20 MHz input and a missing source are refused
    request(SRC_LANE, 1, "lane clock");
    request(SRC_EXT, 0, "20 MHz external input");
    request(2'd3, 0, "source 3");
    if (ref_sel != SRC_LANE) fail("refused requests did not keep the lane clock");

    // the external input becomes a good 10 MHz clock at +400 ppm
    ext_half = half_period(10.0e6, 400.0);

    // the lane window moves the increment by a quarter of its difference
    first = moves.size();
    wait_window(3);
    lane_move = int'((lane_count * 128.0 - real'(TB_INC_NOM)) / 4.0);
    if (moves.size() <= first) fail("no window end seen");
    else if (moves[first] < lane_move - 33 || moves[first] > lane_move + 33)
      fail($sformatf("lane clock window moved the increment by %0d LSB, expected %0d within one next_edge",
                     moves[first], lane_move));
    expect_flags(1, 1, 0, "external input changed within the window");

    // back to the oscillator, which returns the increment to nominal
    request(SRC_OSC, 1, "oscillator");
    wait_window(4);
    if (inc != TB_INC_NOM) fail($sformatf("increment %0d one window after the oscillator, nominal %0d",
                                          inc, TB_INC_NOM));
    expect_flags(1, 1, 1, "10 MHz at +400 ppm");
    expect_count(1, 10.0e6 * (1.0 + 400.0e-6) * WINDOW_S, "external input");

    // +400 ppm is over 21,000 LSB away, so the increment slews at the limit
    request(SRC_EXT, 1, "10 MHz external input");
    lane_half = half_period(80.0e6, 700.0);
    first = moves.size();
    wait_window(6);
    expect_moves(first, {STEP_MAX, STEP_MAX}, "slew towards the external input");

    // a failed change keeps the external input, for a lane clock 700 ppm off
    // and again for a stopped one
    expect_flags(2, 1, 0, "lane clock at +700 ppm");
    request(SRC_LANE, 0, "lane clock at +700 ppm");
    if (ref_sel != SRC_EXT) fail("failed change did not keep the external input");
    lane_on = 0;
    #5_000;
    expect_flags(2, 0, 0, "stopped lane clock");
    if (!lost[2]) fail("stopped lane clock did not set its lost flag");
    request(SRC_LANE, 0, "stopped lane clock");
    if (ref_sel != SRC_EXT) fail("failed change did not keep the external input");

    // losing the external input reverts to the oscillator and sets the flag
    step();
    stopped_source = SRC_EXT;
    ext_on = 0;
    wait (!ext_clk);
    stop_cycle = cycle;
    #3_000;
    @(negedge clk);
    if (ref_sel != SRC_OSC) fail($sformatf("source %0d in use 3 us after the external input stopped", ref_sel));
    if (!ref_lost) fail("loss of the external input left the lost flag clear");
    if (!lost[1]) fail("monitor lost flag of the external input clear");
    step();
    clear_lost = 1;
    mon_clear = 7'b0000110;
    step();
    clear_lost = 0;
    mon_clear = '0;
    @(negedge clk);
    if (ref_lost || lost[1] || lost[2])
      fail($sformatf("lost flags not cleared: reference %0d, monitors %b", ref_lost, lost));

    // the oscillator pulls the increment back at the same limit
    first = moves.size();
    wait_window(8);
    expect_moves(first, {-STEP_MAX, -STEP_MAX}, "slew back to the oscillator");
    if (inc != TB_INC_NOM) fail($sformatf("increment %0d after the return, nominal %0d", inc, TB_INC_NOM));

    summary = "";
    foreach (moves[i]) summary = {summary, $sformatf(" %0d", moves[i])};
    $display("SUMMARY refsel windows=%0d increment moves:%s", windows, summary);
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  end

endmodule
