// accumulator with an asynchronous reset, enough to send a carry chain through ABC
module small (input clk, input rst, input [7:0] a, input [7:0] b, output reg [7:0] y);
  reg [7:0] sum;

  always @(posedge clk or posedge rst)
    if (rst)
      sum <= 8'd0;
    else
      sum <= sum + a;

  always @(posedge clk)
    y <= (sum ^ b) & {8{sum[3]}};
endmodule
