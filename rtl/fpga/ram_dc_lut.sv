// Dual-clock LUT RAM, registered read
//
// Synthesis maps a 16-deep RAM onto TRELLIS_DPR16X4 cells, whose read is
// asynchronous, and registers the read in rd_clk. Other depths are inferred.
module ram_dc_lut #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 4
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

  logic [WIDTH-1:0] read_word;

`ifdef SYNTHESIS
  if (ADDR_BITS <= 4) begin : g_dpr16
    localparam int CELLS = (WIDTH + 3) / 4;

    logic [4*CELLS-1:0] cell_in;
    logic [4*CELLS-1:0] cell_out;
    logic [3:0]         cell_wr_addr;
    logic [3:0]         cell_rd_addr;

    assign cell_in      = (4*CELLS)'(wr_data);
    assign cell_wr_addr = 4'(wr_addr);
    assign cell_rd_addr = 4'(rd_addr);

    for (genvar i = 0; i < CELLS; i++) begin : g_cell
      TRELLIS_DPR16X4 u_cell (
        .DI  (cell_in[4*i +: 4]),
        .WAD (cell_wr_addr),
        .WRE (wr_en),
        .WCK (wr_clk),
        .RAD (cell_rd_addr),
        .DO  (cell_out[4*i +: 4])
      );
    end

    assign read_word = cell_out[WIDTH-1:0];
  end else begin : g_inferred
    (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [2**ADDR_BITS];

    always_ff @(posedge wr_clk)
      if (wr_en) memory[wr_addr] <= wr_data;

    assign read_word = memory[rd_addr];
  end
`else
  // behavioural model
  logic [WIDTH-1:0] memory [2**ADDR_BITS];

  always_ff @(posedge wr_clk)
    if (wr_en) memory[wr_addr] <= wr_data;

  assign read_word = memory[rd_addr];
`endif

  always_ff @(posedge rd_clk)
    if (rd_en) rd_data <= read_word;

endmodule
