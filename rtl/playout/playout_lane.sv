// Word control, block fetches, record register and hand-over of one egress lane
//
// The lane's words live in the shared block store, and the lane keeps only
// their control and fetches its blocks one at a time, in order, into a queue
// of two. A word may carry one block only (wide mode), and then only that
// block is fetched. A scheduled record is held until the egress lane takes it,
// and one that is not taken 64 lane clocks before its start is late.
module playout_lane
  import ple_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        flush,

  // read credits
  input  logic        grant,
  output logic        room,

  // response words
  input  logic        wr,
  input  logic        wr_lost,
  input  logic        wr_single,
  input  logic [1:0]  wr_skip,
  output logic [3:0]  wr_bank,
  output logic [1:0]  wr_slot,

  // block fetches
  output logic        fetch_req,
  output logic [3:0]  fetch_addr,
  input  logic        fetch_hit,
  input  blk_t        fetch_blk,

  // scheduling
  input  logic        sched,
  input  logic        sched_take,
  input  logic [15:0] sched_start,
  output logic        head_ready,
  output logic        free,

  // egress lane
  output logic        eg_valid,
  input  logic        eg_ready,
  output logic [15:0] eg_start,
  output blk_t        eg_blk,
  input  logic [15:0] eg_lc,

  output logic        late
);

  // Three words is the least that works. Block 0 keeps word 0 in the lane
  // until the slot's timestamp, in word 2, has reached the unit.
  localparam int WORDS = 3;

  typedef struct packed {
    logic lost;
    logic last;
    blk_t blk;
  } queued_t;

  logic [2:0]       words, pending;
  logic [1:0]       wr_ptr, fetch_ptr;
  logic [3:0]       slot_lost, slot_single;
  logic [1:0]       slot_skip [4];
  logic             fetch_mid, fetch_last, accept;
  logic [1:0]       fetch_index, fetch_block;
  // packed, because Icarus cannot select a member of a struct in an unpacked array
  queued_t [1:0]    queue;
  queued_t          fetched;
  logic [1:0]       queued;
  logic             write, head_take, word_done;
  logic             handed, overdue, dropped;
  logic [15:6]      lead;

  // credits, one a word until its last block is taken
  assign room = (words + pending) < 3'(WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= '0;
    else if (flush)
      pending <= '0;
    else
      pending <= pending + 3'(grant) - 3'(wr);
  end

  // writes into the store
  assign write   = wr && !flush;
  assign wr_bank = !write ? 4'd0 : wr_single ? 4'd1 << wr_skip : 4'hf;
  assign wr_slot = wr_ptr;

  // next block to fetch: the word's first block is its skip
  assign fetch_block = fetch_mid ? fetch_index : slot_skip[fetch_ptr];
  assign fetch_last  = slot_single[fetch_ptr] || fetch_block == 2'd3;
  assign fetch_req   = !flush && fetch_ptr != wr_ptr && queued != 2'd2;
  assign fetch_addr  = {fetch_ptr, fetch_block};
  assign accept      = fetch_hit && fetch_req;

  assign fetched.lost = slot_lost[fetch_ptr];
  assign fetched.last = fetch_last;
  assign fetched.blk  = fetch_blk;

  // queue of fetched blocks
  assign head_ready = queued != 2'd0;
  assign head_take  = sched && sched_take && head_ready;
  assign word_done  = head_take && queue[0].last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words       <= '0;
      wr_ptr      <= '0;
      fetch_ptr   <= '0;
      fetch_mid   <= 1'b0;
      fetch_index <= '0;
      queued      <= '0;
    end else if (flush) begin
      words       <= '0;
      wr_ptr      <= '0;
      fetch_ptr   <= '0;
      fetch_mid   <= 1'b0;
      queued      <= '0;
    end else begin
      words  <= words + 3'(write) - 3'(word_done);
      queued <= queued + 2'(accept) - 2'(head_take);
      if (write)
        wr_ptr <= wr_ptr + 2'd1;
      if (accept) begin
        fetch_mid   <= !fetch_last;
        fetch_index <= fetch_block + 2'd1;
        if (fetch_last)
          fetch_ptr <= fetch_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      slot_lost[wr_ptr]   <= wr_lost;
      slot_single[wr_ptr] <= wr_single;
      slot_skip[wr_ptr]   <= wr_skip;
    end

    if (head_take)
      queue[0] <= (queued == 2'd2) ? queue[1] : fetched;
    else if (accept && queued == 2'd0)
      queue[0] <= fetched;
    if (accept && (queued == 2'd2 || (queued == 2'd1 && !head_take)))
      queue[1] <= fetched;
  end

  // record register; a record not taken 64 lane clocks before its start is
  // dropped and counted, so that playout keeps its rate through an egress reset
  assign handed  = eg_valid && eg_ready;
  assign free    = !eg_valid;
  assign lead    = 10'((eg_start - eg_lc) >> 6);
  assign overdue = lead[15] || lead[14:6] == '0;
  assign dropped = eg_valid && !eg_ready && overdue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      late     <= 1'b0;
    end else begin
      late <= (handed && overdue) || dropped;
      if (sched)
        eg_valid <= 1'b1;
      else if (handed || dropped)
        eg_valid <= 1'b0;
    end
  end

  // no reset on the record, so that BLK_LOST can use the flops' own set and reset
  always_ff @(posedge clk) begin
    if (sched) begin
      eg_start <= sched_start;
      eg_blk   <= (head_take && !queue[0].lost) ? queue[0].blk : BLK_LOST;
    end
  end

`ifndef SYNTHESIS
  logic check_on;
  always_ff @(posedge clk or negedge rst_n)
    check_on <= rst_n ? 1'b1 : 1'b0;

  always @(posedge clk) begin
    if (check_on) begin
      assert (!(sched && eg_valid)) else $error("record scheduled over a pending one");
      assert (!(write && words == 3'(WORDS))) else $error("lane word overrun");
      assert (!(sched && sched_take && !head_ready)) else $error("block taken before it is ready");
    end
  end
`endif

endmodule
