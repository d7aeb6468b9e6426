// Word buffer, record register and hand-over of one egress lane
//
// Response words move through a two-stage queue into a head register, and a
// block index picks one block of the head at a time through a 4:1 multiplexer
// of one block's width. A word may carry one block only (wide mode), in which
// case the index first steps to that block. A scheduled record is held until the egress lane takes
// it, and one that is not taken 64 lane clocks before its start is late.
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
  input  jword_t      wr_data,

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

  // Three words is the least that works. Block 0 keeps word 0 in the head
  // until the slot's timestamp, in word 2, has reached the unit.
  localparam int STAGES = 2;
  localparam int WORD_BLOCKS = BLOCKS_PER_WORD * BLK_BITS;

  logic [WORD_BLOCKS-1:0] stage_data   [1:STAGES];
  logic [STAGES:1]        stage_valid, stage_lost, stage_single, move;
  logic [1:0]             stage_skip   [1:STAGES];
  logic [WORD_BLOCKS-1:0] head_data;
  logic [1:0]             head_index;
  blk_t                   head_blk;
  logic                   head_valid, head_lost;
  logic [1:0]             head_skip;
  logic [2:0]             head_left;
  logic [2:0]             pending;
  logic [2:0]             stored;
  logic                   head_take, head_done, head_load, head_shift;
  logic                   handed, overdue, dropped;
  logic [15:6]            lead;

  // strip the metadata nibbles
  logic [WORD_BLOCKS-1:0] wr_blocks;
  always_comb
    for (int b = 0; b < BLOCKS_PER_WORD; b++)
      wr_blocks[b*BLK_BITS +: BLK_BITS] = wr_data[b*(BLK_BITS+4) +: BLK_BITS];

  // credits, one per stage and one for the head
  always_comb begin
    stored = 3'(head_valid);
    for (int s = 1; s <= STAGES; s++)
      stored += 3'(stage_valid[s]);
  end
  assign room = (stored + pending) < 3'(STAGES + 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= '0;
    else if (flush)
      pending <= '0;
    else
      pending <= pending + 3'(grant) - 3'(wr);
  end

  // queue moves, every stage behind a gap advances
  assign head_ready = head_valid && head_skip == 2'd0;
  assign head_take  = sched && sched_take && head_ready;
  assign head_done  = head_take && head_left == 3'd1;
  assign head_shift = head_valid && head_skip != 2'd0;
  assign head_load  = stage_valid[1] && (!head_valid || head_done);

  assign move[1] = head_load;
  for (genvar s = 2; s <= STAGES; s++) begin : gen_move
    assign move[s] = stage_valid[s] && (!stage_valid[s-1] || move[s-1]);
  end

  always_ff @(posedge clk) begin
    if (wr)
      stage_data[STAGES] <= wr_blocks;
    for (int s = 1; s < STAGES; s++)
      if (move[s+1])
        stage_data[s] <= stage_data[s+1];
    if (head_load)
      head_data <= stage_data[1];
  end

  // the block under the index; the index restarts with every loaded word
  always_ff @(posedge clk) begin
    if (head_load)
      head_index <= '0;
    else if (head_take || head_shift)
      head_index <= head_index + 2'd1;
  end

  assign head_blk = head_data[head_index * BLK_BITS +: BLK_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_lost   <= '0;
      stage_single <= '0;
      for (int s = 1; s <= STAGES; s++)
        stage_skip[s] <= '0;
      head_valid <= 1'b0;
      head_lost  <= 1'b0;
      head_skip  <= '0;
      head_left  <= '0;
    end else if (flush) begin
      stage_valid <= '0;
      head_valid  <= 1'b0;
    end else begin
      for (int s = 1; s <= STAGES; s++) begin
        if (s == STAGES ? wr : move[s % STAGES + 1]) begin
          stage_valid[s]  <= 1'b1;
          stage_lost[s]   <= s == STAGES ? wr_lost   : stage_lost[s % STAGES + 1];
          stage_single[s] <= s == STAGES ? wr_single : stage_single[s % STAGES + 1];
          stage_skip[s]   <= s == STAGES ? wr_skip   : stage_skip[s % STAGES + 1];
        end else if (move[s]) begin
          stage_valid[s] <= 1'b0;
        end
      end

      if (head_load) begin
        head_valid <= 1'b1;
        head_lost  <= stage_lost[1];
        head_skip  <= stage_skip[1];
        head_left  <= stage_single[1] ? 3'd1 : 3'(BLOCKS_PER_WORD) - 3'(stage_skip[1]);
      end else if (head_take) begin
        head_left <= head_left - 3'd1;
        if (head_done)
          head_valid <= 1'b0;
      end else if (head_shift) begin
        head_skip <= head_skip - 2'd1;
      end
    end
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
      eg_blk   <= (head_take && !head_lost) ? head_blk : BLK_LOST;
    end
  end

`ifndef SYNTHESIS
  logic check_on;
  always_ff @(posedge clk or negedge rst_n)
    check_on <= rst_n ? 1'b1 : 1'b0;

  always @(posedge clk) begin
    if (check_on) begin
      assert (!(sched && eg_valid)) else $error("record scheduled over a pending one");
      assert (!(wr && stage_valid[STAGES] && !move[STAGES])) else $error("lane queue overrun");
      assert (!(sched && sched_take && !head_ready)) else $error("block taken before it is ready");
    end
  end
`endif

endmodule
