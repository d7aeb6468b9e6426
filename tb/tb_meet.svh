  // Requests that meet (doc/interface.rst, Where requests meet), included into tb_top

  event meet_start;
  bit   meet_done;

  // status words that tb_regs leaves out (doc/interface.rst, Status words)
  localparam int ST_LANE_CLK         = 25;
  localparam int ST_JBUF_MISDIRECTED = 29;

  // egress records from a set time on, against the packets of the narrow mode
  class meet_egress extends tb_listener;
    realtime     from = -1.0;
    stream_check old[NUM_CLIENTS];
    int          played;

    virtual function void egress(rec_t r);
      if (from < 0 || r.t < from || r.blk == BLK_LOST || r.blk == BLK_FILL) return;
      foreach (old[c])
        if (old[c] != null) if (old[c].useq_of_blk.exists(r.blk)) begin
          played++;
          if (played <= 3)
            fail($sformatf("egress lane %0d at %0t plays block %0d of narrow packet %0d of client %0d in wide mode",
                           r.lane, r.t, old[c].pos_of_blk[r.blk], old[c].useq_of_blk[r.blk] & 64'hFFFF, c));
        end
    endfunction
  endclass

  meet_egress meet_log;
  bit         meet_probe;
  int         meet_offset;

  function automatic void setup_meet();
    if (plant_name == "expect") meet_offset = 1;
    if (scenario != "meet_mode_client0") return;
    watch = new;
    watch.cfg = fcfg;
    u_client.listener = watch;
    net.listener = watch;
    meet_log = new;
    u_cap.listener = meet_log;
    meet_probe = 1;
  endfunction

  // ------------------------------------------------------------------
  // MODE change with a client 0 packet staged
  // ------------------------------------------------------------------

  typedef struct {
    int          port;
    int          client;
    logic [15:0] seq;
    bit          wide;
  } meet_staged_t;

  typedef struct {
    int          port;
    int          client;
    logic [15:0] seq;
    jverdict_e   verdict;
    bit          counted;
    bit          acquired;
    realtime     t;
  } meet_judged_t;

  // Narrow data records handed over before the change leave within this time.
  localparam real MEET_DRAIN_NS = 2_000.0;

  // Packets staged at the change are judged long before this, and no wide
  // packet can reach the buffer before the hold-off has ended.
  localparam real MEET_JUDGE_NS = 10_000.0;

  // A sweep of +meet_aim caught the staged packet with writes landing from one
  // cycle before its staging to eleven after, so we aim near the middle. A
  // write 35 cycles early lands before the frame's last word, and the
  // decapsulator then judges the frame in wide mode.
  localparam int MEET_AIM_CYCLES = 5;
  localparam int MEET_EARLY_CYCLES = 35;

  meet_staged_t meet_staged[$];
  meet_judged_t meet_stale[$];
  int           meet_lost_track;
  realtime      meet_rx_t;
  realtime      meet_staged_at;
  real          meet_staging_ns = -1.0;
  realtime      meet_write_t;
  event         meet_rx;
  event         meet_staged_client0;

`ifndef TB_NETLIST
  logic [NUM_PORTS-1:0]       meet_stage;
  logic [NUM_PORTS-1:0][3:0]  meet_stage_client;
  logic [NUM_PORTS-1:0][15:0] meet_stage_seq;
  logic [NUM_PORTS-1:0]       meet_stage_wide;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_meet_port
    assign meet_stage[p]        = dut.core.g_port[p].decap.staged;
    assign meet_stage_client[p] = dut.core.g_port[p].decap.client_q;
    assign meet_stage_seq[p]    = dut.core.g_port[p].decap.field_seq;
    assign meet_stage_wide[p]   = dut.core.g_port[p].decap.field_wide;
  end

  // Every staged packet is judged once, in its port's order. The mode of the
  // verdict is the buffer's at the apply stage, since a change in between
  // cancels the verdict and entry 0 is judged again.
  always @(posedge dut.clk_engine) if (meet_probe) begin
    if (!dut.rst_engine_n) begin
      meet_staged.delete();
    end else begin
      if (dut.core.buffer.u_ctrl.apply) meet_judge(int'(dut.core.buffer.u_ctrl.verdict_port));
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (meet_stage[p]) meet_staged.push_back(meet_staged_t'{p, int'(meet_stage_client[p]), meet_stage_seq[p], meet_stage_wide[p]});
        if (p == client_port[0] && meet_stage[p] && meet_stage_client[p] == 0 && !meet_stage_wide[p]) begin
          meet_staged_at = $realtime;
          meet_staging_ns = $realtime - meet_rx_t;
          -> meet_staged_client0;
        end
      end
    end
    if (dut.core.rb_wr && dut.core.rb_addr == R_MODE) meet_write_t = $realtime;
  end

  // a narrow client 0 frame starting on the receive pins of its port
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_meet_rx
    always @(g_port[p].u_phy.rx_sent) if (meet_probe && p == client_port[0]) meet_rx_start(g_port[p].u_phy.rx_frame);
  end

  function automatic void meet_rx_start(bytes_t frame);
    logic [19:0] label;
    if (frame.size() < OFS_BLK) return;
    label = {frame[OFS_PW], frame[OFS_PW + 1], frame[OFS_PW + 2][7:4]};
    if (label != fcfg.pw_base || frame[OFS_CW + 1][0]) return;
    meet_rx_t = $realtime;
    -> meet_rx;
  endfunction

  function automatic void meet_judge(int port);
    int at = -1;
    meet_staged_t s;
    foreach (meet_staged[i])
      if (at < 0 && meet_staged[i].port == port) at = i;
    if (at < 0) begin
      meet_lost_track++;
      return;
    end
    s = meet_staged[at];
    meet_staged.delete(at);
    if (s.client != int'(dut.core.buffer.u_ctrl.verdict_client) || s.seq != dut.core.buffer.u_ctrl.verdict_seq) begin
      meet_lost_track++;
      return;
    end
    if (dut.core.buffer.u_ctrl.wide_q && !s.wide)
      meet_stale.push_back(meet_judged_t'{port, s.client, s.seq, dut.core.buffer.u_ctrl.applied, !dut.core.buffer.u_ctrl.applied_ok,
                             dut.core.buffer.u_ctrl.applied_acquire, $realtime});
  endfunction
`endif

  // Narrow to wide with client 0 enabled and sending. The write is timed from
  // the start of a client 0 frame at the receive pins, so that it lands after
  // the frame has been staged and before the buffer has judged it.
  // Pass: every narrow packet judged in wide mode is beyond and counted in JBUF_MISDIRECT, client 0 stays unacquired until wide packets come, and no egress record plays a narrow block (spec, Packet verdicts and Mode change).
  task automatic meet_mode_client0();
    stream_check narrow[NUM_CLIENTS];
    stream_check wide_check;
    real         lane_ns = reference_lane_ns();
    real         latency_ns;
    real         wait_ns;
    realtime     start;
    realtime     staged_expected;
    realtime     judged;
    logic [31:0] value;
    logic [31:0] misdirected_before;
    longint      sent[NUM_CLIENTS];
    int          aim = MEET_AIM_CYCLES;
    int          stale_client0;
    int          landed;

`ifdef TB_NETLIST
    fail("meet_mode_client0 follows the buffer's verdicts, which a netlist build does not probe");
    return;
`endif
    void'($value$plusargs("meet_aim=%d", aim));
    if (plant_name == "early") aim -= MEET_EARLY_CYCLES;

    // staging time from the receive pins, and host write time, each seen twice
    #200_000;
    repeat (2) @(meet_staged_client0);
    if (meet_staging_ns < 0 || meet_staging_ns > 8_000.0) begin
      fail($sformatf("client 0 frame staged %0.1f ns after it started on the receive pins, expected within 8 us",
                     meet_staging_ns));
      return;
    end
    // The bridge's own timing depends on its idle time and on the engine
    // clock's phase, so both are kept the same here as at the change.
    repeat (2) begin
      #2_000;
      @(posedge dut.clk_engine);
      #1;
      start = $realtime;
      host_write(R_MODE, 32'h0);
      latency_ns = meet_write_t - start;
    end
    if (meet_write_t < start) begin
      fail("no MODE write seen on the register bus");
      return;
    end
    note($sformatf("client 0 frame staged %0.1f ns after it started on the receive pins, MODE written %0.1f ns after the host call",
                   meet_staging_ns, latency_ns));
    host_read(status_addr(ST_JBUF_MISDIRECTED), misdirected_before);

    // narrow streams end at the change
    foreach (check[c]) begin
      narrow[c] = check[c];
      check[c].disturb($realtime - ENGINE_HOLD_NS, $realtime + run_ns);
    end

    // on the engine clock's grid, which the last staging gives
    @(meet_rx);
    staged_expected = meet_rx_t + meet_staging_ns;
    staged_expected = meet_staged_at + engine_ns() * $floor((staged_expected - meet_staged_at) / engine_ns() + 0.5);
    wait_ns = staged_expected - $realtime - latency_ns + real'(aim) * engine_ns();
    if (wait_ns < 0) begin
      fail($sformatf("a host write takes %0.1f ns, too long to land %0d cycles after a frame staged %0.1f ns after it starts",
                     latency_ns, aim, meet_staging_ns));
      return;
    end
    #(wait_ns);
    release_channels(R_MODE, 32'h1, '1, "the change to wide");
    landed = int'($floor((meet_write_t - staged_expected) / engine_ns() + 0.5));
    note($sformatf("MODE written %0d engine cycles after client 0's frame was due to be staged (aim %0d), staged at %0t",
                   landed, aim, meet_staged_at));

    // the board sends the wide client from the next group period on
    wide_check = new("client 0", 1, delay_lc, lane_ns);
    wide_check.hold_cause = release_what;
    wide_check.disturb(channel_release_t, release_end);
    u_client.live_ns = 9 * REC_PERIOD_NOM * LANE_NS;
    u_client.enter_wide();
    foreach (check[c]) begin
      u_client.sink[c] = null;
      u_cap.sink[c] = null;
    end
    u_client.sink[0] = wide_check;
    meet_log.old = narrow;
    meet_log.from = channel_release_t + MEET_DRAIN_NS;

    // the packets staged across the change
    wait_until(channel_release_t + MEET_JUDGE_NS);
    stale_client0 = 0;
    foreach (meet_stale[i]) begin
      meet_judged_t s = meet_stale[i];
      string how = s.verdict.name();
      if (s.client == 0) stale_client0++;
      if (s.acquired) how = {how, " and acquired the client"};
      else if (!s.counted) how = {how, " and not counted as misdirected"};
      note($sformatf("client %0d packet %0d of the narrow mode, staged on port %0d before the change, judged %s at %0t",
                     s.client, s.seq, s.port, how, s.t));
      if (s.verdict != JV_BEYOND || !s.counted || s.acquired)
        fail($sformatf("client %0d packet %0d of the narrow mode, staged on port %0d before the change to wide, was judged %s in wide mode, expected beyond and misdirected",
                       s.client, s.seq, s.port, how));
    end
    if (meet_lost_track != 0) fail($sformatf("%0d verdicts matched no staged packet of their port", meet_lost_track));
    if (stale_client0 == 0)
      fail($sformatf("no client 0 packet of the narrow mode was staged across the change to wide (MODE written %0d cycles after the frame was due to be staged)",
                     landed));
    host_read(status_addr(ST_JBUF_MISDIRECTED), value);
    if (value - misdirected_before != 32'(meet_stale.size()))
      fail($sformatf("JBUF_MISDIRECT rose by %0d across the change to wide, expected %0d, the narrow packets judged after it",
                     value - misdirected_before, meet_stale.size()));
    expect_state(0, ACQUIRED_BIT, 0, "once the packets staged across the change were judged");

    // Frames of the narrow clients can leave until the hold-off's end.
    wait_until(release_end_actual);
    note($sformatf("narrow clients after the change: %0d frames of the old streams left inside the hold-off",
                   watch.old_frames));
    foreach (narrow[c]) begin
      narrow[c].final_check();
      narrow[c].summary();
      check[c] = null;
      net.sink[c] = null;
    end
    check[0] = wide_check;
    wide = 1;
    net.wide = 1;
    net.sink[0] = wide_check;
    u_cap.wide = 1;
    u_cap.sink[0] = wide_check;
    sent[0] = 0;
    wait_until(release_end + RESUME_NS);
    expect_sent_since(1, sent);

    judged = wide_check.resync_until;
    wait_until(judged + 100_000.0);
    expect_data_after(0, judged);
    expect_state(0, ACQUIRED_BIT, 1, "at the end");
    note_counters(0);
    note($sformatf("%0d egress data records of narrow packets after the change", meet_log.played));
  endtask

  // ------------------------------------------------------------------
  // RST_REQ for two domains in one write
  // ------------------------------------------------------------------

  localparam int MEET_DOMAIN_COUNT = 5 + NUM_PORTS;
  localparam int MEET_HOLD_CYCLES = 17;
  localparam logic [MEET_DOMAIN_COUNT-1:0] MEET_REQUEST = (1 << RST_ENGINE) | (1 << RST_LANE);

  // clk_frame rises 3.125 ns after every shared edge (specification, Common-phase release)
  localparam real MEET_FRAME_AFTER_NS = 3.125;

  bit      meet_armed;
  int      meet_falls[MEET_DOMAIN_COUNT];
  realtime meet_fall[MEET_DOMAIN_COUNT];
  realtime meet_rise[MEET_DOMAIN_COUNT];
  real     meet_frame_after = -1.0;

`ifndef TB_NETLIST
  logic [MEET_DOMAIN_COUNT-1:0] meet_reset_n;

  assign meet_reset_n = {dut.rst_sdram_n, dut.rst_rx_n, dut.rst_eth_tx_n, dut.rst_lane_n, dut.rst_egress_n,
                         dut.rst_engine_n};

  for (genvar d = 0; d < MEET_DOMAIN_COUNT; d++) begin : g_meet_domain
    always @(negedge meet_reset_n[d]) if (meet_armed) begin
      meet_falls[d]++;
      meet_fall[d] = $realtime;
    end
    always @(posedge meet_reset_n[d]) if (meet_armed) meet_rise[d] = $realtime;
  end

  always @(posedge dut.clk_frame)
    if (meet_armed && meet_rise[RST_ENGINE] > 0 && meet_frame_after < 0) meet_frame_after = $realtime - meet_rise[RST_ENGINE];
`endif

  function automatic string domain_name(int d);
    case (d)
      RST_ENGINE: return "engine";
      RST_EGRESS: return "egress";
      RST_LANE:   return "lane";
      RST_ETH_TX: return "Ethernet transmit";
      RST_SDRAM:  return "SDRAM";
      default:    return $sformatf("receive port %0d", d - RST_ETH_RX0);
    endcase
  endfunction

  // Engine and lane reset together while narrow traffic runs. Each domain
  // must be reset alone as the specification's table says, the engine still
  // released at the common phase, and every client must play again within its
  // delay budget, which the stream checks and the hold-off checks judge.
  task automatic meet_reset_two();
    logic [31:0] played[NUM_CLIENTS];
    logic [31:0] value;
    logic [MEET_DOMAIN_COUNT-1:0] expected = MEET_REQUEST | (meet_offset != 0 ? MEET_DOMAIN_COUNT'(1 << RST_EGRESS) : '0);
    realtime t0;
    real     cycles;
    real     frame_expected;

`ifdef TB_NETLIST
    fail("meet_reset_two watches every domain reset and clk_frame, which a netlist build does not keep");
    return;
`endif
    #340_000;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      host_read(playout_addr(c, 0), played[c]);
      if (played[c] == 0) fail($sformatf("client %0d played no data slot before the reset", c));
    end

    // the reads right after the request are queued behind it
    t0 = $realtime;
    foreach (check[c]) if (check[c] != null) check[c].disturb(t0 - 12_000.0, t0 + 20_000.0);
    meet_armed = 1;
    host_write(R_RST_REQ, 32'(MEET_REQUEST));
    host_read(status_addr(ST_LANE_LIVE), value);
    note($sformatf("LANE_LIVE reads %h right after the request", value));
    if (value != 32'(meet_offset)) fail($sformatf("LANE_LIVE reads %h right after the engine and lane reset, expected %h",
                                                  value, meet_offset));
    host_read(R_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h right after the engine and lane reset", value));
    host_read(status_addr(ST_LANE_CLK), value);
    if (value != 32'(meet_offset))
      fail($sformatf("LANE_CLK reads %0d after the engine and lane reset, expected %0d in its first two windows", value,
                     meet_offset));
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      host_read(playout_addr(c, 0), value);
      if (value != 32'(meet_offset))
        fail($sformatf("client %0d PLAYOUT +0 reads %0d inside the hold-off after the engine and lane reset, %0d before it, expected %0d",
                       c, value, played[c], meet_offset));
    end
    note($sformatf("engine and lane reset requested at %0t, status read back by %0t", t0, $realtime));
    meet_armed = 0;

    // the requested domains and no other
    for (int d = 0; d < MEET_DOMAIN_COUNT; d++) begin
      if (expected[d] && meet_falls[d] != 1)
        fail($sformatf("%s reset asserted %0d times by RST_REQ %h, expected once", domain_name(d), meet_falls[d],
                       MEET_REQUEST));
      if (!expected[d] && meet_falls[d] != 0)
        fail($sformatf("%s reset asserted %0d times by RST_REQ %h, which does not request it", domain_name(d),
                       meet_falls[d], MEET_REQUEST));
      if (meet_falls[d] == 0) continue;
      cycles = (meet_rise[d] - meet_fall[d]) / engine_ns();
      note($sformatf("%s reset from %0t to %0t, %0.2f engine cycles", domain_name(d), meet_fall[d], meet_rise[d], cycles));
      if (cycles < real'(MEET_HOLD_CYCLES + meet_offset) - 0.01)
        fail($sformatf("%s reset lasted %0.2f engine cycles, expected at least %0d", domain_name(d), cycles,
                       MEET_HOLD_CYCLES + meet_offset));
    end

    // The engine release falls on a shared edge.
    frame_expected = MEET_FRAME_AFTER_NS + real'(meet_offset) * engine_ns();
    note($sformatf("engine released %0.3f ns before a clk_frame rise", meet_frame_after));
    if (meet_frame_after < frame_expected - 0.5 || meet_frame_after > frame_expected + 0.5)
      fail($sformatf("engine reset released %0.3f ns before a clk_frame rise, expected %0.3f ns, the common phase",
                     meet_frame_after, frame_expected));

    wait_until(traffic_start + run_ns);
    expect_release(engine_resets, 2, "engine");
    host_read(status_addr(ST_LANE_LIVE), value);
    if (value != 32'h3FF) fail($sformatf("LANE_LIVE reads %h at the end, expected every lane live", value));
    begin
      string sticky = "";
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        host_read(status_addr(ST_LANE + lane), value);
        sticky = {sticky, $sformatf(" %h", value[3:0])};
      end
      note($sformatf("LANE[0] to LANE[9] sticky bits at the end:%s", sticky));
    end
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      expect_data_after(c, holdoff_end);
      expect_state(c, ACQUIRED_BIT, 1, "at the end");
    end
  endtask

  initial begin
    @(meet_start);
    case (scenario)
      "meet_mode_client0": meet_mode_client0();
      "meet_reset_two": meet_reset_two();
      default: ;
    endcase
    meet_done = 1;
  end
