// Unit bench: trace recording into an SDRAM model, read back through the register bus
`timescale 1ns / 1ps

module tb_trace;
  import ple_pkg::*;
  import tb_pkg::*;

  // registers, byte addresses
  localparam logic [15:0] A_CTRL      = 16'h2000;
  localparam logic [15:0] A_SELECT    = 16'h2004;
  localparam logic [15:0] A_STATUS    = 16'h200C;
  localparam logic [15:0] A_WPTR      = 16'h2010;
  localparam logic [15:0] A_DROPS     = 16'h2018;
  localparam logic [15:0] A_GROUPS    = 16'h201C;
  localparam logic [15:0] A_READ_ADDR = 16'h2020;
  localparam logic [15:0] A_READ_DATA = 16'h2024;
  localparam logic [15:0] A_INJ_IN    = 16'h2040;
  localparam logic [15:0] A_INJ_EG    = 16'h2060;
  localparam logic [15:0] A_CAP_CTRL  = 16'h2080;
  localparam logic [15:0] A_CAP_DATA  = 16'h2800;

  localparam int GROUP_WORDS = 80;
  localparam int SELECT      = 3;
  localparam int LEAD        = 100;
  localparam int INJ_IN_COUNT = 8;
  localparam int INJ_EG_COUNT = 3;
  localparam int CAP_RECORDS  = 128;

  // clocks: engine, SDRAM and its pin clock half a period later
  logic clk, clk_sdram, clk_sdram_pin;
  initial begin
    clk = 0;
    clk_sdram = 0;
    clk_sdram_pin = 1;
  end
  always #10 clk = !clk;
  always #5 clk_sdram = !clk_sdram;
  always #5 clk_sdram_pin = !clk_sdram_pin;

  // verilator lint_off SYNCASYNCNET
  logic rst_engine_n, rst_host_n, rst_sdram_n;
  // verilator lint_on SYNCASYNCNET
  string format;
  string test_case;
  string plant;
  prng   rng;

  // DUT
  logic [15:0]                         eg_lc;
  ts_t                                 tb_now, bb_ts;
  logic                                bb_valid;
  logic [3:0]                          bb_client, bb_lane;
  blk_t                                bb_blk, bb_blk_out;
  logic [NUM_LANES-1:0]                eg_valid, eg_ready;
  logic [NUM_LANES-1:0][15:0]          eg_start;
  logic [NUM_LANES-1:0][BLK_BITS-1:0]  eg_blk, eg_blk_out;
  logic [15:0]                         rb_addr;
  logic                                rb_wr, rb_rd, rb_ack;
  logic [31:0]                         rb_wdata, rb_rdata;
  logic [11:0]                         sdram_a, pin_a;
  logic [1:0]                          sdram_ba, pin_ba;
  logic [3:0]                          sdram_dqm, pin_dqm;
  logic                                sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke;
  logic                                pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_cke;
  logic [31:0]                         sdram_dq_out, sdram_dq_in;
  logic                                sdram_dq_oe;
  logic                                trace_wide;

  trace dut (
    .clk_engine(clk), .rst_engine_n, .rst_host_n,
    .wide(trace_wide), .tb_now, .eg_lc,
    .bb_valid, .bb_client, .bb_lane, .bb_blk, .bb_ts, .bb_blk_out,
    .eg_valid, .eg_ready, .eg_start, .eg_blk, .eg_blk_out,
    .rb_addr, .rb_wr, .rb_rd, .rb_wdata, .rb_rdata, .rb_ack,
    .clk_sdram, .rst_sdram_n,
    .sdram_a, .sdram_ba, .sdram_dqm, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_cke,
    .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

  // pins as ple_top builds them: I/O registers, 4 ns from the clock to the
  // SDRAM (output delay and board), the SDRAM clock on the inverted clock
  // verilator lint_off SYNCASYNCNET
  wire  [31:0] pad;
  // verilator lint_on SYNCASYNCNET
  logic [31:0] pad_dly, mem_dq_out;
  logic        mem_dq_oe, mem_clk;
  logic [22:0] pin_command, pin_command_dly;

  fpga_oddr #(.WIDTH(23)) command_reg (
    .clk(clk_sdram),
    .d_rise({sdram_a, sdram_ba, sdram_dqm, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke}),
    .d_fall({sdram_a, sdram_ba, sdram_dqm, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke}),
    .q(pin_command)
  );

  fpga_bidir #(.WIDTH(32), .REGISTERED(1'b1)) dq_pins (
    .clk(clk_sdram), .d_out(sdram_dq_out), .oe(sdram_dq_oe), .d_in(sdram_dq_in), .pad(pad)
  );

  assign pad = mem_dq_oe ? mem_dq_out : 32'bz;

  always @(pin_command) pin_command_dly <= #4 pin_command;
  always @(pad) pad_dly <= #4 pad;
  always @(clk_sdram_pin) mem_clk <= #4 clk_sdram_pin;

  assign {pin_a, pin_ba, pin_dqm, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_cke} = pin_command_dly;

  sdram_unit_model sdram (
    .clk(mem_clk), .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n), .we_n(pin_we_n),
    .ba(pin_ba), .a(pin_a), .dqm(pin_dqm), .dq_in(pad_dly), .dq_out(mem_dq_out), .dq_oe(mem_dq_oe)
  );

  always @(mem_dq_oe, sdram_dq_oe)
    if (mem_dq_oe && sdram_dq_oe) fail("SDRAM and controller drive DQ together");

  // The DQ enable must be high for the whole cycle before the first word of a
  // write burst reaches the pads. The I/O registers put a WRITE and its first
  // word on the pins one cycle after the controller. The controller's outputs
  // change on rising edges only, so we take them in the middle of the cycle.
  bit  oe_last_cycle;
  bit  write_last_cycle;
  int  write_bursts_checked;

  always @(negedge clk_sdram) begin
    if (write_last_cycle) begin
      if (!oe_last_cycle || !sdram_dq_oe)
        fail($sformatf("DQ enable %0d in the cycle before the first write word and %0d with it, expected 1 in both",
                       oe_last_cycle, sdram_dq_oe));
      write_bursts_checked++;
    end
    write_last_cycle = !sdram_cs_n && {sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b100;
    oe_last_cycle    = sdram_dq_oe;
  end

  // timebase in lane clocks, and the egress count from the engine release
  longint cycle;
  longint lc_now;
  localparam longint TB_OFFSET = 64'h0000_0000_7FFF_F000;

  // taps: what the trace must record, in order, per direction
  typedef struct packed {
    logic [31:0] ts;
    blk_t        blk;
  } tap_t;

  tap_t  ingress_taps[$];
  tap_t  egress_taps[$];
  bit    tapping;

  // injection entries and what the bench expects to see of them
  blk_t  inj_in[256];
  blk_t  inj_eg[256];
  int    inj_in_length, inj_eg_length;
  bit    inj_in_repeat;
  bit    inj_in_armed, inj_eg_armed;
  int    inj_in_seen, inj_eg_seen;

  // restarts of an injection, and those written in a cycle in which a block
  // of the selected client passes
  int    restarts[2], restarts_on_pass[2];

  // a register write placed by the bench's clock process on the cycle of a
  // passing block (direction 0 ingress, 1 egress)
  bit          aim_pending, aim_issued, aim_clear;
  int          aim_direction;
  logic [15:0] aim_addr;
  logic [31:0] aim_data;

  // capture armings, and the taps of each direction when the last one was written
  int    arm_from[2];
  int    armings, armings_in_record;

  // block bus: ten narrow clients, a record every 50 lane clocks each
  longint next_start[NUM_CLIENTS];
  int     queue_client[$];
  longint queue_start[$];

  // egress: one record per lane every 50 lane clocks, handed over LEAD before
  longint eg_next[NUM_LANES];

  always @(posedge clk) begin
    logic [31:0] now_tb;
    now_tb = tb_now;

    if (rst_engine_n) begin
      // bus beat this cycle: the injected block replaces only the selected client's
      if (aim_clear) begin
        rb_wr <= 0;
        aim_clear = 0;
      end

      if (bb_valid) begin
        if (int'(bb_client) == SELECT && inj_in_armed && bb_blk_out != bb_blk) begin
          if ((!inj_in_repeat && inj_in_seen >= inj_in_length)
              || bb_blk_out != inj_in[inj_in_repeat ? inj_in_seen % inj_in_length : inj_in_seen])
            fail($sformatf("ingress injection: block %h in place of %h, entry %0d (%h) expected", bb_blk_out, bb_blk,
                           inj_in_seen % inj_in_length, inj_in[inj_in_seen % inj_in_length]));
          inj_in_seen++;
        end else if (bb_blk_out != bb_blk) begin
          fail($sformatf("block bus: client %0d block changed from %h to %h", bb_client, bb_blk, bb_blk_out));
        end
        if (int'(bb_client) == SELECT && tapping) ingress_taps.push_back({bb_ts, bb_blk_out});
      end

      for (int lane = 0; lane < NUM_LANES; lane++)
        if (eg_valid[lane] && eg_ready[lane]) begin
          if (lane == SELECT && inj_eg_armed && eg_blk_out[lane] != eg_blk[lane]) begin
            if (eg_blk_out[lane] != inj_eg[inj_eg_seen % inj_eg_length])
              fail($sformatf("egress injection: block %h, entry %0d is %h", eg_blk_out[lane],
                             inj_eg_seen % inj_eg_length, inj_eg[inj_eg_seen % inj_eg_length]));
            inj_eg_seen++;
          end else if (eg_blk_out[lane] != eg_blk[lane]) begin
            fail($sformatf("egress lane %0d: block changed from %h to %h", lane, eg_blk[lane], eg_blk_out[lane]));
          end
          if (lane == SELECT && tapping)
            egress_taps.push_back({now_tb + 32'(16'(eg_start[lane] - eg_lc)), eg_blk_out[lane]});
        end

      // A control write restarts an injection at entry 0. The block passing in
      // the cycle of the write is still judged against the old position.
      if (restart_seen[0]) inj_in_seen = 0;
      if (restart_seen[1]) inj_eg_seen = 0;
      restart_seen = '{0, 0};

      // capture armed: the taps so far, this cycle's blocks included
      if (arm_seen) begin
        arm_from[0] = ingress_taps.size();
        arm_from[1] = egress_taps.size();
        arm_seen = 0;
      end

      // next block bus beat
      for (int c = 0; c < NUM_CLIENTS; c++)
        if (next_start[c] <= lc_now - 40) begin
          queue_client.push_back(c);
          queue_start.push_back(next_start[c]);
          next_start[c] += 50 + (rng.chance(20_000) ? (rng.range(0, 1) != 0 ? 1 : -1) : 0);
        end
      if (queue_client.size() > 0) begin
        if (aim_pending && aim_direction == 0 && queue_client[0] == SELECT) begin
          rb_addr <= aim_addr;
          rb_wdata <= aim_data;
          rb_wr <= 1;
          aim_pending = 0;
          aim_issued = 1;
          aim_clear = 1;
        end
        bb_valid <= 1;
        bb_client <= 4'(queue_client[0]);
        bb_lane <= 4'(queue_client.pop_front());
        bb_ts <= 32'(TB_OFFSET + queue_start.pop_front());
        bb_blk <= random_block(rng, 30_000, 10_000);
      end else begin
        bb_valid <= 0;
        bb_blk <= 68'(rng.next());
      end

      // egress hand-overs
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        bit valid_next, ready_next;
        valid_next = eg_valid[lane] && !eg_ready[lane];
        if ((!eg_valid[lane] || eg_ready[lane]) && eg_next[lane] - 64'(LEAD) <= lc_now) begin
          valid_next = 1;
          eg_start[lane] <= 16'(eg_next[lane]);
          eg_blk[lane] <= rng.chance(50_000) ? BLK_LOST : random_block(rng, 0, 0);
          eg_next[lane] += 50;
        end
        ready_next = !rng.chance(30_000);
        eg_valid[lane] <= valid_next;
        eg_ready[lane] <= ready_next;
        if (lane == SELECT && aim_pending && aim_direction == 1 && valid_next && ready_next) begin
          rb_addr <= aim_addr;
          rb_wdata <= aim_data;
          rb_wr <= 1;
          aim_pending = 0;
          aim_issued = 1;
          aim_clear = 1;
        end
      end
      if (test_case == "select_change") select_change_watch();
      cycle++;
    end else begin
      cycle = 0;
      bb_valid <= 0;
      eg_valid <= '0;
    end
    lc_now = (16 * cycle) / 5;
    eg_lc <= 16'(lc_now);
    tb_now <= 32'(TB_OFFSET + lc_now);
  end

  // Register writes are taken in the middle of their cycle, where the bus and
  // the block beats are settled.
  bit restart_seen[2];
  bit arm_seen;

  always @(negedge clk)
    if (rb_wr) begin
      if (rb_addr == A_INJ_IN && rb_wdata[1:0] != 0) begin
        restarts[0]++;
        if (bb_valid && int'(bb_client) == SELECT) restarts_on_pass[0]++;
        restart_seen[0] = 1;
      end
      if (rb_addr == A_INJ_EG && rb_wdata[1:0] != 0) begin
        restarts[1]++;
        if (eg_valid[SELECT] && eg_ready[SELECT]) restarts_on_pass[1]++;
        restart_seen[1] = 1;
      end
      if (rb_addr == A_CAP_CTRL && rb_wdata[0]) begin
        armings++;
        if (dut.capture_buffer.writing) armings_in_record++;
        arm_seen = 1;
      end
    end

  // register bus master, one access at a time
  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge clk);
    rb_addr <= addr;
    rb_wdata <= wdata;
    rb_wr <= write;
    rb_rd <= !write;
    @(posedge clk);
    rb_wr <= 0;
    rb_rd <= 0;
    waited = 0;
    while (!rb_ack && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!rb_ack) fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", addr));
    rdata = rb_rdata;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] value);
    logic [31:0] unused;
    reg_access(1, addr, value, unused);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] value);
    reg_access(0, addr, 0, value);
  endtask

  // a write placed on a cycle in which a block of the selected client passes
  task automatic aimed_write(int direction, logic [15:0] addr, logic [31:0] value);
    int waited;
    @(posedge clk);
    aim_direction = direction;
    aim_addr = addr;
    aim_data = value;
    aim_issued = 0;
    aim_pending = 1;
    waited = 0;
    while (!aim_issued && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!aim_issued) begin
      aim_pending = 0;
      fail($sformatf("no block of client %0d passed within 2000 cycles", SELECT));
      return;
    end
    @(posedge clk);
    waited = 0;
    while (!rb_ack && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!rb_ack) fail($sformatf("no acknowledge for write of %h", addr));
  endtask

  task automatic load_injection(logic [15:0] base, blk_t entries[$]);
    reg_write(base + 16'h08, 0);
    foreach (entries[i]) begin
      reg_write(base + 16'h0C, entries[i][31:0]);
      reg_write(base + 16'h10, entries[i][63:32]);
      reg_write(base + 16'h14, 32'(entries[i][67:64]));
    end
    reg_write(base + 16'h04, entries.size());
  endtask

  // read back and check: every group in order, each direction a contiguous run
  // of its taps from the start of the recording
  int checked_groups[2];
  int checked_blocks[2];
  int injected_groups[2];

  task automatic check_groups(int groups);
    logic [31:0] word[GROUP_WORDS];
    logic [383:0] side;
    int dir, count, position[2], next_number;
    tap_t want;
    longint previous_ts[2];
    int delta;

    position = '{-1, -1};
    next_number = 0;
    reg_write(A_READ_ADDR, 0);
    for (int g = 0; g < groups; g++) begin
      for (int w = 0; w < GROUP_WORDS; w++) reg_read(A_READ_DATA, word[w]);
      for (int w = 0; w < 12; w++) side[32*w +: 32] = word[68 + w];
      dir = int'(word[0][23]);
      count = int'(word[0][5:0]);
      if (word[0][31:24] != 8'hA5 || word[0][22] || word[0][19:16] != 4'(SELECT) || count == 0 || count > 32) begin
        fail($sformatf("group %0d header %h", g, word[0]));
        continue;
      end
      if (word[1] != 32'(next_number)) fail($sformatf("group %0d numbered %0d", g, word[1]));
      next_number++;
      if (word[3][15:0] != 0) fail($sformatf("group %0d reports %0d dropped blocks", g, word[3][15:0]));
      if (word[0][21]) injected_groups[dir]++;

      for (int i = 0; i < count; i++) begin
        blk_t got;
        got = {side[12*i +: 4], word[5 + 2*i], word[4 + 2*i]};

        // the first block of a direction places the recording in the taps
        if (position[dir] < 0) begin
          position[dir] = 0;
          if (dir == 0) begin
            while (position[dir] < ingress_taps.size() && ingress_taps[position[dir]].blk != got) position[dir]++;
          end else begin
            while (position[dir] < egress_taps.size() && egress_taps[position[dir]].blk != got) position[dir]++;
          end
          if (position[dir] > 2) fail($sformatf("direction %0d: recording starts %0d blocks late", dir, position[dir]));
          previous_ts[dir] = -1;
        end
        if (dir == 0 ? position[dir] >= ingress_taps.size() : position[dir] >= egress_taps.size()) begin
          fail($sformatf("direction %0d: group %0d holds more blocks than were tapped", dir, g));
          break;
        end
        want = dir == 0 ? ingress_taps[position[dir]] : egress_taps[position[dir]];
        position[dir]++;
        if (got != want.blk) begin
          fail($sformatf("direction %0d group %0d block %0d: %h, expected %h", dir, g, i, got, want.blk));
          break;
        end
        if (i == 0 && word[2] != want.ts)
          fail($sformatf("direction %0d group %0d: timestamp %h, expected %h", dir, g, word[2], want.ts));
        delta = previous_ts[dir] < 0 ? 0 : int'(longint'(want.ts) - previous_ts[dir]);
        if (delta > 255) delta = 255;
        if (int'(side[12*i + 4 +: 8]) != delta)
          fail($sformatf("direction %0d group %0d block %0d: side field %0d lane clocks, expected %0d", dir, g, i,
                         side[12*i + 4 +: 8], delta));
        previous_ts[dir] = longint'(want.ts);
        checked_blocks[dir]++;
      end
      checked_groups[dir]++;
    end
  endtask

  // The capture holds CAP_RECORDS whole records, each direction a run of its
  // taps that starts with the first block taken after the arming (arm_from
  // counts the taps up to and including the cycle of the arming write).
  task automatic check_capture(string what);
    logic [31:0] word[4];
    logic [31:0] value;
    int position[2], dir, first;
    blk_t got;
    tap_t want;

    reg_read(A_CAP_CTRL, value);
    if (!value[4] || value[23:16] != 8'(CAP_RECORDS)) begin
      fail($sformatf("%s: CAP_CTRL reads %h, expected done with %0d records", what, value, CAP_RECORDS));
      return;
    end
    position = '{-1, -1};
    for (int r = 0; r < CAP_RECORDS; r++) begin
      for (int w = 0; w < 4; w++) reg_read(A_CAP_DATA + 16'(16 * r + 4 * w), word[w]);
      dir = int'(word[3][31]);
      got = {word[3][3:0], word[2], word[1]};
      if (word[3][30]) fail($sformatf("%s: capture record %0d marked injected", what, r));
      if (position[dir] < 0) begin
        first = arm_from[dir] - 2 < 0 ? 0 : arm_from[dir] - 2;
        position[dir] = -1;
        for (int i = first; i <= arm_from[dir]; i++)
          if (dir == 0 ? i < ingress_taps.size() && ingress_taps[i] == {word[0], got}
                       : i < egress_taps.size() && egress_taps[i] == {word[0], got}) begin
            position[dir] = i;
            break;
          end
        if (position[dir] < 0) begin
          fail($sformatf("%s: capture record %0d (direction %0d, timestamp %h, block %h) is not a record taken after the arming",
                         what, r, dir, word[0], got));
          return;
        end
      end
      if (dir == 0 ? position[dir] >= ingress_taps.size() : position[dir] >= egress_taps.size()) begin
        fail($sformatf("%s: capture record %0d holds more records than were tapped", what, r));
        return;
      end
      want = dir == 0 ? ingress_taps[position[dir]] : egress_taps[position[dir]];
      if (got != want.blk || word[0] != want.ts) begin
        fail($sformatf("%s: capture record %0d (direction %0d): timestamp %h block %h, expected %h and %h", what, r,
                       dir, word[0], got, want.ts, want.blk));
        return;
      end
      position[dir]++;
    end
  endtask

  // the specification's record: 70 words, direction in bit 31 and client in
  // 27:24 of word 0, the timestamp in word 1 and the 32 blocks packed from word 2
  task automatic check_spec_records();
    logic [31:0] word[70];
    logic [BLOCKS_PER_PKT*BLK_BITS-1:0] payload;
    tap_t want;
    reg_write(A_READ_ADDR, 0);
    for (int w = 0; w < 70; w++) reg_read(A_READ_DATA, word[w]);
    if (word[0][30:28] != 0 || word[0][27:24] != 4'(SELECT) || word[0][23:20] != 0) begin
      fail($sformatf("record 0 word 0 is %h, not a record header of client %0d", word[0], SELECT));
      return;
    end
    for (int w = 0; w < 68; w++) payload[32*w +: 32] = word[2 + w];
    want = word[0][31] ? egress_taps[0] : ingress_taps[0];
    if (word[1] != want.ts) fail($sformatf("record 0 timestamp %h, expected %h", word[1], want.ts));
    if (payload[BLK_BITS-1:0] != want.blk) fail($sformatf("record 0 block 0 %h, expected %h", payload[BLK_BITS-1:0], want.blk));
  endtask

  task automatic finish_case();
    $display("SUMMARY trace case %s armings=%0d (%0d in a record) restarts=%0d+%0d (%0d+%0d on a passing block) injected %0d+%0d",
             test_case, armings, armings_in_record, restarts[0], restarts[1], restarts_on_pass[0],
             restarts_on_pass[1], inj_in_seen, inj_eg_seen);
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  endtask

  // The capture armed again after 4 to 64 records, each capture read back once
  // it is done.
  task automatic capture_rearm();
    logic [31:0] value;
    int target;
    realtime give_up;

    reg_write(A_SELECT, SELECT);
    @(posedge clk);
    tapping = 1;
    for (int k = 0; k < 24; k++) begin
      reg_write(A_CAP_CTRL, 32'h1);
      target = rng.range(4, 64);
      give_up = $realtime + 100_000.0;
      value = 0;
      while (value[23:16] < 8'(target) && $realtime < give_up) reg_read(A_CAP_CTRL, value);
      if (value[23:16] < 8'(target)) fail($sformatf("arming %0d: %0d records stored after 100 us", k, value[23:16]));
      repeat (rng.range(0, 7)) @(posedge clk);
      reg_write(A_CAP_CTRL, 32'h1);

      give_up = $realtime + 100_000.0;
      value = 0;
      while (!value[4] && $realtime < give_up) begin
        #1_000;
        reg_read(A_CAP_CTRL, value);
      end
      check_capture($sformatf("arming %0d after %0d records", k, target));
      if (fail_count != 0) break;
    end
    if (armings_in_record == 0) fail("no arming was written while a record was being stored");
  endtask

  // An injection in repeat mode restarted 30 times in each direction, every
  // other write on a cycle in which a block of the selected client passes.
  task automatic inject_restart();
    logic [31:0] value;
    blk_t entries[$];
    logic [15:0] base;

    reg_write(A_SELECT, SELECT);
    inj_in_length = 13;
    inj_eg_length = 7;
    for (int i = 0; i < inj_in_length; i++) inj_in[i] = random_block(rng, 0, 0);
    for (int i = 0; i < inj_eg_length; i++) inj_eg[i] = random_block(rng, 0, 0);
    inj_in_repeat = 1;
    for (int direction = 0; direction < 2; direction++) begin
      base = direction == 0 ? A_INJ_IN : A_INJ_EG;
      entries.delete();
      if (direction == 0) for (int i = 0; i < inj_in_length; i++) entries.push_back(inj_in[i]);
      else                for (int i = 0; i < inj_eg_length; i++) entries.push_back(inj_eg[i]);
      load_injection(base, entries);
      if (direction == 0) inj_in_armed = 1;
      else                inj_eg_armed = 1;
      reg_write(base, 32'h2);
      for (int k = 0; k < 30; k++) begin
        #(rng.range(1_000, 4_000));
        if (k % 2 == 0) aimed_write(direction, base, 32'h2);
        else            reg_write(base, 32'h2);
      end
      #5_000;
      reg_read(base, value);
      if (value[8]) fail($sformatf("INJ_%s_CTRL reads %h, late flag set", direction == 0 ? "IN" : "EG", value));
      if ((direction == 0 ? inj_in_seen : inj_eg_seen) == 0)
        fail($sformatf("direction %0d: nothing injected after the last restart", direction));
      reg_write(base, 32'h0);
      #1_000;
      if (direction == 0) inj_in_armed = 0;
      else                inj_eg_armed = 0;
      if (restarts_on_pass[direction] == 0)
        fail($sformatf("direction %0d: no restart was written while a block passed", direction));
    end
  endtask

  // TRACE_SELECT and the mode changed during a recording. The bench notes the
  // direction, client or lane and cycle of every block that passes, and the
  // select and mode from each change on. A group's blocks must then all belong
  // to the select in its word 0 and have passed in the mode of its word 0, so
  // a group open at a change must close before the first block of the new
  // setting. A block within two cycles of a mode change may take either mode.
  localparam int SEL_CHANGES      = 40;
  localparam int SEL_STRADDLE_MIN = 10;

  typedef struct {
    bit     egress;
    int     who;
    longint cycle;
  } pass_t;

  pass_t  sel_pass[blk_t];
  longint sel_change_cycle[$];
  int     sel_change_select[$];
  bit     sel_change_wide[$];
  int     sel_select;
  bit     sel_flip;
  int     sel_straddled[2], sel_blocks[2], sel_unknown[2], sel_groups[2], sel_short[2];

  function automatic void sel_note(bit egress, int who, blk_t b);
    pass_t p;
    if (b == BLK_LOST) return;
    p.egress = egress;
    p.who = sel_pass.exists(b) ? -1 : who;
    p.cycle = cycle;
    sel_pass[b] = p;
  endfunction

  function automatic void sel_log(int select, bit wide_mode);
    sel_change_cycle.push_back(cycle + 1);
    sel_change_select.push_back(select);
    sel_change_wide.push_back(wide_mode);
  endfunction

  // blocks of the cycle that has just ended, and the changes made in it
  task automatic select_change_watch();
    if (tapping) begin
      if (bb_valid) sel_note(0, int'(bb_client), bb_blk_out);
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (eg_valid[lane] && eg_ready[lane]) sel_note(1, lane, eg_blk_out[lane]);
    end
    if (rb_wr && rb_addr == A_SELECT) begin
      sel_select = int'(rb_wdata[3:0]);
      sel_log(sel_select, trace_wide);
    end
    if (sel_flip) begin
      trace_wide <= !trace_wide;
      sel_log(sel_select, !trace_wide);
      sel_flip = 0;
    end
  endtask

  function automatic bit wide_at(longint at);
    bit w = 0;
    foreach (sel_change_cycle[i])
      if (sel_change_cycle[i] <= at) w = sel_change_wide[i];
    return w;
  endfunction

  function automatic bit changed_between(longint after, longint upto);
    foreach (sel_change_cycle[i])
      if (sel_change_cycle[i] > after && sel_change_cycle[i] <= upto) return 1;
    return 0;
  endfunction

  task automatic check_select_groups(int groups);
    logic [31:0] word[GROUP_WORDS];
    logic [383:0] side;
    int     dir, count, select;
    bit     group_wide, mode_ok;
    blk_t   got;
    pass_t  p;
    longint previous[2];
    int     seen[blk_t];

    previous = '{-1, -1};
    reg_write(A_READ_ADDR, 0);
    for (int g = 0; g < groups; g++) begin
      for (int w = 0; w < GROUP_WORDS; w++) reg_read(A_READ_DATA, word[w]);
      for (int w = 0; w < 12; w++) side[32*w +: 32] = word[68 + w];
      dir = int'(word[0][23]);
      group_wide = word[0][22];
      select = int'(word[0][19:16]);
      count = int'(word[0][5:0]);
      if (word[0][31:24] != 8'hA5 || count == 0 || count > 32) begin
        fail($sformatf("group %0d header %h", g, word[0]));
        continue;
      end
      if (word[1] != 32'(g)) fail($sformatf("group %0d numbered %0d", g, word[1]));
      sel_groups[dir]++;
      if (count < 32) sel_short[dir]++;

      for (int i = 0; i < count; i++) begin
        got = {side[12*i +: 4], word[5 + 2*i], word[4 + 2*i]};
        if (got == BLK_LOST) continue;
        if (!sel_pass.exists(got) || sel_pass[got].who < 0) begin
          sel_unknown[dir]++;
          continue;
        end
        p = sel_pass[got];
        sel_blocks[dir]++;
        if (seen.exists(got)) fail($sformatf("group %0d block %0d (%h) recorded twice", g, i, got));
        seen[got] = 1;
        if (int'(p.egress) != dir)
          fail($sformatf("group %0d (direction %0d) block %0d passed in direction %0d", g, dir, i, p.egress));
        if (p.who != select)
          fail($sformatf("group %0d block %0d is of %s %0d, word 0 %h gives %s %0d", g, i, group_wide ? "lane" : "client",
                         p.who, word[0], group_wide ? "lane" : "client", select));
        mode_ok = 0;
        for (longint d = -2; d <= 2; d++) if (wide_at(p.cycle + d) == group_wide) mode_ok = 1;
        if (!mode_ok)
          fail($sformatf("group %0d block %0d passed in cycle %0d in %s mode, word 0 %h gives %s mode", g, i, p.cycle,
                         wide_at(p.cycle) ? "wide" : "narrow", word[0], group_wide ? "wide" : "narrow"));
        if (previous[dir] >= 0) begin
          if (p.cycle <= previous[dir])
            fail($sformatf("group %0d block %0d passed in cycle %0d, before the block ahead of it (cycle %0d)", g, i,
                           p.cycle, previous[dir]));
          if (changed_between(previous[dir], p.cycle)) sel_straddled[dir]++;
        end
        previous[dir] = p.cycle;
      end
    end
  endtask

  task automatic select_change();
    logic [31:0] value;
    int          groups;
    realtime     give_up;

    sel_select = SELECT;
    reg_write(A_SELECT, SELECT);
    @(posedge clk);
    tapping = 1;
    reg_write(A_CTRL, 32'h1);
    #20_000;
    for (int k = 0; k < SEL_CHANGES; k++) begin
      #(rng.range(2_000, 12_000));
      if (plant == "still") continue;
      if (k % 4 == 3) begin
        sel_flip = 1;
        wait (!sel_flip);
      end else begin
        reg_write(A_SELECT, 32'((sel_select + rng.range(1, NUM_CLIENTS - 1)) % NUM_CLIENTS));
      end
    end
    #20_000;
    reg_write(A_CTRL, 32'h2);
    #2_000;
    tapping = 0;

    give_up = $realtime + 200_000.0;
    value = 0;
    while (!value[3] && $realtime < give_up) begin
      #1_000;
      reg_read(A_STATUS, value);
    end
    if (!value[3] || value[0]) fail($sformatf("trace not flushed after the stop, status %h", value));
    reg_read(A_WPTR, value);
    groups = int'(value);
    check_select_groups(groups);
    reg_read(A_DROPS, value);
    $display("SUMMARY select changes=%0d groups=%0d+%0d (short %0d+%0d) blocks=%0d+%0d (not identified %0d+%0d) consecutive blocks across a change=%0d+%0d drops=%0d",
             sel_change_cycle.size() - 1, sel_groups[0], sel_groups[1], sel_short[0], sel_short[1], sel_blocks[0],
             sel_blocks[1], sel_unknown[0], sel_unknown[1], sel_straddled[0], sel_straddled[1], value);
    if (sel_straddled[0] < SEL_STRADDLE_MIN || sel_straddled[1] < SEL_STRADDLE_MIN)
      fail($sformatf("only %0d and %0d recorded blocks follow a change of select or mode, at least %0d expected",
                     sel_straddled[0], sel_straddled[1], SEL_STRADDLE_MIN));
  endtask

`include "tb/unit/tb_trace_settings.svh"

  initial begin
    logic [31:0] value;
    int groups;
    realtime give_up;
    blk_t entries[$];

    if (!$value$plusargs("format=%s", format)) format = "group";
    if (!$value$plusargs("case=%s", test_case)) test_case = "trace";
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    inj_in_length = INJ_IN_COUNT;
    inj_eg_length = INJ_EG_COUNT;
    rng = new(64'd4242);
    rst_engine_n = 0;
    rst_host_n = 0;
    rst_sdram_n = 0;
    rb_wr = 0;
    rb_rd = 0;
    rb_addr = 0;
    rb_wdata = 0;
    bb_valid = 0;
    bb_client = 0;
    bb_lane = 0;
    bb_ts = 0;
    bb_blk = 0;
    eg_valid = '0;
    eg_ready = '0;
    eg_start = '0;
    eg_blk = '0;
    tapping = 0;
    trace_wide = 0;
    sel_flip = 0;
    inj_in_armed = 0;
    inj_eg_armed = 0;
    for (int c = 0; c < NUM_CLIENTS; c++) next_start[c] = 200 + 5 * c;
    for (int lane = 0; lane < NUM_LANES; lane++) eg_next[lane] = 300 + 3 * lane;
    #300;
    rst_host_n = 1;
    rst_sdram_n = 1;
    @(posedge clk);
    rst_engine_n <= 1;

    // wait for the SDRAM initialization
    give_up = $realtime + 400_000.0;
    value = 0;
    while (!value[4] && $realtime < give_up) begin
      #2_000;
      reg_read(A_STATUS, value);
    end
    if (!value[4]) fail("SDRAM not initialized after 400 us");
    reg_read(A_GROUPS, value);
    // both directions of one narrow client, 32 blocks a group at 3.2 M blocks/s
    if (real'(value) * 32.0 / 6.4e6 < 0.5)
      fail($sformatf("%0d groups hold %0.3f s of trace, less than half a second", value, real'(value) * 32.0 / 6.4e6));

    if (test_case == "capture_rearm") begin
      capture_rearm();
      finish_case();
    end
    if (test_case == "inject_restart") begin
      inject_restart();
      finish_case();
    end
    if (test_case == "select_change") begin
      select_change();
      finish_case();
    end
    settings_case(test_case);

    // record both directions of client 3, with injection on both sides part way
    reg_write(A_SELECT, SELECT);
    @(posedge clk);
    tapping = 1;
    reg_write(A_CTRL, 32'h1);
    // The capture is armed with the recording, and reads of the SDRAM meet its
    // write bursts, so a write follows a read burst on the bus.
    if (test_case == "with_capture") begin
      reg_write(A_CAP_CTRL, 32'h1);
      give_up = $realtime + 100_000.0;
      while ($realtime < give_up) begin
        reg_read(A_READ_DATA, value);
        #(rng.range(20, 400));
      end
    end else begin
      #100_000;
    end

    for (int i = 0; i < INJ_IN_COUNT; i++) inj_in[i] = random_block(rng, 0, 0);
    for (int i = 0; i < INJ_EG_COUNT; i++) inj_eg[i] = random_block(rng, 0, 0);
    entries.delete();
    for (int i = 0; i < INJ_IN_COUNT; i++) entries.push_back(inj_in[i]);
    load_injection(A_INJ_IN, entries);
    entries.delete();
    for (int i = 0; i < INJ_EG_COUNT; i++) entries.push_back(inj_eg[i]);
    load_injection(A_INJ_EG, entries);
    inj_in_armed = 1;
    inj_eg_armed = 1;
    reg_write(A_INJ_IN, 1);
    reg_write(A_INJ_EG, 2);
    #20_000;
    reg_write(A_INJ_EG, 0);
    #10_000;
    inj_eg_armed = 0;
    #100_000;
    reg_write(A_CTRL, 32'h2);
    #2_000;
    tapping = 0;

    if (inj_in_seen != INJ_IN_COUNT) fail($sformatf("ingress injection replaced %0d blocks, expected %0d",
                                                    inj_in_seen, INJ_IN_COUNT));
    if (inj_eg_seen < 2 * INJ_EG_COUNT) fail($sformatf("egress injection replaced only %0d blocks", inj_eg_seen));

    // every group reaches the SDRAM, then read everything back
    give_up = $realtime + 200_000.0;
    value = 0;
    while (!value[3] && $realtime < give_up) begin
      #1_000;
      reg_read(A_STATUS, value);
    end
    if (!value[3] || value[0]) fail($sformatf("trace not flushed after the stop, status %h", value));
    reg_read(A_DROPS, value);
    if (value != 0) fail($sformatf("%0d blocks dropped", value));
    reg_read(A_WPTR, value);
    groups = int'(value);

    if (format == "spec") check_spec_records();
    else check_groups(groups);
    if (test_case == "with_capture") check_capture("capture during the recording");
    if (write_bursts_checked == 0) fail("no write burst reached the DQ pads");

    if (checked_blocks[0] + 32 < ingress_taps.size() || checked_blocks[1] + 32 < egress_taps.size())
      if (format != "spec")
        fail($sformatf("recorded %0d and %0d blocks of %0d and %0d tapped", checked_blocks[0], checked_blocks[1],
                       ingress_taps.size(), egress_taps.size()));
    if (format != "spec" && (injected_groups[0] == 0 || injected_groups[1] == 0))
      fail("no group is marked as injected");
    if (sdram.errors == 0 && sdram.reads == 0) fail("SDRAM never read");

    $display("SUMMARY trace groups=%0d ingress %0d/%0d egress %0d/%0d injected %0d+%0d sdram reads=%0d writes=%0d refreshes=%0d",
             groups, checked_blocks[0], ingress_taps.size(), checked_blocks[1], egress_taps.size(), inj_in_seen,
             inj_eg_seen, sdram.reads, sdram.writes, sdram.refreshes);
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("RESULT FAIL time-out in the bench");
    $finish;
  end

endmodule
