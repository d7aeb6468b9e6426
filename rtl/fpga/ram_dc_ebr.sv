// Dual-clock block RAM, one write port and one registered read port
//
// Synthesis infers EBR (DP16KD or PDPW16KD, chosen by yosys from the shape).
module ram_dc_ebr #(
  parameter int WIDTH     = 36,
  parameter int ADDR_BITS = 9
) (
  input  logic                 wr_clk,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]     wr_data,

  input  logic                 rd_clk,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rd_data
);

`ifdef SYNTHESIS
  (* ram_style = "block" *) logic [WIDTH-1:0] memory [2**ADDR_BITS];
`else
  // behavioural model
  logic [WIDTH-1:0] memory [2**ADDR_BITS];
`endif

  always_ff @(posedge wr_clk)
    if (wr_en) memory[wr_addr] <= wr_data;

  always_ff @(posedge rd_clk)
    if (rd_en) rd_data <= memory[rd_addr];

endmodule
