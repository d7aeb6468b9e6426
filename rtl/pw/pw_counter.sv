// Saturating event counter with synchronous clear
module pw_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             inc,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH:0] next;

  assign next = {1'b0, count} + 1'b1;

  // Reset and clear are both synchronous so that they share the flip-flops'
  // set/reset input, which halves the counter's size. An event in the clear
  // cycle is not counted.
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      count <= '0;
    else if (inc && !next[WIDTH])
      count <= next[WIDTH-1:0];
  end

endmodule
