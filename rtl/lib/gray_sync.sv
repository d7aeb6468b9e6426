// Gray-coded counter crossing
//
// The source count must hold or step by +1 on every src_clk edge. It is
// registered as Gray code in the source domain, so at most one bit moves per
// source edge, and passes through STAGES flops in the destination domain.
module gray_sync #(
  parameter int WIDTH  = 4,
  parameter int STAGES = 2
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_count,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_gray,
  output logic [WIDTH-1:0] dst_count
);

  // source register
  logic [WIDTH-1:0] src_gray;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) src_gray <= '0;
    else            src_gray <= src_count ^ (src_count >> 1);

  // destination synchronizer
  (* ASYNC_REG = "TRUE" *) logic [WIDTH-1:0] sync_chain [STAGES];

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      for (int i = 0; i < STAGES; i++) sync_chain[i] <= '0;
    end else begin
      sync_chain[0] <= src_gray;
      for (int i = 1; i < STAGES; i++) sync_chain[i] <= sync_chain[i-1];
    end

  assign dst_gray = sync_chain[STAGES-1];

  // back to binary
  always_comb begin
    dst_count[WIDTH-1] = dst_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) dst_count[i] = dst_count[i+1] ^ dst_gray[i];
  end

endmodule
