// Trace capture, injection and capture buffers for one selected client
//
// We tap the selected client's ingress blocks on the block bus and its egress
// records at the hand-over to the egress lane, pack each direction 32 blocks to
// a group, and write the groups into the SDRAM as one circular buffer. A
// trigger (immediate, lost block, fault block or injection start) marks the
// groups around it, and recording can stop a set number of groups later. The
// same taps feed a 128-record capture buffer, and two injection buffers can
// replace the client's blocks in either direction without changing latency.
//
// Trace group format (80 words of 32 bits, at word address 80g for group g)
//
//   Word      Bits   Content
//   0         31:24  0xA5
//   0         23     direction, 1 = egress
//   0         22     wide mode
//   0         21     at least one block of the group was injected
//   0         20     the group holds the trigger block or blocks after it
//   0         19:16  selected client (narrow mode) or lane (wide mode)
//   0         5:0    blocks in the group, 1 to 32 (below 32 only at a stop)
//   1         31:0   group number, from 0 at the start of the recording
//   2         31:0   timestamp of block 0, timebase lane clocks
//   3         15:0   blocks of this direction dropped since its previous group
//   3         20:16  position of the trigger block in the group
//   3         21     the trigger block is in this group
//   4+2i      31:0   block i, bits 31:0
//   5+2i      31:0   block i, bits 63:32
//   68 to 79         side field of block i in bits 12i+11:12i of the 384 bits
//                    of words 68 (bits 31:0) to 79
//
//   Side field bits 3:0 are block bits 67:64 (line-code fault, valid and the
//   last two block bits), and bits 11:4 the lane clocks since the previous
//   block of the same direction, held at 255, and 0 after a start or a drop.
//   Ingress timestamps are bb_ts. Egress timestamps are the record start
//   converted to the timebase, tb + (eg_start - eg_lc).
//
// Sizing
//
//   Both directions at 3.2 M blocks/s give 6.4 M blocks/s, 200 k groups/s and
//   16.0 M words/s (80 bits a block, 512 Mbit/s). The 2^23-word part holds
//   104,857 groups (8,388,560 words), which is 3,355,424 blocks or 0.524 s.
//   Sequential burst-8 writes lose 5 cycles in every 512 to row changes (0.98%)
//   and about 12 cycles in every 780 to refresh (1.54%), so the usable rate is
//   97.5 M words/s and the trace takes 16.4% of it. Our store fills a burst
//   before it writes it, about 19 cycles for 8 words (42 M words/s), which is
//   still 2.6 times the trace rate. A host read waits for at most one burst.
//
// Registers (engine domain, byte addresses)
//
//   Address  Name          Bits   Access  Meaning
//   0x2000   TRACE_CTRL    0      W       1 starts a recording from group 0
//                          1      W       1 stops the recording
//                          5:4    RW      trigger: 0 immediate, 1 lost block,
//                                         2 fault block, 3 injection start
//   0x2004   TRACE_SELECT  3:0    RW      client (narrow) or lane (wide), for
//                                         trace, capture and injection
//   0x2008   TRACE_POST    16:0   RW      groups to record after the trigger,
//                                         0 = until stopped
//   0x200C   TRACE_STATUS  0      R       recording
//                          1      R       triggered
//                          2      R       wrapped
//                          3      R       flushed: every group is in the SDRAM
//                          4      R       SDRAM initialized
//                          8      W1C     a block was dropped
//                          9      W1C     stopped after TRACE_POST groups
//                          10     W1C     stopped by a reset of the SDRAM side
//   0x2010   TRACE_WPTR    16:0   R       next group to be written
//   0x2014   TRACE_TPTR    16:0   R       TRACE_WPTR when the trigger was seen
//   0x2018   TRACE_DROPS   31:0   R       blocks dropped in this recording
//   0x201C   TRACE_GROUPS  31:0   R       groups in the buffer, 104,857
//   0x2020   READ_ADDR     22:0   RW      SDRAM word address of READ_DATA
//   0x2024   READ_DATA     31:0   R       SDRAM word at READ_ADDR, which then
//                                         advances by one
//   0x2040   INJ_IN_CTRL   1:0    RW      ingress injection: 0 off, 1 once,
//                                         2 repeat, restarts at entry 0
//                          8      R/W1C   a block passed before the next entry
//                                         was ready
//                          7      R       injecting
//   0x2044   INJ_IN_LENGTH 8:0    RW      entries played, 1 to 256
//   0x2048   INJ_IN_ENTRY  7:0    RW      entry for DATA0 to DATA2, a write
//                                         loads the entry into them
//   0x204C   INJ_IN_DATA0  31:0   RW      block bits 31:0
//   0x2050   INJ_IN_DATA1  31:0   RW      block bits 63:32
//   0x2054   INJ_IN_DATA2  3:0    RW      block bits 67:64, a write stores the
//                                         entry and advances INJ_IN_ENTRY
//   0x2060   INJ_EG_...                   the same for egress
//   0x2080   CAP_CTRL      0      RW      1 arms the capture buffer
//                          2:1    RW      trigger, coded as in TRACE_CTRL
//                          3      R       triggered
//                          4      R       done, 128 records stored
//                          23:16  R       records stored
//   0x2800   CAP_DATA      31:0   R       capture words, record r at 0x2800 +
//                                         16r: timestamp, block 31:0, block
//                                         63:32, {egress, injected, 26'b0,
//                                         block 67:64}
module trace
  import ple_pkg::*;
#(
  parameter int GROUPS            = 104857,
  parameter int SDRAM_INIT_CYCLES = 20000,
  parameter int CAS_LATENCY       = 2,
  parameter int READ_LATENCY      = CAS_LATENCY + 4
) (
  input  logic                                clk_engine,
  input  logic                                rst_engine_n,
  input  logic                                rst_host_n,

  input  logic                                wide,
  input  ts_t                                 tb_now,
  input  logic [15:0]                         eg_lc,

  // block bus from the lane side, and the block after injection
  input  logic                                bb_valid,
  input  logic [3:0]                          bb_client,
  input  logic [3:0]                          bb_lane,
  input  blk_t                                bb_blk,
  input  ts_t                                 bb_ts,
  output blk_t                                bb_blk_out,

  // playout to the egress lanes, and the blocks after injection
  input  logic [NUM_LANES-1:0]                eg_valid,
  input  logic [NUM_LANES-1:0]                eg_ready,
  input  logic [NUM_LANES-1:0][15:0]          eg_start,
  input  logic [NUM_LANES-1:0][BLK_BITS-1:0]  eg_blk,
  output logic [NUM_LANES-1:0][BLK_BITS-1:0]  eg_blk_out,

  // register bus
  input  logic [15:0]                         rb_addr,
  input  logic                                rb_wr,
  input  logic                                rb_rd,
  input  logic [31:0]                         rb_wdata,
  output logic [31:0]                         rb_rdata,
  output logic                                rb_ack,

  // SDRAM
  input  logic                                clk_sdram,
  input  logic                                rst_sdram_n,
  output logic [11:0]                         sdram_a,
  output logic [1:0]                          sdram_ba,
  output logic [3:0]                          sdram_dqm,
  output logic                                sdram_cs_n,
  output logic                                sdram_ras_n,
  output logic                                sdram_cas_n,
  output logic                                sdram_we_n,
  output logic                                sdram_cke,
  output logic [31:0]                         sdram_dq_out,
  output logic                                sdram_dq_oe,
  input  logic [31:0]                         sdram_dq_in
);

  localparam int GROUP_WORDS  = 80;

  localparam logic [11:0] A_CTRL       = 12'h000;
  localparam logic [11:0] A_SELECT     = 12'h004;
  localparam logic [11:0] A_POST       = 12'h008;
  localparam logic [11:0] A_STATUS     = 12'h00C;
  localparam logic [11:0] A_WPTR       = 12'h010;
  localparam logic [11:0] A_TPTR       = 12'h014;
  localparam logic [11:0] A_DROPS      = 12'h018;
  localparam logic [11:0] A_GROUPS     = 12'h01C;
  localparam logic [11:0] A_READ_ADDR  = 12'h020;
  localparam logic [11:0] A_READ_DATA  = 12'h024;
  localparam logic [11:0] A_CAP_CTRL   = 12'h080;

  // register decode

  logic        in_range;
  logic [11:0] offset;
  logic        reg_write;
  logic        reg_read;
  logic        inject_in_hit;
  logic        inject_eg_hit;
  logic        capture_hit;

  assign in_range      = rb_addr[15:12] == 4'h2;
  assign offset        = rb_addr[11:0];
  assign reg_write     = rb_wr && in_range;
  assign reg_read      = rb_rd && in_range;
  assign inject_in_hit = offset[11:5] == 7'h02;
  assign inject_eg_hit = offset[11:5] == 7'h03;
  assign capture_hit   = offset[11];

  // configuration, kept through an engine reset
  logic [3:0]  select;
  logic [1:0]  trace_trigger;
  logic [16:0] post_groups;
  logic [22:0] read_addr;

  // injection

  logic        in_match;
  logic        in_pass;
  logic        inject_in_active;
  blk_t        inject_in_block;
  logic [31:0] inject_in_rdata;
  logic        inject_in_done;
  logic        eg_pass;
  logic        inject_eg_active;
  blk_t        inject_eg_block;
  logic [31:0] inject_eg_rdata;
  logic        inject_eg_done;
  logic [NUM_LANES-1:0] select_lane;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_select_lane
    assign select_lane[lane] = select == 4'(lane);
  end
  assign in_match       = wide ? bb_lane == select : bb_client == select;
  assign in_pass        = bb_valid && in_match;
  assign eg_pass        = |(select_lane & eg_valid & eg_ready);

  inject inject_in (
    .clk        (clk_engine),
    .rst_n      (rst_host_n),
    .reg_offset (offset[4:0]),
    .reg_write  (reg_write && inject_in_hit),
    .reg_wdata  (rb_wdata),
    .reg_rdata  (inject_in_rdata),
    .reg_done   (inject_in_done),
    .pass       (in_pass),
    .active     (inject_in_active),
    .block      (inject_in_block)
  );

  inject inject_eg (
    .clk        (clk_engine),
    .rst_n      (rst_host_n),
    .reg_offset (offset[4:0]),
    .reg_write  (reg_write && inject_eg_hit),
    .reg_wdata  (rb_wdata),
    .reg_rdata  (inject_eg_rdata),
    .reg_done   (inject_eg_done),
    .pass       (eg_pass),
    .active     (inject_eg_active),
    .block      (inject_eg_block)
  );

  // The injected block takes the place of the real one in the same cycle, so
  // both paths through the multiplexer have the same latency.
  assign bb_blk_out = (inject_in_active && in_match) ? inject_in_block : bb_blk;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_egress_inject
    assign eg_blk_out[lane] = (inject_eg_active && select_lane[lane]) ? inject_eg_block : eg_blk[lane];
  end

  // taps, one record held per direction

  typedef struct packed {
    logic       valid;
    logic       injected;
    logic       wide;
    logic [3:0] select;
    ts_t        ts;
    blk_t       blk;
  } tap_t;

  tap_t        in_tap;
  tap_t        eg_tap;
  logic        in_take;
  logic        eg_take;
  logic [1:0]  tap_drop;
  blk_t        eg_selected;
  logic [7:0]  eg_start_selected;
  logic [7:0]  eg_lead;
  logic        pick_egress;
  logic        prefer_egress;
  logic        merge_ready;

  // The selected lane is picked with an AND-OR over a one-hot select, which
  // maps to fewer LUTs than a 10-way multiplexer. Only the low byte of the
  // start is needed, because playout hands a record over 64 to 160 lane
  // clocks before its start.
  logic [NUM_LANES-1:0][BLK_BITS+7:0] eg_masked;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_egress_tap
    assign eg_masked[lane] = {eg_start[lane][7:0], eg_blk[lane]} & {(BLK_BITS + 8){select_lane[lane]}};
  end

  always_comb begin
    {eg_start_selected, eg_selected} = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) {eg_start_selected, eg_selected} |= eg_masked[lane];
  end

  assign eg_lead = eg_start_selected - eg_lc[7:0];

  // high byte of the lane-clock count
  logic unused_high;
  assign unused_high = ^eg_lc[15:8];

  assign pick_egress = eg_tap.valid && (!in_tap.valid || prefer_egress);
  assign in_take     = in_tap.valid && !pick_egress && merge_ready;
  assign eg_take     = pick_egress && merge_ready;
  assign tap_drop    = {eg_pass && eg_tap.valid && !eg_take, in_pass && in_tap.valid && !in_take};

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      in_tap        <= '0;
      eg_tap        <= '0;
      prefer_egress <= 1'b0;
    end else begin
      if (in_take) in_tap.valid <= 1'b0;
      if (eg_take) eg_tap.valid <= 1'b0;
      if (in_take || eg_take) prefer_egress <= in_take;

      if (in_pass && !tap_drop[0]) begin
        in_tap.valid    <= 1'b1;
        in_tap.injected <= inject_in_active;
        in_tap.wide     <= wide;
        in_tap.select   <= select;
        in_tap.ts       <= bb_ts;
        in_tap.blk      <= inject_in_active ? inject_in_block : bb_blk;
      end

      if (eg_pass && !tap_drop[1]) begin
        eg_tap.valid    <= 1'b1;
        eg_tap.injected <= inject_eg_active;
        eg_tap.wide     <= wide;
        eg_tap.select   <= select;
        eg_tap.ts       <= tb_now + ts_t'(eg_lead);
        eg_tap.blk      <= inject_eg_active ? inject_eg_block : eg_selected;
      end
    end

  // merged record and its trigger conditions
  tap_t        record;
  logic        record_valid;
  logic [3:0]  record_match;
  logic        record_lost;
  logic        record_fault;

  assign record       = pick_egress ? eg_tap : in_tap;
  assign record_valid = record.valid;
  assign record_lost  = pick_egress && record.blk == BLK_LOST;
  assign record_fault = record.blk[65:0] == LF_BLOCK || !record.blk[66] || record.blk[67];
  assign record_match = {record.injected, record_fault, record_lost, 1'b1};

  // recording control

  logic        recording;
  logic        start_pending;
  logic        triggered;
  logic [1:0]  run_trigger;
  logic [16:0] run_post;
  logic [16:0] post_count;
  logic [16:0] trigger_group;
  logic [31:0] drop_count;
  logic        sticky_drop;
  logic        sticky_post;
  logic        sticky_sdram;
  logic        pack_ready;
  logic        pack_busy;
  logic        pack_group_done;
  logic        pack_drop;
  logic [16:0] write_group;
  logic        wrapped;
  logic        trigger_now;
  logic        record_taken;
  logic        trace_write_active;
  logic        capture_ready;
  logic        start_write;
  logic        stop_write;
  logic        status_write;

  logic        pack_offered;
  logic        capture_offered;

  // Each consumer sees the record only while the other one is ready too, so
  // both take it in the cycle that the tap lets it go, and never twice.
  assign merge_ready     = pack_ready && capture_ready;
  assign record_taken    = record_valid && merge_ready;
  assign pack_offered    = record_valid && capture_ready;
  assign capture_offered = record_valid && pack_ready;

  assign trigger_now  = recording && !triggered && record_taken && record_match[run_trigger];
  assign start_write  = reg_write && offset == A_CTRL && rb_wdata[0];
  assign stop_write   = reg_write && offset == A_CTRL && rb_wdata[1];
  assign status_write = reg_write && offset == A_STATUS;

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      recording     <= 1'b0;
      start_pending <= 1'b0;
      triggered     <= 1'b0;
      run_trigger   <= '0;
      run_post      <= '0;
      post_count    <= '0;
      trigger_group <= '0;
      drop_count    <= '0;
      sticky_drop   <= 1'b0;
      sticky_post   <= 1'b0;
      sticky_sdram  <= 1'b0;
    end else begin
      // Start once the previous recording has left. The recording keeps the
      // trigger and post count of its start, so a write during it applies to
      // the next recording.
      if (start_write) start_pending <= 1'b1;
      if (start_pending && !recording && !pack_busy && trace_write_active) begin
        start_pending <= 1'b0;
        recording     <= 1'b1;
        run_trigger   <= trace_trigger;
        run_post      <= post_groups;
        triggered     <= 1'b0;
        post_count    <= '0;
        trigger_group <= '0;
        drop_count    <= '0;
      end

      if (trigger_now) begin
        triggered     <= 1'b1;
        trigger_group <= write_group;
      end

      if (recording && triggered && pack_group_done) begin
        post_count <= post_count + 1'b1;
        if (run_post != 0 && post_count + 1'b1 == run_post) begin
          recording   <= 1'b0;
          sticky_post <= 1'b1;
        end
      end

      if (recording && (tap_drop != 0 || pack_drop)) begin
        sticky_drop <= 1'b1;
        if (drop_count != '1) drop_count <= drop_count + 1'b1;
      end

      // a reset of the SDRAM side ends the recording
      if (recording && !trace_write_active) begin
        recording    <= 1'b0;
        sticky_sdram <= 1'b1;
      end

      if (stop_write) begin
        recording     <= 1'b0;
        start_pending <= 1'b0;
      end

      if (status_write) begin
        if (rb_wdata[8])  sticky_drop  <= 1'b0;
        if (rb_wdata[9])  sticky_post  <= 1'b0;
        if (rb_wdata[10]) sticky_sdram <= 1'b0;
      end
    end

  // group assembly and the crossing to the SDRAM clock

  logic        pack_valid;
  logic        pack_out_ready;
  logic [31:0] pack_data;
  logic        pack_start;
  logic [9:0]  trace_level;

  trace_pack #(.GROUPS(GROUPS)) pack (
    .clk          (clk_engine),
    .rst_n        (rst_engine_n),
    .arm          (recording),
    .abort        (!trace_write_active),
    .rec_valid    (pack_offered),
    .rec_ready    (pack_ready),
    .rec_dir      (pick_egress),
    .rec_wide     (record.wide),
    .rec_select   (record.select),
    .rec_ts       (record.ts),
    .rec_blk      (record.blk),
    .rec_injected (record.injected),
    .rec_trigger  (trigger_now),
    .rec_after    (triggered || trigger_now),
    .lost         (recording ? tap_drop : 2'b00),
    .out_valid    (pack_valid),
    .out_ready    (pack_out_ready),
    .out_data     (pack_data),
    .out_start    (pack_start),
    .busy         (pack_busy),
    .group_done   (pack_group_done),
    .dropped      (pack_drop),
    .write_group  (write_group),
    .wrapped      (wrapped)
  );

  logic        store_word_valid;
  logic        store_word_ready;
  logic [32:0] store_word;
  logic        store_word_active;

  async_fifo #(.WIDTH(33), .ADDR_BITS(9), .USE_EBR(1'b1)) trace_fifo (
    .wr_clk    (clk_engine),
    .wr_rst_n  (rst_engine_n),
    .wr_flush  (1'b0),
    .wr_valid  (pack_valid),
    .wr_ready  (pack_out_ready),
    .wr_data   ({pack_start, pack_data}),
    .wr_active (trace_write_active),
    .wr_level  (trace_level),
    .rd_clk    (clk_sdram),
    .rd_rst_n  (rst_sdram_n),
    .rd_flush  (1'b0),
    .rd_valid  (store_word_valid),
    .rd_ready  (store_word_ready),
    .rd_data   (store_word),
    .rd_active (store_word_active)
  );

  // host reads of the SDRAM

  logic        fetch_valid;
  logic        fetch_ready;
  logic        fetch_waiting;
  logic        reply_valid;
  logic [31:0] reply_data;
  logic        reply_active;
  logic        store_read_valid;
  logic        store_read_ready;
  logic [22:0] store_read_addr;
  logic        store_reply_valid;
  logic [31:0] store_reply_data;
  logic        sdram_ready;
  logic        sdram_ready_engine;
  logic        store_idle;
  logic        store_idle_engine;

  async_fifo #(.WIDTH(23), .ADDR_BITS(2)) read_request_fifo (
    .wr_clk    (clk_engine),
    .wr_rst_n  (rst_host_n),
    .wr_flush  (1'b0),
    .wr_valid  (fetch_valid),
    .wr_ready  (fetch_ready),
    .wr_data   (read_addr),
    .wr_active (),
    .wr_level  (),
    .rd_clk    (clk_sdram),
    .rd_rst_n  (rst_sdram_n),
    .rd_flush  (1'b0),
    .rd_valid  (store_read_valid),
    .rd_ready  (store_read_ready),
    .rd_data   (store_read_addr),
    .rd_active ()
  );

  async_fifo #(.WIDTH(32), .ADDR_BITS(2)) read_reply_fifo (
    .wr_clk    (clk_sdram),
    .wr_rst_n  (rst_sdram_n),
    .wr_flush  (1'b0),
    .wr_valid  (store_reply_valid),
    .wr_ready  (),
    .wr_data   (store_reply_data),
    .wr_active (),
    .wr_level  (),
    .rd_clk    (clk_engine),
    .rd_rst_n  (rst_host_n),
    .rd_flush  (1'b0),
    .rd_valid  (reply_valid),
    .rd_ready  (1'b1),
    .rd_data   (reply_data),
    .rd_active (reply_active)
  );

  sync_bit ready_sync (
    .clk   (clk_engine),
    .rst_n (rst_host_n),
    .d     (sdram_ready),
    .q     (sdram_ready_engine)
  );

  sync_bit idle_sync (
    .clk   (clk_engine),
    .rst_n (rst_host_n),
    .d     (store_idle),
    .q     (store_idle_engine)
  );

  // capture buffer

  logic        capture_read;
  logic        capture_valid;
  logic [31:0] capture_data;
  logic [31:0] capture_ctrl;

  assign capture_read = reg_read && capture_hit;

  capture capture_buffer (
    .clk          (clk_engine),
    .rst_n        (rst_host_n),
    .ctrl_write   (reg_write && offset == A_CAP_CTRL),
    .ctrl_wdata   (rb_wdata[2:0]),
    .ctrl_rdata   (capture_ctrl),
    .host_read    (capture_read),
    .host_addr    (offset[10:2]),
    .host_valid   (capture_valid),
    .host_data    (capture_data),
    .rec_valid    (capture_offered),
    .rec_ready    (capture_ready),
    .rec_dir      (pick_egress),
    .rec_ts       (record.ts),
    .rec_blk      (record.blk),
    .rec_injected (record.injected),
    .rec_match    (record_match)
  );

  // register access

  logic        flushed;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        read_data_access;

  assign flushed = !recording && !start_pending && !pack_busy && trace_level == 0 && store_idle_engine;
  assign read_data_access = reg_read && offset == A_READ_DATA;
  assign fetch_valid = read_data_access && sdram_ready_engine;

  always_ff @(posedge clk_engine or negedge rst_host_n)
    if (!rst_host_n) begin
      select        <= '0;
      trace_trigger <= '0;
      post_groups   <= '0;
      read_addr     <= '0;
      fetch_waiting <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      reg_ack <= 1'b0;

      if (reg_write) begin
        reg_ack <= !inject_in_hit && !inject_eg_hit;
        unique case (offset)
          A_CTRL:      trace_trigger <= rb_wdata[5:4];
          A_SELECT:    select        <= rb_wdata[3:0];
          A_POST:      post_groups   <= rb_wdata[16:0];
          A_READ_ADDR: read_addr     <= rb_wdata[22:0];
          default: ;
        endcase
      end

      if (reg_read && !capture_hit && !read_data_access) begin
        reg_ack <= 1'b1;
        if (inject_in_hit)
          reg_rdata <= inject_in_rdata;
        else if (inject_eg_hit)
          reg_rdata <= inject_eg_rdata;
        else
          unique case (offset)
            A_CTRL:     reg_rdata <= {26'd0, trace_trigger, 4'd0};
            A_SELECT:   reg_rdata <= {28'd0, select};
            A_POST:     reg_rdata <= {15'd0, post_groups};
            A_STATUS:   reg_rdata <= {21'd0, sticky_sdram, sticky_post, sticky_drop, 3'd0,
                                      sdram_ready_engine, flushed, wrapped, triggered, recording};
            A_WPTR:     reg_rdata <= {15'd0, write_group};
            A_TPTR:     reg_rdata <= {15'd0, trigger_group};
            A_DROPS:    reg_rdata <= drop_count;
            A_GROUPS:   reg_rdata <= 32'(GROUPS);
            A_READ_ADDR: reg_rdata <= {9'd0, read_addr};
            A_CAP_CTRL: reg_rdata <= capture_ctrl;
            default:    reg_rdata <= '0;
          endcase
      end

      // READ_DATA answers at once while the SDRAM is not initialized
      if (read_data_access && !sdram_ready_engine) begin
        reg_ack   <= 1'b1;
        reg_rdata <= '0;
      end
      if (fetch_valid && fetch_ready) fetch_waiting <= 1'b1;
      if (fetch_waiting && (reply_valid || !reply_active)) begin
        fetch_waiting <= 1'b0;
        reg_ack       <= 1'b1;
        reg_rdata     <= reply_valid ? reply_data : '0;
        read_addr     <= read_addr + 1'b1;
      end
    end

  assign rb_ack   = reg_ack || capture_valid || inject_in_done || inject_eg_done;
  assign rb_rdata = capture_valid ? capture_data : reg_rdata;

  // SDRAM side

  logic        ctrl_req_valid;
  logic        ctrl_req_ready;
  logic        ctrl_req_write;
  logic [19:0] ctrl_req_addr;
  logic [31:0] ctrl_wr_data;
  logic        ctrl_wr_take;
  logic [31:0] ctrl_rd_data;
  logic        ctrl_rd_valid;

  trace_store #(.BUFFER_WORDS(GROUPS * GROUP_WORDS)) store (
    .clk         (clk_sdram),
    .rst_n       (rst_sdram_n),
    .idle        (store_idle),
    .word_valid  (store_word_valid),
    .word_ready  (store_word_ready),
    .word_data   (store_word[31:0]),
    .word_start  (store_word[32]),
    .word_active (store_word_active),
    .read_valid  (store_read_valid),
    .read_ready  (store_read_ready),
    .read_addr   (store_read_addr),
    .reply_valid (store_reply_valid),
    .reply_data  (store_reply_data),
    .ctrl_ready  (sdram_ready),
    .req_valid   (ctrl_req_valid),
    .req_ready   (ctrl_req_ready),
    .req_write   (ctrl_req_write),
    .req_addr    (ctrl_req_addr),
    .wr_data     (ctrl_wr_data),
    .wr_take     (ctrl_wr_take),
    .rd_data     (ctrl_rd_data),
    .rd_valid    (ctrl_rd_valid)
  );

  sdram_ctrl #(
    .CAS_LATENCY  (CAS_LATENCY),
    .READ_LATENCY (READ_LATENCY),
    .INIT_CYCLES  (SDRAM_INIT_CYCLES)
  ) controller (
    .clk          (clk_sdram),
    .rst_n        (rst_sdram_n),
    .ready        (sdram_ready),
    .req_valid    (ctrl_req_valid),
    .req_ready    (ctrl_req_ready),
    .req_write    (ctrl_req_write),
    .req_addr     (ctrl_req_addr),
    .wr_data      (ctrl_wr_data),
    .wr_take      (ctrl_wr_take),
    .rd_data      (ctrl_rd_data),
    .rd_valid     (ctrl_rd_valid),
    .sdram_a      (sdram_a),
    .sdram_ba     (sdram_ba),
    .sdram_dqm    (sdram_dqm),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_cke    (sdram_cke),
    .sdram_dq_out (sdram_dq_out),
    .sdram_dq_oe  (sdram_dq_oe),
    .sdram_dq_in  (sdram_dq_in)
  );

endmodule
