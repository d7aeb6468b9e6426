// Timebase and its frequency-locked loop
//
// The timebase adds inc every engine cycle. At the end of every monitor window
// the selected reference's edge count, scaled to lane clocks, is compared with
// the timebase advance over the same window, and a quarter of the difference is
// applied to inc, never more than STEP. With the oscillator selected inc returns
// to nominal at the same rate. A window that failed the range check is skipped.
module timebase
  import ple_pkg::*;
#(
  parameter int WINDOW_LOG2 = 18,
  parameter int COUNT_BITS  = 24,
  parameter int EXT_SHIFT   = 4,      // 16 lane clocks per 10 MHz edge
  parameter int FWD_SHIFT   = 1,      // 2 lane clocks per divided lane clock edge
  parameter int GAIN_SHIFT  = 2,
  parameter int STEP        = 2048    // inc LSBs per window (a power of two), about 38 ppm
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [1:0]             ref_sel,
  input  logic                   window_done,
  input  logic [COUNT_BITS-1:0]  ext_count,
  input  logic                   ext_in_range,
  input  logic [COUNT_BITS-1:0]  fwd_count,
  input  logic                   fwd_in_range,

  output logic [TB_BITS-1:0]     tb,
  output logic [TB_INC_BITS-1:0] inc
);

  localparam int RATE_BITS = TB_INC_BITS + 2;
  localparam int EXT_POS   = EXT_SHIFT + TB_FRAC_BITS - WINDOW_LOG2;
  localparam int FWD_POS   = FWD_SHIFT + TB_FRAC_BITS - WINDOW_LOG2;

  // Window ends and inc updates fall on the same cycle, so the timebase
  // advance over a window is exactly inc * 2^WINDOW_LOG2 and the comparison
  // reduces to the measured rate against inc.
  logic [RATE_BITS-1:0]        rate;
  logic signed [RATE_BITS-1:0] difference, correction;
  logic [TB_INC_BITS-1:0]      step;
  logic                        measured, apply;

  always_comb begin
    case (ref_sel)
      2'd1: begin
        rate     = RATE_BITS'(ext_count) << EXT_POS;
        measured = ext_in_range;
      end
      2'd2: begin
        rate     = RATE_BITS'(fwd_count) << FWD_POS;
        measured = fwd_in_range;
      end
      default: begin
        rate     = RATE_BITS'(TB_INC_NOM);
        measured = 1'b1;
      end
    endcase
  end

  assign difference = $signed(rate) - $signed(RATE_BITS'(inc));
  assign correction = (ref_sel == 2'd0) ? difference : difference >>> GAIN_SHIFT;

  // slew limit
  always_comb begin
    if (!correction[RATE_BITS-1] && correction[RATE_BITS-2:$clog2(STEP)] != '0)
      step = TB_INC_BITS'(STEP);
    else if (correction[RATE_BITS-1] && correction[RATE_BITS-2:$clog2(STEP)] != '1)
      step = -TB_INC_BITS'(STEP);
    else
      step = correction[TB_INC_BITS-1:0];
  end

  assign apply = window_done && measured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb  <= '0;
      inc <= TB_INC_NOM;
    end else begin
      tb <= tb + TB_BITS'(inc);
      if (apply)
        inc <= inc + step;
    end
  end

endmodule
