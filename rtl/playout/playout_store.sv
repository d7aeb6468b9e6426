// Block store of the ten playout lanes
//
// Response words are written here once instead of into every lane. Four banks
// hold one block position of a word each, at address {lane, slot}, so in wide
// mode the four blocks of one word go to four lanes in the same cycle. Lanes
// fetch one block at a time; the lowest-numbered lane without a fetch in flight
// is served, one a cycle, and its block comes back three cycles after the grant.
module playout_store
  import ple_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // writes
  input  jword_t                         wr_data,
  input  logic [NUM_LANES-1:0][3:0]      wr_bank,
  input  logic [NUM_LANES-1:0][1:0]      wr_slot,

  // fetches
  input  logic [NUM_LANES-1:0]           fetch_req,
  input  logic [NUM_LANES-1:0][3:0]      fetch_addr,
  output logic                           fetch_valid,
  output logic [3:0]                     fetch_lane,
  output blk_t                           fetch_blk
);

  localparam int ADDR_BITS = 6;

  // Icarus rejects a variable index into the outer dimension of a packed array
  // when another select follows it, so the write enables are read from a flat
  // copy (bit 4l+b for lane l and bank b) and the granted address through
  // grant_addr.
  logic [NUM_LANES*4-1:0] wr_bank_bits;

  assign wr_bank_bits = wr_bank;

  // write port, registered next to the banks
  logic [BLOCKS_PER_WORD-1:0]                bank_we;
  logic [BLOCKS_PER_WORD-1:0][ADDR_BITS-1:0] bank_waddr;
  blk_t [BLOCKS_PER_WORD-1:0]                bank_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bank_we <= '0;
    else
      for (int b = 0; b < BLOCKS_PER_WORD; b++) begin
        bank_we[b] <= 1'b0;
        for (int l = 0; l < NUM_LANES; l++)
          if (wr_bank_bits[4*l + b])
            bank_we[b] <= 1'b1;
      end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BLOCKS_PER_WORD; b++) begin
      bank_waddr[b] <= '0;
      for (int l = 0; l < NUM_LANES; l++)
        if (wr_bank_bits[4*l + b])
          bank_waddr[b] <= {4'(l), wr_slot[l]};
      bank_wdata[b] <= wr_data[b*(BLK_BITS+4) +: BLK_BITS];
    end
  end

  // fetch arbiter
  logic [NUM_LANES-1:0] in_flight, eligible;
  logic                 grant_valid;
  logic [3:0]           grant_lane, grant_addr;

  assign eligible   = fetch_req & ~in_flight;
  assign grant_addr = fetch_addr[grant_lane];

  always_comb begin
    grant_valid = 1'b0;
    grant_lane  = '0;
    for (int l = NUM_LANES - 1; l >= 0; l--)
      if (eligible[l]) begin
        grant_valid = 1'b1;
        grant_lane  = 4'(l);
      end
  end

  // read pipeline: address, bank read, block select
  logic                 read_valid, select_valid;
  logic [3:0]           read_lane, select_lane;
  logic [ADDR_BITS-1:0] read_addr;
  logic [1:0]           read_block, select_block;
  blk_t [BLOCKS_PER_WORD-1:0] bank_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      select_valid <= 1'b0;
      fetch_valid  <= 1'b0;
      in_flight    <= '0;
    end else begin
      read_valid   <= grant_valid;
      select_valid <= read_valid;
      fetch_valid  <= select_valid;
      for (int l = 0; l < NUM_LANES; l++) begin
        if (grant_valid && grant_lane == 4'(l))
          in_flight[l] <= 1'b1;
        else if (fetch_valid && fetch_lane == 4'(l))
          in_flight[l] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_lane    <= grant_lane;
    read_addr    <= {grant_lane, grant_addr[3:2]};
    read_block   <= grant_addr[1:0];
    select_lane  <= read_lane;
    select_block <= read_block;
    fetch_lane   <= select_lane;
    fetch_blk    <= bank_rdata[select_block];
  end

  // banks
  for (genvar b = 0; b < BLOCKS_PER_WORD; b++) begin : g_bank
    ram_sdp_pw #(.WIDTH(BLK_BITS), .DEPTH(64)) u_bank (
      .clk     (clk),
      .wr_en   (bank_we[b]),
      .wr_addr (bank_waddr[b]),
      .wr_data (bank_wdata[b]),
      .rd_en   (read_valid),
      .rd_addr (read_addr),
      .rd_data (bank_rdata[b])
    );
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n)
      for (int b = 0; b < BLOCKS_PER_WORD; b++) begin
        int writers;
        writers = 0;
        for (int l = 0; l < NUM_LANES; l++)
          writers += int'(wr_bank_bits[4*l + b]);
        assert (writers <= 1) else $error("store bank %0d written by %0d lanes", b, writers);
      end
  end
`endif

endmodule
