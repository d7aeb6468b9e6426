// Unit bench: playout_loop against the recovery loop's arithmetic, with gains written during updates
`timescale 1ns / 1ps

module tb_loop;
  import ple_pkg::*;
  import tb_pkg::*;

  localparam longint ONE         = longint'(1) << TB_FRAC_BITS;
  localparam longint PERIOD_NOM  = longint'(REC_PERIOD_NOM) * ONE;
  localparam int     BUSY_LIMIT  = 16;

  // wide and narrow defaults of LOOP_KP and LOOP_KI
  localparam logic [17:0] KP_WIDE   = 18'h0_4000;
  localparam logic [17:0] KI_WIDE   = 18'h0_0400;
  localparam logic [17:0] KP_NARROW = 18'h0_0800;
  localparam logic [17:0] KI_NARROW = 18'h0_0080;

  // The reset falls at 1 ns so that the loop's asynchronous reset sees an edge.
  // verilator lint_off SYNCASYNCNET
  logic clk, rst_n;
  // verilator lint_on SYNCASYNCNET
  initial begin
    clk = 0;
    rst_n = 1;
    #1 rst_n = 0;
  end
  always #10 clk = !clk;

  // DUT
  logic        wide, clear, nominal, start, start_lost;
  logic [31:0] error;
  logic [17:0] kp, ki;
  logic        busy;
  logic [31:0] period;
  logic [23:0] error_sat;

  playout_loop dut (
    .clk, .rst_n, .wide, .clear, .nominal, .start, .start_lost, .error, .kp, .ki,
    .busy, .period, .error_sat
  );

  longint seed;
  prng    rng;
  string  plant_name;

  // reference state: the integral in 8.24 and the period it gives
  longint ref_integ;
  longint ref_period;
  int     updates, checked_changes;

  function automatic longint saturate32(longint value);
    if (value > 64'sd2147483647) return 64'sd2147483647;
    if (value < -64'sd2147483648) return -64'sd2147483648;
    return value;
  endfunction

  // k * e with k in 0.18 and e in 24.8, rounded down to 8.24
  function automatic longint product(logic [17:0] k, logic signed [31:0] e);
    longint exact = longint'({46'd0, k}) * longint'(e);
    return saturate32(exact >>> 2);
  endfunction

  function automatic longint clamp_control(longint control);
    if (control > ONE) return ONE;
    if (control < -ONE) return -ONE;
    return control;
  endfunction

  function automatic longint block_of(bit wide_mode);
    int lane_clocks_per_block = wide_mode ? REC_PERIOD_NOM / NUM_LANES : REC_PERIOD_NOM;
    return longint'(lane_clocks_per_block) << 8;
  endfunction

  // one update as the specification gives it, with the gains of its start
  function automatic void reference_update(bit lost, logic signed [31:0] e, logic [17:0] kp_taken,
                                           logic [17:0] ki_taken, bit wide_mode);
    longint control;
    longint block = block_of(wide_mode);
    if (lost) begin
      control = ref_integ;
    end else if (longint'(e) > block || longint'(e) < -block) begin
      control = ref_integ + (e[31] ? -ONE : ONE);
    end else begin
      ref_integ = saturate32(ref_integ + product(ki_taken, e));
      control = ref_integ + product(kp_taken, e);
    end
    ref_period = PERIOD_NOM - clamp_control(control);
  endfunction

  function automatic real lane_clocks(longint value);
    return real'(value) / real'(ONE);
  endfunction

  // Run one update from the present falling edge. The gains are written at the
  // falling edge of cycle change_at + 1 after the start (0 to 6 are the update's
  // steps, -1 the start cycle itself), or not at all for a change_at of 7.
  task automatic run_update(bit lost, logic signed [31:0] e, int change_at, logic [17:0] kp_new,
                            logic [17:0] ki_new, string what);
    logic [17:0] kp_taken, ki_taken;
    int          cycles;
    bit          changed;

    start = !lost;
    start_lost = lost;
    error = e;
    if (change_at == -1) begin
      kp = kp_new;
      ki = ki_new;
    end
    kp_taken = kp;
    ki_taken = ki;

    @(negedge clk);
    start = 0;
    start_lost = 0;
    error = 32'(rng.next());
    cycles = 1;
    changed = change_at == -1;
    while (busy && cycles < BUSY_LIMIT) begin
      if (change_at < 7 && change_at == cycles - 1) begin
        kp = kp_new;
        ki = ki_new;
        changed = 1;
      end
      @(negedge clk);
      cycles++;
    end
    if (busy) fail($sformatf("%s: loop still busy %0d cycles after its start", what, cycles));

    // a lost slot ends before the later steps, so those writes come after it
    if (change_at < 7 && !changed) begin
      kp = kp_new;
      ki = ki_new;
    end

    if (!lost && changed && change_at >= 0 && (kp_new != kp_taken || ki_new != ki_taken))
      checked_changes++;

    // the planted reference lets a gain written during the update apply to it
    if (plant_name == "gain" && changed) begin
      kp_taken = kp_new;
      ki_taken = ki_new;
    end
    reference_update(lost, e, kp_taken, ki_taken, wide);
    updates++;

    if (longint'(period) != ref_period || longint'($signed(dut.integ)) != ref_integ)
      fail($sformatf("%s: e %0.4f, kp %05h ki %05h taken, %05h %05h written at %s: period %0.6f, integral %0.6f, expected %0.6f and %0.6f",
                     what, real'(e) / 256.0, kp_taken, ki_taken, kp_new, ki_new,
                     change_at == -1 ? "the start" : change_at == 7 ? "no step" : $sformatf("step %0d", change_at),
                     lane_clocks(longint'(period)), lane_clocks(longint'($signed(dut.integ))),
                     lane_clocks(ref_period), lane_clocks(ref_integ)));

    // carry on from the unit's own state, so each update is judged alone
    ref_period = longint'(period);
    ref_integ = longint'($signed(dut.integ));
  endtask

  // the period holds between updates
  task automatic idle(int cycles, string what);
    repeat (cycles) begin
      @(negedge clk);
      if (longint'(period) != ref_period)
        fail($sformatf("%s: period moved to %0.6f between updates, expected %0.6f", what,
                       lane_clocks(longint'(period)), lane_clocks(ref_period)));
    end
  endtask

  task automatic clear_integral();
    @(negedge clk);
    clear = 1;
    @(negedge clk);
    clear = 0;
    ref_integ = 0;
  endtask

  // an error within one block, often small and negative, where the high half is all ones
  function automatic logic signed [31:0] error_in_block(bit wide_mode);
    int block = int'(block_of(wide_mode));
    case (rng.range(0, 3))
      0: return 32'(rng.range(-256, -1));
      1: return 32'(rng.range(1, 256));
      default: return 32'(rng.range(-block, block));
    endcase
  endfunction

  function automatic logic signed [31:0] error_any(bit wide_mode);
    int block = int'(block_of(wide_mode));
    case (rng.range(0, 9))
      0: return 32'(rng.range(0, 1) == 1 ? block + 1 : -block - 1);
      1: return 32'(rng.range(0, 1) == 1 ? block : -block);
      2: return rng.range(0, 1) == 1 ? 32'sh7FFF_FFFF : 32'sh8000_0000;
      3: return 32'(rng.range(-8 * block, 8 * block));
      default: return error_in_block(wide_mode);
    endcase
  endfunction

  // Updates with the gains written at every step in turn: the first gain
  // pair's own values, the second pair, or one of each.
  task automatic sweep(string what, int count, logic [17:0] kp_a, logic [17:0] ki_a, logic [17:0] kp_b,
                       logic [17:0] ki_b, bit random_gains);
    logic [17:0] kp_new, ki_new;
    int          change_at;
    for (int i = 0; i < count; i++) begin
      change_at = i % 9 - 1;
      if (random_gains) begin
        kp_new = 18'(rng.next());
        ki_new = 18'(rng.range(0, 3) == 0 ? rng.next() : 64'(rng.range(0, 4096)));
      end else begin
        case ((i / 9) % 4)
          0: {kp_new, ki_new} = (kp == kp_a) ? {kp_b, ki_b} : {kp_a, ki_a};
          1: {kp_new, ki_new} = (kp == kp_a) ? {kp_b, ki} : {kp_a, ki};
          2: {kp_new, ki_new} = (ki == ki_a) ? {kp, ki_b} : {kp, ki_a};
          default: {kp_new, ki_new} = (kp == kp_a) ? {kp_b, ki_a} : {kp_a, ki_b};
        endcase
      end
      if (rng.range(0, 19) == 0)
        run_update(1, '0, change_at, kp_new, ki_new, $sformatf("%s, update %0d (lost slot)", what, i));
      else
        run_update(0, i % 5 == 4 ? error_any(wide) : error_in_block(wide), change_at, kp_new, ki_new,
                   $sformatf("%s, update %0d", what, i));
      idle(rng.range(0, 3) == 0 ? rng.range(1, 20) : 0, what);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 3;
    void'($value$plusargs("plant=%s", plant_name));
    rng = new(seed);
    wide = 1;
    clear = 1;
    nominal = 1;
    start = 0;
    start_lost = 0;
    error = '0;
    kp = KP_WIDE;
    ki = KI_WIDE;
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge clk);
    if (longint'(period) != PERIOD_NOM)
      fail($sformatf("period %0.6f while nominal, expected 50", lane_clocks(longint'(period))));
    clear = 0;
    nominal = 0;
    ref_integ = 0;
    ref_period = PERIOD_NOM;

    // the reported case: kp goes from 0x4000 to 0x5000 between its two halves
    run_update(0, -32'sd180, 3, 18'h0_5000, KI_WIDE, "wide, e -180/256 with kp written at step 3");
    idle(4, "after the reported case");

    // wide defaults against half of them, then narrow defaults against twice them
    sweep("wide", 540, KP_WIDE, KI_WIDE, KP_WIDE / 2, KI_WIDE / 2, 0);
    @(negedge clk);
    wide = 0;
    kp = KP_NARROW;
    ki = KI_NARROW;
    clear_integral();
    sweep("narrow", 540, KP_NARROW, KI_NARROW, KP_NARROW * 2, KI_NARROW * 2, 0);

    // any gains, with the integral cleared now and then so the period is not always clamped
    for (int round = 0; round < 20; round++) begin
      wide = round % 2 == 0;
      clear_integral();
      sweep($sformatf("%s, random gains, round %0d", wide ? "wide" : "narrow", round), 27, '0, '0, '0, '0, 1);
    end

    $display("SUMMARY loop updates=%0d with a gain written during them=%0d", updates, checked_changes);
    if (checked_changes < 1000) fail($sformatf("only %0d updates had a gain written during them", checked_changes));
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  end

endmodule
