// One bank group: four 1,536 x 72 banks side by side, 24 PDPW16KD
module jbuf_group
  import ple_pkg::*;
(
  input  logic                       clk,

  input  logic                       wr_en,
  input  logic [GROUP_ADDR_BITS-1:0] wr_addr,
  input  logic [1:0]                 wr_block,
  input  jentry_t                    wr_data,

  input  logic                       rd_en,
  input  logic [GROUP_ADDR_BITS-1:0] rd_addr,
  output jword_t                     rd_data
);

  localparam int ROWS = BANK_DEPTH / 512;
  localparam int COLUMNS = WORD_BITS / 36;

  logic [ROWS-1:0][COLUMNS-1:0][35:0] row_data;
  logic [1:0] rd_row;

  // Block b of a word is the column pair 2b and 2b+1, and a write beat
  // carries one block, so only that pair of the addressed row is enabled.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      ram_pdpw16kd u_ram (
        .clk   (clk),
        .we    (wr_en && wr_addr[10:9] == 2'(row) && wr_block == 2'(column / 2)),
        .waddr (wr_addr[8:0]),
        .wdata (wr_data[36*(column % 2) +: 36]),
        .re    (rd_en && rd_addr[10:9] == 2'(row)),
        .raddr (rd_addr[8:0]),
        .rdata (row_data[row][column])
      );
    end
  end

  // row select and output register
  always_ff @(posedge clk) begin
    rd_row  <= rd_addr[10:9];
    rd_data <= row_data[rd_row];
  end

endmodule
