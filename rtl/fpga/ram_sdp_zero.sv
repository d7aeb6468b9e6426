// Simple dual-port block RAM, one clock, registered read, all zero after
// configuration
module ram_sdp_zero #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 768,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rd_data
);

`ifdef SYNTHESIS

  // inferred as EBR, whose contents are zero after configuration
  (* ram_style = "block" *) logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
    if (rd_en) rd_data <= mem[rd_addr];
  end

`else

  logic [WIDTH-1:0] mem [DEPTH];

  initial
    for (int a = 0; a < DEPTH; a++) mem[a] = '0;

  // The block gives no defined data when one address is read and written on
  // the same edge, so the model returns X there to expose the collision.
  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
    if (rd_en) rd_data <= (wr_en && wr_addr == rd_addr) ? 'x : mem[rd_addr];
  end

`endif

endmodule
