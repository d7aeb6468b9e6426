// Ingress lane pins: IDDRX2F per lane on the forwarded clock's edge clock
module fpga_lane_rx_bridge #(
  parameter int LANES = 10
) (
  input  logic                  clk_pad,
  input  logic [LANES-1:0]      lane_pad,
  output logic                  clk_lane,
  output logic [LANES-1:0][3:0] lane_bits
);

`ifdef SYNTHESIS

  logic eclk;

  ECLKSYNCB eclk_sync (.ECLKI(clk_pad), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) eclk_div (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_lane));

  // The forwarded clock is centre-aligned, so each data input is delayed by
  // the edge clock's insertion delay to keep the sampling point centred.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic delayed;

    DELAYG #(.DEL_MODE("ECLK_CENTERED")) align (.A(lane_pad[l]), .Z(delayed));
    IDDRX2F iddr (
      .D(delayed), .ECLK(eclk), .SCLK(clk_lane), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(lane_bits[l][0]), .Q1(lane_bits[l][1]), .Q2(lane_bits[l][2]), .Q3(lane_bits[l][3])
    );
  end

`else

  // Behavioural model. A nibble holds the four bits sampled in the two lane
  // clocks before a divided edge, and changes on the falling divided edge so
  // that the lane logic never races the model.
  logic divided;

  initial divided = 1'b0;

  always @(posedge clk_pad) divided <= !divided;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       rise_sample;
    logic       fall_sample;
    logic [1:0] older_pair;
    logic [3:0] nibble;

    always_ff @(posedge clk_pad) rise_sample <= lane_pad[l];
    always_ff @(negedge clk_pad) fall_sample <= lane_pad[l];

    always_ff @(posedge clk_pad) begin
      if (!divided) older_pair <= {fall_sample, rise_sample};
      else          nibble     <= {fall_sample, rise_sample, older_pair};
    end

    assign lane_bits[l] = nibble;
  end

  assign clk_lane = divided;

`endif

endmodule
