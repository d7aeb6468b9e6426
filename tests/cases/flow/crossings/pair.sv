// Two PLL clocks, a divided edge clock and a pin clock, with one crossing of
// each kind. PLANT_UNSYNCED adds a register that crosses without a synchronizer.
module pair (
  input  logic       osc_clk,
  input  logic       clk_pin,
  input  logic       rst_n,
  input  logic [7:0] in_data,
  input  logic       in_valid,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_flag,
  output logic       out_loose
);

  logic clk_fast;
  logic clk_slow;
  logic clk_div;
  logic edge_sync;
  logic locked;

  // 100 MHz and 50 MHz from a 600 MHz VCO
  fpga_pll #(
    .REF_KHZ    (25000),
    .CLKI_DIV   (1),
    .CLKFB_DIV  (4),
    .CLKOP_DIV  (6),
    .CLKOS_DIV  (6),
    .CLKOS2_DIV (12),
    .CLKOS3_DIV (12)
  ) pll (
    .clk_ref (osc_clk),
    .rst     (1'b0),
    .clk_op  (clk_fast),
    .clk_os  (),
    .clk_os2 (clk_slow),
    .clk_os3 (),
    .locked  (locked)
  );

  ECLKSYNCB edge_buffer (.ECLKI(clk_fast), .STOP(1'b0), .ECLKO(edge_sync));
  CLKDIVF #(.DIV("2.0")) edge_divider (.CLKI(edge_sync), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_div));


  // resets
  logic pin_rst_n;
  logic fast_rst_n;
  logic slow_rst_n;
  logic div_rst_n;

  reset_sync pin_reset  (.clk(clk_pin),  .arst_n(rst_n && locked), .rst_n(pin_rst_n));
  reset_sync fast_reset (.clk(clk_fast), .arst_n(rst_n && locked), .rst_n(fast_rst_n));
  reset_sync slow_reset (.clk(clk_slow), .arst_n(rst_n && locked), .rst_n(slow_rst_n));
  reset_sync div_reset  (.clk(clk_div),  .arst_n(rst_n && locked), .rst_n(div_rst_n));

  // pin to fast, LUT RAM
  logic [7:0] fast_data;
  logic       fast_valid;

  async_fifo #(.WIDTH(8), .ADDR_BITS(4)) lut_fifo (
    .wr_clk (clk_pin),  .wr_rst_n (pin_rst_n),  .wr_flush (1'b0),
    .wr_valid (in_valid), .wr_ready (), .wr_data (in_data), .wr_active (), .wr_level (),
    .rd_clk (clk_fast), .rd_rst_n (fast_rst_n), .rd_flush (1'b0),
    .rd_valid (fast_valid), .rd_ready (1'b1), .rd_data (fast_data), .rd_active ()
  );

  // fast to divided, block RAM
  logic [35:0] out_wide;

  async_fifo #(.WIDTH(36), .ADDR_BITS(9), .USE_EBR(1'b1)) ebr_fifo (
    .wr_clk (clk_fast), .wr_rst_n (fast_rst_n), .wr_flush (1'b0),
    .wr_valid (fast_valid), .wr_ready (), .wr_data ({28'd0, fast_data}), .wr_active (), .wr_level (),
    .rd_clk (clk_div),  .rd_rst_n (div_rst_n),  .rd_flush (1'b0),
    .rd_valid (out_valid), .rd_ready (1'b1), .rd_data (out_wide), .rd_active ()
  );

  assign out_data = out_wide[7:0];

  // divided to slow, toggle through sync_bit
  logic toggle;

  always_ff @(posedge clk_div or negedge div_rst_n)
    if (!div_rst_n)     toggle <= 1'b0;
    else if (out_valid) toggle <= !toggle;

  sync_bit toggle_sync (.clk(clk_slow), .rst_n(slow_rst_n), .d(toggle), .q(out_flag));

`ifdef PLANT_UNSYNCED
  always_ff @(posedge clk_pin) out_loose <= toggle;
`else
  assign out_loose = 1'b0;
`endif

endmodule
