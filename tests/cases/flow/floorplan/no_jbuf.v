// A design without the jitter buffer: flow/floorplan.py must reject it.
module no_jbuf (input clk, input [8:0] a, input [35:0] d, input we, output reg [35:0] q);
  reg [35:0] mem [0:511];
  always @(posedge clk) begin
    if (we) mem[a] <= d;
    q <= mem[a];
  end
endmodule
