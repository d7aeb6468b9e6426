// Output register in the I/O cell (ODDRX1F), D0 on the rising edge
module fpga_oddr #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d_rise,
  input  logic [WIDTH-1:0] d_fall,
  output logic [WIDTH-1:0] q
);

`ifdef SYNTHESIS

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    ODDRX1F oddr (.SCLK(clk), .RST(1'b0), .D0(d_rise[i]), .D1(d_fall[i]), .Q(q[i]));
  end

`else

  logic [WIDTH-1:0] rise_q;
  logic [WIDTH-1:0] fall_next;
  logic [WIDTH-1:0] fall_q;

  always_ff @(posedge clk) begin
    rise_q    <= d_rise;
    fall_next <= d_fall;
  end

  always_ff @(negedge clk) fall_q <= fall_next;

  assign q = clk ? rise_q : fall_q;

`endif

endmodule
