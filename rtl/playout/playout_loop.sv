// Proportional-integral recovery loop sharing one 18x18 multiplier
//
// The 32-bit error (24.8 lane clocks) is multiplied in two 16-bit halves, so
// each product k * e takes two passes and is exact before it is rounded down to
// 8.24. The integral product comes first, then the proportional one, and the
// new period is clamped to 49..51 lane clocks. A lost slot skips the products
// and sets the period from the integral alone. An error beyond one block is a
// phase step, not a rate error, so it holds the integral and runs the period a
// full lane clock short or long until the error is back within the block.
// Both gains are taken once, with the error, when an update starts, so a gain
// written while an update runs applies from the next update.
module playout_loop
  import ple_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wide,
  input  logic        clear,
  input  logic        nominal,
  input  logic        start,
  input  logic        start_lost,
  input  logic [31:0] error,
  input  logic [17:0] kp,
  input  logic [17:0] ki,

  output logic        busy,
  output logic [31:0] period,
  output logic [23:0] error_sat
);

  localparam logic [31:0] PERIOD_NOM = 32'(REC_PERIOD_NOM) << TB_FRAC_BITS;

  // one block in 24.8 lane clocks
  localparam logic signed [31:0] BLOCK_NARROW = 32'(REC_PERIOD_NOM) << 8;
  localparam logic signed [31:0] BLOCK_WIDE   = 32'(REC_PERIOD_NOM / NUM_LANES) << 8;

  // A phase step replaces kp * e with 0.5 * (+-2.0), exactly one lane clock, so
  // the full step goes through the multiplier and the adder path keeps its depth.
  localparam logic [17:0]        SLEW_GAIN    = 18'h2_0000;
  localparam logic signed [31:0] SLEW_ERROR   = 32'sd512;

  // steps: 0..3 feed ki*lo, ki*hi, kp*lo, kp*hi; products arrive two cycles later
  logic [7:0]  step;
  logic        drop_p, slew, step_seen;
  logic signed [31:0] block;
  logic [31:0] error_q;
  logic [17:0] kp_q, ki_q;
  logic [17:0] mult_a, mult_b;
  logic [35:0] product;
  logic [35:2] product_lo;
  logic [36:0] upper;
  logic [31:0] integ, addend;
  logic [32:0] sum;
  logic [31:0] sum_sat;
  logic [25:0] control, limited;

  assign busy = |step;

  assign mult_a = (step[0] || step[1]) ? ki_q : slew ? SLEW_GAIN : kp_q;
  assign mult_b = (step[0] || step[2]) ? {2'b00, error_q[15:0]} : {{2{error_q[31]}}, error_q[31:16]};

  mult18 mult (
    .clk     (clk),
    .ce      (1'b1),
    .a       (mult_a),
    .a_signed(1'b0),
    .b       (mult_b),
    .b_signed(1'b1),
    .p       (product)
  );

  // k * e = hi * 2^16 + lo with 26 fraction bits, rounded down to 8.24 and saturated
  assign upper = {product[35], product} + {17'd0, product_lo[35:16]};

  always_comb begin
    if (drop_p)
      addend = '0;
    else if (upper[36:17] == '0 || upper[36:17] == '1)
      addend = {upper[17:0], product_lo[15:2]};
    else
      addend = {upper[36], {31{!upper[36]}}};
  end

  // one saturating adder serves integ + ki*e and then integ + kp*e
  assign sum     = {integ[31], integ} + {addend[31], addend};
  assign sum_sat = (sum[32] == sum[31]) ? sum[31:0] : {sum[32], {31{!sum[32]}}};

  // period = 50 - control, held to 49..51, so control is limited to -1..1
  always_comb begin
    if (!sum[32] && (sum[31:25] != '0 || (sum[24] && sum[23:0] != '0)))
      limited = 26'h100_0000;
    else if (sum[32] && sum[31:24] != '1)
      limited = 26'h300_0000;
    else
      limited = sum[25:0];
  end

  assign block     = wide ? BLOCK_WIDE : BLOCK_NARROW;
  assign step_seen = $signed(error) > block || $signed(error) < -block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step   <= '0;
      drop_p <= 1'b0;
      slew   <= 1'b0;
    end else if (nominal) begin
      step   <= '0;
      drop_p <= 1'b0;
      slew   <= 1'b0;
    end else begin
      step <= {step[6:0], start && !busy};
      if (start_lost && !busy) begin
        step[5] <= 1'b1;
        drop_p  <= 1'b1;
        slew    <= 1'b0;
      end else if (start && !busy) begin
        slew    <= step_seen;
      end else if (step[5]) begin
        drop_p  <= 1'b0;
      end
    end
  end

  // datapath without reset: clear empties the integral, nominal holds the period
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      error_q <= !step_seen ? error : error[31] ? -SLEW_ERROR : SLEW_ERROR;
      kp_q    <= kp;
      ki_q    <= ki;
    end
    if (step[2] || step[4])
      product_lo <= product[35:2];

    if (clear)
      integ <= '0;
    else if (step[3] && !nominal && !slew)
      integ <= sum_sat;

    if (step[5])
      control <= limited;

    if (nominal)
      period <= PERIOD_NOM;
    else if (step[6])
      period <= PERIOD_NOM - {{6{control[25]}}, control};
  end

  // last error in 1/256 lane clocks, saturated to 24 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      error_sat <= '0;
    else if (start && !busy)
      error_sat <= (error[31:23] == '0 || error[31:23] == '1) ? error[23:0] : {error[31], {23{!error[31]}}};
  end

endmodule
