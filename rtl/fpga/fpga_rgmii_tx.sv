// 8-bit transmit interface to RGMII pins, TXC a quarter period after the data
module fpga_rgmii_tx (
  input  logic       clk_tx,
  input  logic       clk_tx_90,
  input  logic [7:0] tx_d,
  input  logic       tx_en,
  input  logic       tx_er,
  output logic       txc_pad,
  output logic       tx_ctl_pad,
  output logic [3:0] txd_pad
);

  // A register stage in front of the output cells lets the placer keep the
  // last fabric path short, wherever the MAC lands on the die.
  logic [4:0] rise_q;
  logic [4:0] fall_q;

  always_ff @(posedge clk_tx) begin
    rise_q <= {tx_en, tx_d[3:0]};
    fall_q <= {tx_en ^ tx_er, tx_d[7:4]};
  end

  fpga_oddr #(.WIDTH(5)) data_oddr (
    .clk    (clk_tx),
    .d_rise (rise_q),
    .d_fall (fall_q),
    .q      ({tx_ctl_pad, txd_pad})
  );

  fpga_oddr #(.WIDTH(1)) clock_oddr (
    .clk    (clk_tx_90),
    .d_rise (1'b1),
    .d_fall (1'b0),
    .q      (txc_pad)
  );

endmodule
