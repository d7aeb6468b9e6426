// PLL B: Ethernet transmit and SDRAM clocks from the 25 MHz oscillator
module fpga_pll_b (
  input  logic clk_osc,
  output logic clk_eth_tx,
  output logic clk_eth_tx_90,
  output logic clk_sdram,
  output logic clk_sdram_pin,
  output logic locked
);

  // VCO 500 MHz = 25 MHz x 5 x 4
  localparam int CLKFB_DIV = 5;
  localparam int ETH_DIV   = 4;
  localparam int SDRAM_DIV = 5;

  localparam int VCO_KHZ   = 25000 * CLKFB_DIV * ETH_DIV;
  localparam int ETH_KHZ   = VCO_KHZ / ETH_DIV;
  localparam int SDRAM_KHZ = VCO_KHZ / SDRAM_DIV;

  if (ETH_KHZ != 125000 || SDRAM_KHZ != 100000 || VCO_KHZ % SDRAM_DIV != 0) begin : g_bad_freq
    $error("fpga_pll_b: Ethernet %0d kHz, SDRAM %0d kHz", ETH_KHZ, SDRAM_KHZ);
  end

  // TXC lags by 90 degrees (one VCO period), the SDRAM pin clock by 180
  // degrees (2.5 VCO periods).
  fpga_pll #(
    .REF_KHZ       (25000),
    .CLKI_DIV      (1),
    .CLKFB_DIV     (CLKFB_DIV),
    .CLKOP_DIV     (ETH_DIV),
    .CLKOS_DIV     (ETH_DIV),
    .CLKOS2_DIV    (SDRAM_DIV),
    .CLKOS3_DIV    (SDRAM_DIV),
    .CLKOP_CPHASE  (ETH_DIV - 1),
    .CLKOS_CPHASE  (ETH_DIV),
    .CLKOS2_CPHASE (SDRAM_DIV - 1),
    .CLKOS3_CPHASE (SDRAM_DIV + 1),
    .CLKOS_FPHASE  (0),
    .CLKOS2_FPHASE (0),
    .CLKOS3_FPHASE (4)
  ) pll (
    .clk_ref (clk_osc),
    .rst     (1'b0),
    .clk_op  (clk_eth_tx),
    .clk_os  (clk_eth_tx_90),
    .clk_os2 (clk_sdram),
    .clk_os3 (clk_sdram_pin),
    .locked  (locked)
  );

endmodule
