// Bidirectional pins (BB), optionally registered in the I/O cell
module fpga_bidir #(
  parameter int WIDTH      = 1,
  parameter bit REGISTERED = 1'b0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d_out,
  input  logic             oe,
  output logic [WIDTH-1:0] d_in,
  inout  wire  [WIDTH-1:0] pad
);

  logic [WIDTH-1:0] pad_out;
  logic [WIDTH-1:0] pad_in;

  if (REGISTERED) begin : g_registered
    fpga_oddr #(.WIDTH(WIDTH)) out_reg (.clk(clk), .d_rise(d_out), .d_fall(d_out), .q(pad_out));
    fpga_iddr #(.WIDTH(WIDTH)) in_reg  (.clk(clk), .d(pad_in), .q_rise(d_in), .q_fall());
  end else begin : g_direct
    assign pad_out = d_out;
    assign d_in    = pad_in;
  end

`ifdef SYNTHESIS

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    BB pad_buffer (.I(pad_out[i]), .T(!oe), .O(pad_in[i]), .B(pad[i]));
  end

`else

  assign pad    = oe ? pad_out : 'z;
  assign pad_in = pad;

`endif

endmodule
