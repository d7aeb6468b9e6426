// PLL A: engine and egress clocks from the 25 MHz oscillator
module fpga_pll_a (
  input  logic clk_osc,
  output logic clk_engine,
  output logic clk_egress,
  output logic clk_eg_fwd,
  output logic clk_frame,
  output logic locked
);

  // VCO 800 MHz = 25 MHz / 5 x 32 x 5, the datasheet maximum. The egress clock
  // is the feedback output because only CLKOP and CLKOS reach the edge clocks.
  localparam int CLKI_DIV   = 5;
  localparam int CLKFB_DIV  = 32;
  localparam int EGRESS_DIV = 5;
  localparam int ENGINE_DIV = 16;
  localparam int FRAME_DIV  = 80;

  localparam int VCO_KHZ    = 25000 / CLKI_DIV * CLKFB_DIV * EGRESS_DIV;
  localparam int EGRESS_KHZ = VCO_KHZ / EGRESS_DIV;
  localparam int ENGINE_KHZ = VCO_KHZ / ENGINE_DIV;
  localparam int FRAME_KHZ  = VCO_KHZ / FRAME_DIV;

  if (ENGINE_KHZ != 50000 || EGRESS_KHZ != 160000 || FRAME_KHZ != 10000
      || VCO_KHZ % ENGINE_DIV != 0) begin : g_bad_freq
    $error("fpga_pll_a: engine %0d kHz, egress %0d kHz, frame %0d kHz",
           ENGINE_KHZ, EGRESS_KHZ, FRAME_KHZ);
  end

  // The forwarded clock lags by a quarter of 160 MHz (1.25 VCO periods), and
  // the frame clock by 3.125 ns (2.5 VCO periods) after the edges that the
  // engine and egress clocks share.
  fpga_pll #(
    .REF_KHZ       (25000),
    .CLKI_DIV      (CLKI_DIV),
    .CLKFB_DIV     (CLKFB_DIV),
    .CLKOP_DIV     (EGRESS_DIV),
    .CLKOS_DIV     (EGRESS_DIV),
    .CLKOS2_DIV    (ENGINE_DIV),
    .CLKOS3_DIV    (FRAME_DIV),
    .CLKOP_CPHASE  (EGRESS_DIV - 1),
    .CLKOS_CPHASE  (EGRESS_DIV),
    .CLKOS2_CPHASE (ENGINE_DIV - 1),
    .CLKOS3_CPHASE (FRAME_DIV + 1),
    .CLKOS_FPHASE  (2),
    .CLKOS2_FPHASE (0),
    .CLKOS3_FPHASE (4)
  ) pll (
    .clk_ref (clk_osc),
    .rst     (1'b0),
    .clk_op  (clk_egress),
    .clk_os  (clk_eg_fwd),
    .clk_os2 (clk_engine),
    .clk_os3 (clk_frame),
    .locked  (locked)
  );

endmodule
