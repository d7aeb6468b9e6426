// Input register in the I/O cell (IDDRX1F): q_rise is the earlier bit
module fpga_iddr #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q_rise,
  output logic [WIDTH-1:0] q_fall
);

`ifdef SYNTHESIS

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    IDDRX1F iddr (.D(d[i]), .SCLK(clk), .RST(1'b0), .Q0(q_rise[i]), .Q1(q_fall[i]));
  end

`else

  logic [WIDTH-1:0] rise_sample;
  logic [WIDTH-1:0] fall_sample;

  always_ff @(posedge clk) rise_sample <= d;
  always_ff @(negedge clk) fall_sample <= d;

  // both halves of the previous cycle appear together on the rising edge
  always_ff @(posedge clk) begin
    q_rise <= rise_sample;
    q_fall <= fall_sample;
  end

`endif

endmodule
