  // First cycle after each domain reset, included into tb_top

  event first_start;
  bit   first_done;

  localparam int FIRST_HOLD_CYCLES = 17;

  // pin records of the client board and the egress capture
  class first_log extends tb_listener;
    longint  drawn_clock[NUM_LANES];
    blk_t    drawn_blk[NUM_LANES];

    // egress hand-overs waiting for the pins, with their start in lane clocks
    int      due_lane[$];
    blk_t    due_blk[$];
    longint  due_start[$];
    bit      due_after[$];
    realtime origin;
    real     offset;
    bit      offset_set;
    real     shift_expected;
    int      matched_before;
    int      matched_after;
    int      missing_after;

    virtual function void record(int lane, longint clock, realtime t_pin, blk_t b);
      drawn_clock[lane] = clock;
      drawn_blk[lane] = b;
    endfunction

    // The pin time less the start's lane clock is the egress latency, which the
    // records after the release must keep exactly.
    virtual function void egress(rec_t r);
      int  skipped[$];
      real here;
      for (int i = 0; i < due_blk.size(); i++) begin
        if (due_lane[i] != r.lane) continue;
        if (due_blk[i] != r.blk) begin
          skipped.push_back(i);
          continue;
        end
        here = r.t - origin - real'(due_start[i]) * LANE_NS;
        if (!offset_set) begin
          offset = here;
          offset_set = 1;
        end else if (due_after[i]) begin
          if (here - offset - shift_expected > 0.01 || here - offset - shift_expected < -0.01)
            fail($sformatf("egress lane %0d record of lane clock %0d left %0.2f ns after it, %0.2f ns before the egress reset",
                           r.lane, due_start[i], here, offset + shift_expected));
          matched_after++;
        end else if (here - offset > 0.01 || here - offset < -0.01) begin
          fail($sformatf("egress lane %0d record of lane clock %0d left %0.2f ns after it, %0.2f ns for earlier records",
                         r.lane, due_start[i], here, offset));
        end else begin
          matched_before++;
        end
        remove(i);
        for (int k = skipped.size() - 1; k >= 0; k--) begin
          if (due_after[skipped[k]]) missing_after++;
          remove(skipped[k]);
        end
        return;
      end
    endfunction

    function void remove(int i);
      due_lane.delete(i);
      due_blk.delete(i);
      due_start.delete(i);
      due_after.delete(i);
    endfunction

    function void hand_over(int lane, blk_t b, longint start, bit after);
      due_lane.push_back(lane);
      due_blk.push_back(b);
      due_start.push_back(start);
      due_after.push_back(after);
    endfunction

    function void drop_due();
      due_lane.delete();
      due_blk.delete();
      due_start.delete();
      due_after.delete();
    endfunction
  endclass

  first_log flog;

  function automatic void setup_first();
    if (!(scenario inside {"first_lane", "first_engine", "first_egress", "first_eth_tx", "first_rx", "first_sdram",
                           "first_button"})) return;
    flog = new;
    flog.shift_expected = plant_name == "offset" ? LANE_NS : 0.0;
    run_ns = 400_000;
    if (scenario == "first_lane") u_client.listener = flog;
    if (scenario == "first_egress") u_cap.listener = flog;
    if (scenario == "first_sdram") begin
      pins = new(TRACED);
      u_client.listener = pins;
      u_cap.listener = pins;
      if (plant_name == "shift") plant_shift = 1;
    end
  endfunction

`ifndef TB_NETLIST

  // Edge counts, advanced on the falling edges so that every process reads the
  // same index on a rising edge.
  longint  first_engine_cycle;
  longint  first_lane_edge;
  longint  first_lane_last;
  realtime first_lane_edge_t;

  always @(negedge dut.clk_engine) first_engine_cycle++;

  always @(negedge dut.clk_lane) first_lane_edge++;

  always @(posedge dut.clk_lane) begin
    first_lane_last = first_lane_edge;
    first_lane_edge_t = $realtime;
  end

  function automatic realtime first_hold_end(realtime asserted);
    return asserted + real'(FIRST_HOLD_CYCLES) * engine_ns();
  endfunction


  // ------------------------------------------------------------------
  // lane reset
  // ------------------------------------------------------------------

  // Calibration on lane 0: the pin clock on which a record was drawn and the
  // lane clock whose edge took its start bit into the receiver.
  bit      lane_calibrating;
  longint  lane_cal_clock = -1;
  longint  lane_cal_edge;
  int      lane_cal_pos;
  bit      lane_armed;
  int      lane_target = -1;
  longint  lane_target_clock;
  longint  lane_first_predicted;
  longint  lane_first_edge = -1;
  realtime lane_release;
  longint  lane_landed_edge = -1;
  blk_t    lane_target_blk;
  logic [NUM_LANES-1:0][3:0] lane_rx_bits;

  for (genvar j = 0; j < NUM_LANES; j++) begin : g_first_lane
    assign lane_rx_bits[j] = dut.core.ingress.g_lane[j].u_rx.bits_q;
  end

  always @(posedge dut.clk_lane) begin
    if (lane_calibrating && dut.core.ingress.g_lane[0].u_rx.state == 2'd0
        && dut.core.ingress.g_lane[0].u_rx.start_found) begin
      lane_cal_clock = flog.drawn_clock[0];
      lane_cal_edge = first_lane_edge - 1;
      lane_cal_pos = int'(dut.core.ingress.g_lane[0].u_rx.start_pos);
      lane_calibrating = 0;
    end
    if (lane_armed && lane_target >= 0 && lane_first_edge < 0 && dut.rst_lane_n) begin
      lane_first_edge = first_lane_edge;
      lane_release = $realtime;
    end
    // bits taken on the edge before this one
    if (lane_target >= 0 && lane_first_edge >= 0 && lane_landed_edge < 0 && first_lane_edge > lane_first_edge
        && first_lane_edge <= lane_first_edge + 4 && lane_rx_bits[lane_target] != 4'd0) begin
      lane_landed_edge = first_lane_edge - 1;
      lane_target_blk = flog.drawn_blk[lane_target];
      if (lane_rx_bits[lane_target] != 4'(REC_MARKER << lane_cal_pos))
        fail($sformatf("lane %0d receiver took %b on its first lane clock, expected the marker from bit %0d",
                       lane_target, lane_rx_bits[lane_target], lane_cal_pos));
    end
  end

  // Move the record of the lane that starts nearest the predicted first lane
  // clock onto it. A record may move up to 8 pin clocks earlier, which keeps it
  // clear of the one before, or any number later.
  always @(negedge dut.rst_lane_n) if (lane_armed && lane_target < 0) begin
    realtime t_free;
    real     period;
    longint  first_after;
    longint  best;
    longint  natural;
    longint  move;
    t_free = first_hold_end($realtime);
    period = 2.0 * u_client.period_ns;
    first_after = first_lane_last + longint'($floor((t_free - first_lane_edge_t) / period)) + 1;
    best = 1 << 30;
    lane_first_predicted = first_after + 2;
    lane_target_clock = lane_cal_clock + 2 * (lane_first_predicted - lane_cal_edge);
    for (int j = 0; j < NUM_LANES; j++) begin
      natural = longint'($ceil(u_client.next_start[j]));
      move = lane_target_clock - natural;
      if (move >= -8 && (move < 0 ? -move : move) < (best < 0 ? -best : best)) begin
        best = move;
        lane_target = j;
      end
    end
    if (lane_target < 0 || lane_target_clock <= u_client.clock_count + 2) begin
      fail($sformatf("lane reset: no lane record can start on pin clock %0d", lane_target_clock));
      lane_target = -1;
      lane_armed = 0;
    end else begin
      u_client.next_start[lane_target] = real'(lane_target_clock);
      note($sformatf("lane reset asserted at %0t: lane %0d record moved by %0d pin clocks to pin clock %0d, first lane clock predicted at edge %0d",
                     $realtime, lane_target, best, lane_target_clock, lane_first_predicted));
    end
  end

  // lanes' live flags after the release, in engine cycles
  longint lane_live_cycle[NUM_LANES];
  bit     lane_dead[NUM_LANES];
  bit     lane_taken;
  longint lane_release_cycle = -1;

  always @(posedge dut.clk_engine) if (lane_armed && lane_landed_edge >= 0) begin
    if (lane_release_cycle < 0) lane_release_cycle = first_engine_cycle;
    if (dut.core.bb_valid && dut.core.bb_lane == 4'(lane_target) && dut.core.bb_blk == lane_target_blk)
      lane_taken = 1;
    for (int j = 0; j < NUM_LANES; j++)
      if (!dut.core.lane_live[j]) lane_dead[j] = 1;
      else if (lane_dead[j] && lane_live_cycle[j] < 0) lane_live_cycle[j] = first_engine_cycle;
  end

  localparam int LIVE_LANE_CLOCKS = 200;

  task automatic first_lane();
    realtime deadline;
    longint  least = plant_name == "live" ? 10 * longint'(LIVE_LANE_CLOCKS) : longint'(LIVE_LANE_CLOCKS);
    #150_000;
    lane_calibrating = 1;
    deadline = $realtime + 2_000.0;
    wait (!lane_calibrating || $realtime > deadline);
    if (lane_calibrating) begin
      fail("lane reset: no record start seen on lane 0 for the calibration");
      return;
    end
    note($sformatf("lane calibration: record drawn on pin clock %0d took its start bit at bit %0d on lane clock edge %0d",
                   lane_cal_clock, lane_cal_pos, lane_cal_edge));
    lane_live_cycle = '{default: -1};
    lane_armed = 1;
    reset_domain(RST_LANE, "lane");
    #20_000;

    if (lane_target < 0) return;
    if (lane_first_edge < 0) begin
      fail("lane reset: no release seen");
      return;
    end
    note($sformatf("lane reset released at %0t: first lane clock at edge %0d (predicted %0d), lane %0d start taken on edge %0d, offset %0d",
                   lane_release, lane_first_edge, lane_first_predicted, lane_target, lane_landed_edge,
                   lane_landed_edge - lane_first_edge));
    if (lane_landed_edge != lane_first_edge)
      fail($sformatf("lane %0d record start taken on lane clock edge %0d, the first after the release is %0d",
                     lane_target, lane_landed_edge, lane_first_edge));
    if (flog.drawn_clock[lane_target] < lane_target_clock)
      fail($sformatf("lane %0d: the board drew no record on pin clock %0d", lane_target, lane_target_clock));

    // no record of a lane in reset reaches the bus, and no lane is live before four good periods
    if (plant_name == "taken") begin
      if (!lane_taken)
        fail($sformatf("lane %0d record started on the first lane clock never reached the block bus", lane_target));
    end else if (lane_taken) begin
      fail($sformatf("lane %0d record started on the first lane clock reached the block bus", lane_target));
    end
    for (int j = 0; j < NUM_LANES; j++) begin
      real after;
      if (lane_live_cycle[j] < 0) begin
        fail($sformatf("lane %0d not live again within 20 us of the lane reset's release", j));
        continue;
      end
      after = real'(lane_live_cycle[j] - lane_release_cycle) * engine_ns() / LANE_NS;
      if (after < real'(least))
        fail($sformatf("lane %0d live %0.0f lane clocks after the lane reset's release, expected at least %0d",
                       j, after, least));
      note($sformatf("lane %0d live again %0.0f lane clocks after the release", j, after));
    end
    wait_until(traffic_start + run_ns);
  endtask

  // ------------------------------------------------------------------
  // engine reset
  // ------------------------------------------------------------------

  bit      engine_armed;
  longint  engine_first = -1;      // engine cycle in which the logic first runs
  longint  engine_tx_up[NUM_PORTS];
  longint  engine_rx_up[NUM_PORTS];
  longint  engine_cross_up[NUM_LANES];
  longint  engine_clear_end;
  longint  engine_eg_ready;
  longint  engine_first_record;
  blk_t    engine_first_blk;
  longint  engine_acquired;
  longint  engine_lost_least;
  logic [NUM_PORTS-1:0] engine_tx_run;
  logic [NUM_PORTS-1:0] engine_rx_run;
  logic [NUM_LANES-1:0] engine_cross_run;
  bit      engine_first_checked;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_first_port
    assign engine_tx_run[p] = dut.core.g_port[p].tx_up;
    assign engine_rx_run[p] = dut.core.g_port[p].rx_up;
  end

  for (genvar j = 0; j < NUM_LANES; j++) begin : g_first_cross
    assign engine_cross_run[j] = dut.core.ingress.g_lane[j].u_rx.read_active;
  end

  function automatic void engine_first_cycle();
    string offered;
    offered = $sformatf("tx_valid %b, MAC receive frames %b, lane records %b, eg_valid %b",
                        dut.core.tx_valid, engine_rx_pending(), engine_lane_pending(), dut.core.eg_valid);
    note($sformatf("engine reset: first cycle %0d at %0t, offered %s", first_engine_cycle, $realtime, offered));
    if (plant_name == "ready") begin
      if (dut.core.tx_ready != '1)
        fail($sformatf("MAC tx_ready %b in the engine's first cycle, expected 1111", dut.core.tx_ready));
    end else if (dut.core.tx_ready != 0) begin
      fail($sformatf("MAC tx_ready %b in the engine's first cycle", dut.core.tx_ready));
    end
    if (dut.core.rx_valid != 0) fail($sformatf("MAC rx_valid %b in the engine's first cycle", dut.core.rx_valid));
    if (dut.core.ingress.head_valid != 0)
      fail($sformatf("lane crossings offer %b in the engine's first cycle", dut.core.ingress.head_valid));
    if (dut.core.bb_valid) fail("block bus valid in the engine's first cycle");
    if (dut.core.jw_ready != 0 || dut.core.rd_gnt != 0)
      fail($sformatf("buffer jw_ready %b rd_gnt %b in the engine's first cycle", dut.core.jw_ready, dut.core.rd_gnt));
    if (dut.core.eg_ready != 0) fail($sformatf("eg_ready %b in the engine's first cycle", dut.core.eg_ready));
    if (dut.core.client_acq != 0) fail($sformatf("clients %b acquired in the engine's first cycle", dut.core.client_acq));
  endfunction

  function automatic logic [NUM_PORTS-1:0] engine_rx_pending();
    logic [NUM_PORTS-1:0] pending;
    pending[0] = dut.core.g_port[0].mac.receive.rd_frame;
    pending[1] = dut.core.g_port[1].mac.receive.rd_frame;
    pending[2] = dut.core.g_port[2].mac.receive.rd_frame;
    pending[3] = dut.core.g_port[3].mac.receive.rd_frame;
    return pending;
  endfunction

  function automatic logic [NUM_LANES-1:0] engine_lane_pending();
    logic [NUM_LANES-1:0] pending;
    for (int j = 0; j < NUM_LANES; j++) pending[j] = lane_record_done(j);
    return pending;
  endfunction

  logic [NUM_LANES-1:0] lane_done_bits;

  for (genvar j = 0; j < NUM_LANES; j++) begin : g_first_done
    assign lane_done_bits[j] = dut.core.ingress.g_lane[j].u_rx.record_done;
  end

  function automatic bit lane_record_done(int j);
    return lane_done_bits[j];
  endfunction

  // Every cycle from the first on: a port takes nothing until its own handshake
  // or clear has ended, and the egress records start no sooner than allowed.
  always @(posedge dut.clk_engine) if (engine_armed) begin
    longint c;
    longint start;
    if (engine_first < 0) begin
      if (dut.rst_engine_n && engine_resets >= 2) begin
        engine_first = first_engine_cycle;
        engine_first_cycle();
      end
    end
    if (engine_first >= 0) begin
      c = first_engine_cycle - engine_first;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (engine_tx_up[p] < 0 && engine_tx_run[p]) engine_tx_up[p] = c;
        if (engine_rx_up[p] < 0 && engine_rx_run[p]) engine_rx_up[p] = c;
        if (dut.core.tx_valid[p] && dut.core.tx_ready[p] && engine_tx_up[p] < 0)
          fail($sformatf("port %0d MAC took a transmit word in engine cycle %0d, before its handshake ended", p, c));
        if (dut.core.rx_valid[p] && engine_rx_up[p] < 0)
          fail($sformatf("port %0d MAC gave a receive word in engine cycle %0d, before its handshake ended", p, c));
      end
      for (int j = 0; j < NUM_LANES; j++) begin
        if (engine_cross_up[j] < 0 && engine_cross_run[j]) engine_cross_up[j] = c;
        if (dut.core.ingress.head_valid[j] && engine_cross_up[j] < 0)
          fail($sformatf("lane %0d crossing offered a record in engine cycle %0d, before its handshake ended", j, c));
      end
      if (engine_clear_end < 0 && !dut.core.status[27][0]) engine_clear_end = c;
      if (engine_clear_end < 0 && (dut.core.rd_gnt != 0 || (dut.core.jw_valid & dut.core.jw_ready) != 0))
        fail($sformatf("buffer granted %b or took %b in engine cycle %0d while clearing", dut.core.rd_gnt,
                       dut.core.jw_valid & dut.core.jw_ready, c));
      if (engine_eg_ready < 0 && dut.core.eg_ready != 0) engine_eg_ready = c;
      if (engine_acquired < 0 && dut.core.client_acq != 0) engine_acquired = c;
      for (int j = 0; j < NUM_LANES; j++)
        if (dut.core.eg_valid[j] && dut.core.eg_ready[j] && c < 20_000) begin
          start = longint'(dut.core.eg_start[j]);
          if (engine_first_record < 0 || start < engine_first_record) begin
            engine_first_record = start;
            engine_first_blk = dut.core.eg_blk[j];
          end
          if (start < engine_lost_least)
            fail($sformatf("egress lane %0d record %h starts on lane clock %0d after the engine reset's release, expected at least %0d",
                           j, dut.core.eg_blk[j], start, engine_lost_least));
        end
    end
  end

  task automatic first_engine();
    #200_000;
    engine_tx_up = '{default: -1};
    engine_rx_up = '{default: -1};
    engine_cross_up = '{default: -1};
    engine_clear_end = -1;
    engine_eg_ready = -1;
    engine_first_record = -1;
    engine_acquired = -1;
    engine_lost_least = plant_name == "lost" ? 10 * 224 : 224;
    engine_armed = 1;
    reset_domain(RST_ENGINE, "engine");
    #60_000;
    engine_armed = 0;
    if (engine_first < 0) begin
      fail("engine reset: no release seen");
      return;
    end
    note($sformatf("engine reset: handshakes end in cycles tx %0d %0d %0d %0d, rx %0d %0d %0d %0d, lanes %p",
                   engine_tx_up[0], engine_tx_up[1], engine_tx_up[2], engine_tx_up[3],
                   engine_rx_up[0], engine_rx_up[1], engine_rx_up[2], engine_rx_up[3], engine_cross_up));
    note($sformatf("engine reset: buffer clear ends in cycle %0d, eg_ready rises in cycle %0d, first egress record %s on lane clock %0d, first client acquired in cycle %0d",
                   engine_clear_end, engine_eg_ready, engine_first_record < 0 ? "none" : kind(engine_first_blk),
                   engine_first_record, engine_acquired));
    for (int p = 0; p < NUM_PORTS; p++)
      if (engine_tx_up[p] <= 0 || engine_rx_up[p] <= 0)
        fail($sformatf("port %0d MAC handshakes end in engine cycles %0d and %0d after the release", p,
                       engine_tx_up[p], engine_rx_up[p]));
    if (engine_first_record < 0) fail("no egress record handed over within 60 us of the engine reset's release");
    else if (engine_first_blk != BLK_LOST)
      fail($sformatf("first egress record after the engine reset's release is %h, expected BLK_LOST", engine_first_blk));
    if (engine_acquired >= 0 && engine_acquired < holdoff_expected)
      fail($sformatf("a client acquired %0d engine cycles after the release, inside the hold-off", engine_acquired));
    wait_until(traffic_start + run_ns);
    expect_release(engine_resets, 2, "engine");
  endtask

  // ------------------------------------------------------------------
  // egress reset
  // ------------------------------------------------------------------

  bit      egress_armed;
  bit      egress_released;
  longint  egress_first = -1;
  longint  egress_ready_cycle;
  longint  eg_lc_count;
  logic [15:0] eg_lc_last;
  bit      egress_tx_checked;

  // eg_lc unwrapped from the engine's release on, and the hand-overs that are
  // to leave the pins, none from the request until the release
  always @(posedge dut.clk_engine) begin
    if (!dut.rst_engine_n) begin
      eg_lc_count = 0;
      eg_lc_last = 0;
      if (flog != null) flog.origin = $realtime;
    end else begin
      eg_lc_count += longint'(16'(dut.core.eg_lc - eg_lc_last));
      eg_lc_last = dut.core.eg_lc;
    end
    if (egress_armed && dut.rst_egress_n) egress_cycle();
  end

  function automatic void egress_cycle();
    for (int j = 0; j < NUM_LANES; j++)
      if (dut.core.eg_valid[j] && dut.core.eg_ready[j])
        flog.hand_over(j, dut.core.eg_blk_lane[j], eg_lc_count + longint'($signed(16'(dut.core.eg_start[j] - eg_lc_last))),
                       egress_released);
    if (egress_released && egress_first < 0) begin
      egress_first = first_engine_cycle;
      note($sformatf("egress reset: first engine cycle %0d after the release at %0t, eg_valid %b eg_ready %b",
                     egress_first, $realtime, dut.core.eg_valid, dut.core.eg_ready));
      if (dut.core.eg_valid == 0) fail("egress reset: no record offered in the first engine cycle after the release");
      if (plant_name == "ready") begin
        if (dut.core.eg_ready != '1)
          fail($sformatf("eg_ready %b in the first engine cycle after the egress reset, expected all high", dut.core.eg_ready));
      end else if (dut.core.eg_ready != 0) begin
        fail($sformatf("eg_ready %b in the first engine cycle after the egress reset", dut.core.eg_ready));
      end
    end
    if (egress_first >= 0 && egress_ready_cycle < 0 && dut.core.eg_ready != 0)
      egress_ready_cycle = first_engine_cycle - egress_first;
  endfunction

  always @(negedge dut.rst_egress_n) if (egress_armed && flog != null) flog.drop_due();

  always @(posedge dut.rst_egress_n) if (egress_armed) egress_released = 1;

  // the lines are low in the egress domain's first cycle
  always @(posedge dut.clk_egress) if (egress_released && !egress_tx_checked && dut.rst_egress_n) begin
    egress_tx_checked = 1;
    if (dut.tx_bits != 0) fail($sformatf("egress tx_bits %h in the first egress cycle", dut.tx_bits));
  end

  task automatic first_egress();
    #200_000;
    egress_ready_cycle = -1;
    egress_armed = 1;
    reset_domain(RST_EGRESS, "egress");
    #60_000;
    note($sformatf("egress reset: eg_ready rises %0d engine cycles after the release; records at the pins %0d before and %0d after it, %0d handed over after it never left, latency %0.2f ns",
                   egress_ready_cycle, flog.matched_before, flog.matched_after, flog.missing_after, flog.offset));
    if (egress_first < 0) fail("egress reset: no release seen");
    if (egress_ready_cycle <= 0) fail($sformatf("eg_ready rose %0d cycles after the egress reset's release", egress_ready_cycle));
    if (flog.matched_before == 0 || flog.matched_after == 0)
      fail($sformatf("egress records checked at the pins: %0d before and %0d after the egress reset",
                     flog.matched_before, flog.matched_after));
    if (flog.missing_after != 0)
      fail($sformatf("%0d egress records handed over after the egress reset never left the pins", flog.missing_after));
    wait_until(traffic_start + run_ns);
    expect_release(egress_resets, 2, "egress");
  endtask

  // ------------------------------------------------------------------
  // Ethernet transmit reset
  // ------------------------------------------------------------------

  bit      tx_armed;
  bit      tx_seen;
  longint  tx_first_edge;
  longint  tx_edges;
  logic [NUM_PORTS-1:0] tx_waiting;
  logic [NUM_PORTS-1:0] tx_begun;
  longint  tx_quiet[NUM_PORTS];
  logic [NUM_PORTS-1:0] tx_took;
  logic [NUM_PORTS-1:0] tx_kept;
  logic [NUM_PORTS-1:0] tx_in_frame;
  logic [NUM_PORTS-1:0] tx_commit;
  logic [NUM_PORTS-1:0] tx_accept;
  logic [NUM_PORTS-1:0] tx_discard;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_first_tx
    assign tx_in_frame[p] = dut.core.g_port[p].mac.transmit.in_frame;
    assign tx_commit[p]   = dut.core.g_port[p].mac.transmit.wr_commit;
    assign tx_accept[p]   = dut.core.g_port[p].mac.transmit.accept;
    assign tx_discard[p]  = dut.core.g_port[p].mac.transmit.discard;
  end

  bit tx_asserted;

  always @(negedge dut.rst_eth_tx_n) if (tx_armed) tx_asserted = 1;

  always @(posedge dut.clk_eth_tx) if (tx_armed) begin
    tx_edges++;
    if (!tx_seen && tx_asserted && dut.rst_eth_tx_n) begin
      tx_seen = 1;
      tx_first_edge = tx_edges;
      tx_waiting = dut.core.tx_valid;
      tx_begun = tx_in_frame;
      tx_quiet = '{default: -1};
      note($sformatf("Ethernet transmit reset: first cycle at %0t, tx_valid %b tx_ready %b, frames begun %b",
                     $realtime, dut.core.tx_valid, dut.core.tx_ready, tx_in_frame));
      if (plant_name == "ready") begin
        if ((dut.core.tx_ready & tx_waiting) != tx_waiting)
          fail($sformatf("tx_ready %b in the transmit domain's first cycle, expected the waiting ports %b taken",
                         dut.core.tx_ready, tx_waiting));
      end else if (dut.core.tx_ready != 0) begin
        fail($sformatf("tx_ready %b in the transmit domain's first cycle", dut.core.tx_ready));
      end
    end
    if (tx_seen)
      for (int p = 0; p < NUM_PORTS; p++)
        if (tx_quiet[p] < 0 && dut.gtx_en[p]) tx_quiet[p] = tx_edges - tx_first_edge;
  end

  // the engine side of each waiting frame: taken whole and committed, or its rest dropped
  always @(posedge dut.clk_engine) if (tx_armed && tx_seen)
    for (int p = 0; p < NUM_PORTS; p++)
      if (tx_waiting[p] && !tx_took[p] && tx_accept[p]) begin
        tx_took[p] = 1;
        tx_kept[p] = !tx_discard[p];
      end

  localparam int TX_QUIET_CYCLES = 12;
  localparam int TX_ATTEMPTS = 12;

  // Attempts go on until one release has found a begun frame waiting and one a
  // frame not yet begun, each judged 20 us after its release.
  task automatic first_eth_tx();
    longint sent[NUM_PORTS];
    bit     begun_seen, fresh_seen;
    int     least = plant_name == "quiet" ? 2000 : TX_QUIET_CYCLES;
    #150_000;
    for (int attempt = 1; attempt <= TX_ATTEMPTS && !(begun_seen && fresh_seen); attempt++) begin
      tx_seen = 0;
      tx_asserted = 0;
      tx_took = '0;
      tx_kept = '0;
      tx_armed = 1;
      reset_domain(RST_ETH_TX, "Ethernet transmit");
      #3_000;
      if (!tx_seen) begin
        fail("Ethernet transmit reset: no release seen");
        return;
      end
      note($sformatf("attempt %0d: frames waiting on ports %b at the release, begun before the reset on %b",
                     attempt, tx_waiting, tx_begun));
      for (int p = 0; p < NUM_PORTS; p++) sent[p] = g_port_tx_good(p);
      #20_000;
      tx_armed = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (tx_quiet[p] >= 0 && tx_quiet[p] < least)
          fail($sformatf("port %0d gtx_en high %0d cycles after the Ethernet transmit reset's release, expected at least %0d low",
                         p, tx_quiet[p], least));
        if (!tx_waiting[p]) continue;
        note($sformatf("port %0d: gtx_en first high %0d cycles after the release", p, tx_quiet[p]));
        if (!tx_took[p]) begin
          fail($sformatf("port %0d frame waiting at the release was never taken", p));
        end else if (tx_begun[p]) begin
          begun_seen = 1;
          if (plant_name == "rest" ? !tx_kept[p] : tx_kept[p])
            fail($sformatf("port %0d: the rest of a frame begun before the reset was %s", p,
                           tx_kept[p] ? "stored" : "dropped, expected stored"));
        end else begin
          fresh_seen = 1;
          if (!tx_kept[p]) fail($sformatf("port %0d frame waiting at the release was dropped", p));
          else if (g_port_tx_good(p) == sent[p]) fail($sformatf("port %0d sent no good frame within 20 us of the release", p));
        end
      end
      #5_000;
    end
    if (!begun_seen || !fresh_seen)
      fail($sformatf("Ethernet transmit reset: in %0d attempts a begun frame waited at the release %0s and a new frame %0s",
                     TX_ATTEMPTS, begun_seen ? "once or more" : "never", fresh_seen ? "once or more" : "never"));
    wait_until(traffic_start + run_ns);
  endtask

  // ------------------------------------------------------------------
  // receive port resets
  // ------------------------------------------------------------------

  // the frame lined up with the receive domain's first cycle, its fate and the next frame's
  bit      rx_armed[NUM_PORTS];
  longint  rx_edges[NUM_PORTS];
  longint  rx_first_edge[NUM_PORTS];
  longint  rx_start_edge[NUM_PORTS];
  longint  rx_target_rise[NUM_PORTS];
  int      rx_frames_ended[NUM_PORTS];
  bit      rx_first_committed[NUM_PORTS];
  bit      rx_first_dropped[NUM_PORTS];
  bit      rx_next_committed[NUM_PORTS];
  logic [NUM_PORTS-1:0] rx_in_dv;
  logic [NUM_PORTS-1:0] rx_dv_pin;
  logic [NUM_PORTS-1:0] rx_commit;
  logic [NUM_PORTS-1:0] rx_drop;
  logic [NUM_PORTS-1:0][7:0] rx_in_d;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_first_rx
    assign rx_in_dv[p]  = dut.core.g_port[p].mac.receive.in_dv;
    assign rx_in_d[p]   = dut.core.g_port[p].mac.receive.in_d;
    assign rx_dv_pin[p] = dut.core.g_port[p].mac.receive.grx_dv;
    assign rx_commit[p] = dut.core.g_port[p].mac.receive.wr_commit;
    assign rx_drop[p]   = dut.core.g_port[p].mac.receive.wr_drop;

    // The first byte is set on the pins for the RXC edge before the one that
    // releases the synchronizer's first stage, so the pin bridge's two
    // registers bring it to the receiver on the first cycle.
    always @(negedge dut.rst_rx_n[p]) if (rx_armed[p]) begin
      realtime t_free;
      real     period;
      longint  first_rise;
      t_free = first_hold_end($realtime);
      period = g_port[p].u_phy.rx_period;
      first_rise = longint'($floor((t_free - g_port[p].u_phy.rx_start_time - period / 4.0) / period)) + 1;
      rx_target_rise[p] = first_rise - 1;
      g_port[p].u_phy.rx_start_rise = rx_target_rise[p];
    end

    always @(posedge dut.clk_rx[p]) if (rx_armed[p]) begin
      rx_edges[p]++;
      if (rx_first_edge[p] < 0 && rx_target_rise[p] >= 0 && dut.rst_rx_n[p]) rx_first_edge[p] = rx_edges[p];
      // the byte taken on the previous edge
      if (rx_first_edge[p] >= 0 && rx_start_edge[p] < 0 && rx_in_dv[p]) begin
        rx_start_edge[p] = rx_edges[p] - 1;
        if (rx_in_d[p] != 8'h55)
          fail($sformatf("port %0d receiver's first byte after the release is %h, expected a preamble byte", p, rx_in_d[p]));
      end
      if (rx_start_edge[p] >= 0) begin
        if (rx_commit[p] || rx_drop[p]) begin
          if (rx_frames_ended[p] == 0) begin
            rx_first_committed[p] = rx_commit[p];
            rx_first_dropped[p] = rx_drop[p];
          end else if (rx_frames_ended[p] == 1) begin
            rx_next_committed[p] = rx_commit[p];
          end
          rx_frames_ended[p]++;
        end
      end
    end
  end

  task automatic rx_reset_port(int port);
    logic [31:0] overruns_before, overruns_after, good_before, good_after;
    string       fate;
    rx_first_edge[port] = -1;
    rx_start_edge[port] = -1;
    rx_target_rise[port] = -1;
    rx_frames_ended[port] = 0;
    g_port_hold(port, 1);
    #10_000;
    host_read(status_addr(32 + 8 * port + 5), overruns_before);
    host_read(status_addr(32 + 8 * port + 1), good_before);
    rx_armed[port] = 1;
    reset_domain(RST_ETH_RX0 + port, $sformatf("receive port %0d", port));
    g_port_hold(port, 0);
    #20_000;
    rx_armed[port] = 0;
    host_read(status_addr(32 + 8 * port + 5), overruns_after);
    host_read(status_addr(32 + 8 * port + 1), good_after);
    note($sformatf("receive port %0d reset: first cycle on RXC edge %0d, first preamble byte taken on edge %0d (PHY rise %0d), offset %0d",
                   port, rx_first_edge[port], rx_start_edge[port], rx_target_rise[port],
                   rx_start_edge[port] - rx_first_edge[port]));
    note($sformatf("receive port %0d reset: that frame committed %b dropped %b, next frame committed %b, overruns %0d to %0d, good frames %0d to %0d",
                   port, rx_first_committed[port], rx_first_dropped[port], rx_next_committed[port],
                   overruns_before, overruns_after, good_before, good_after));
    if (rx_first_edge[port] < 0) begin
      fail($sformatf("receive port %0d: no release seen", port));
      return;
    end
    if (rx_start_edge[port] != rx_first_edge[port])
      fail($sformatf("receive port %0d frame's first byte taken on RXC edge %0d, the first cycle after the release is edge %0d",
                     port, rx_start_edge[port], rx_first_edge[port]));
    if (rx_frames_ended[port] < 2) begin
      fail($sformatf("receive port %0d: %0d frames ended within 20 us of the release", port, rx_frames_ended[port]));
      return;
    end
    if (rx_first_committed[port]) fate = "committed";
    else if (rx_first_dropped[port]) fate = "dropped, expected committed";
    else fate = "neither committed nor dropped";
    if (plant_name == "commit" ? !rx_first_committed[port] : !rx_first_dropped[port])
      fail($sformatf("receive port %0d frame starting in the first cycle after the release was %s", port, fate));
    if (!rx_next_committed[port])
      fail($sformatf("receive port %0d frame after the one in the first cycle was not committed", port));
    if (overruns_after - overruns_before != (plant_name == "count" ? 0 : 1))
      fail($sformatf("receive port %0d overruns rose by %0d across its reset, expected %0d", port,
                     overruns_after - overruns_before, plant_name == "count" ? 0 : 1));
  endtask

  function automatic void g_port_hold(int p, bit hold);
    case (p)
      0: g_port[0].u_phy.rx_hold = hold;
      1: g_port[1].u_phy.rx_hold = hold;
      2: g_port[2].u_phy.rx_hold = hold;
      default: g_port[3].u_phy.rx_hold = hold;
    endcase
  endfunction

  task automatic first_rx();
    #150_000;
    for (int p = 0; p < NUM_PORTS; p++) begin
      rx_reset_port(p);
      #20_000;
    end
    wait_until(traffic_start + run_ns);
  endtask

  // ------------------------------------------------------------------
  // SDRAM reset
  // ------------------------------------------------------------------

  longint  trace_active_cycle = -1;
  bit      trace_watch;
  bit      trace_went_low;
  longint  trace_reset_cycle;
  bit      trace_ran_early;
  longint  trace_delay;
  longint  trace_start_cycle;
  longint  trace_started;

  always @(posedge dut.clk_engine) if (trace_watch && trace_reset_cycle > 0) begin
    if (!dut.core.trace.trace_write_active) trace_went_low = 1;
    else if (trace_went_low && trace_active_cycle < 0) trace_active_cycle = first_engine_cycle;
    if (trace_active_cycle >= 0 && (trace_start_cycle < 0 || first_engine_cycle <= trace_start_cycle)
        && dut.core.trace.recording)
      trace_ran_early = 1;
    if (trace_start_cycle >= 0 && trace_started < 0 && dut.core.trace.recording)
      trace_started = first_engine_cycle - trace_start_cycle;
  end

  always @(negedge dut.rst_sdram_n) if (trace_watch) begin
    trace_reset_cycle = first_engine_cycle;
    trace_went_low = 0;
  end

  // SDRAM commands at the pins after a release: no access before the power-up
  // wait, a PRECHARGE, two REFRESH and the MODE write
  bit      sdram_watch;
  realtime sdram_release;
  realtime sdram_first_command;
  int      sdram_refreshes;
  bit      sdram_mode;
  bit      sdram_early;
  realtime sdram_wait;

  always @(posedge dut.rst_sdram_n) if (sdram_watch) begin
    sdram_release = $realtime;
    sdram_first_command = -1;
    sdram_refreshes = 0;
    sdram_mode = 0;
  end

  always @(posedge sdram_clk) if (sdram_watch && sdram_release > 0 && sdram_cke && !sdram_cs_n) begin
    logic [2:0] command;
    command = {sdram_ras_n, sdram_cas_n, sdram_we_n};
    if (command != 3'b111) begin
      if (sdram_first_command < 0) sdram_first_command = $realtime;
      if (command == 3'b001 && !sdram_mode) sdram_refreshes++;
      if (command == 3'b000) sdram_mode = sdram_refreshes >= 2;
      if (command inside {3'b011, 3'b101, 3'b100} && !sdram_mode) sdram_early = 1;
    end
  end

  localparam real SDRAM_POWER_UP_NS = 100_000.0;

  task automatic first_sdram();
    logic [31:0] status, groups, drops;
    longint target, taken;
    #150_000;
    sdram_watch = 1;
    sdram_wait = plant_name == "init" ? 4 * SDRAM_POWER_UP_NS : SDRAM_POWER_UP_NS;

    // an SDRAM reset with the trace idle, to learn when the trace unit sees the release
    trace_active_cycle = -1;
    trace_start_cycle = 0;
    trace_watch = 1;
    host_write(R_RST_REQ, 32'(1) << RST_SDRAM);
    #2_000;
    trace_watch = 0;
    if (trace_active_cycle < 0) begin
      fail("SDRAM reset: the trace unit never saw the release");
      return;
    end
    trace_delay = trace_active_cycle - trace_reset_cycle;
    trace_reset_cycle = 0;
    note($sformatf("SDRAM reset: the trace unit's crossing runs again %0d engine cycles after the request", trace_delay));

    // a recording, and the SDRAM reset in the middle of it
    start_trace(0, 0);
    sdram_check_init("first SDRAM reset");
    #20_000;

    // The next recording stops after two groups, few enough to wait in the
    // crossing while the SDRAM initializes. This one has passed two already.
    host_write(R_TRACE_POST, 2);
    host_read(R_TRACE_STATUS, status);
    if (!status[0]) fail($sformatf("TRACE_STATUS %h before the SDRAM reset, expected recording", status));
    trace_went_low = 0;
    trace_active_cycle = -1;
    trace_start_cycle = -1;
    trace_started = -1;
    trace_watch = 1;
    host_write(R_RST_REQ, 32'(1) << RST_SDRAM);
    wait (trace_active_cycle >= 0 && first_engine_cycle > trace_active_cycle + 50);
    trace_watch = 0;
    note($sformatf("SDRAM reset in mid-trace: request at engine cycle %0d, crossing running from cycle %0d, start taken in cycle %0d, offset %0d",
                   trace_reset_cycle, trace_active_cycle, trace_start_cycle, trace_start_cycle - trace_active_cycle));
    if (trace_start_cycle != trace_active_cycle)
      fail($sformatf("trace start taken in engine cycle %0d, the first after the SDRAM release was seen is %0d",
                     trace_start_cycle, trace_active_cycle));
    if (trace_ran_early) fail("trace recorded between the SDRAM release and the host's start");
    if (trace_started < 0) fail("trace not recording within 50 engine cycles of the host's start");
    else note($sformatf("trace recording %0d engine cycles after the host's start", trace_started));

    wait_status(R_TRACE_STATUS, TRACE_POST_STOP_BIT, 1, 600_000.0, "trace stop after TRACE_POST");
    wait_status(R_TRACE_STATUS, TRACE_FLUSHED_BIT, 1, 400_000.0, "trace flush");
    sdram_check_init("SDRAM reset in mid-trace");
    host_read(R_TRACE_STATUS, status);
    host_read(R_TRACE_WPTR, groups);
    host_read(R_TRACE_DROPS, drops);
    note($sformatf("trace after the SDRAM reset: %0d groups, %0d drops, status %h", groups, drops, status));
    if (!status[10]) fail($sformatf("TRACE_STATUS %h after an SDRAM reset in mid-trace, bit 10 clear", status));
    if (drops != 0 || groups < 2 || groups > 6) fail($sformatf("trace holds %0d groups with %0d drops", groups, drops));
    else check_groups(0, int'(groups) - 1, 1);
  endtask

  // Until the host starts it the trace stays stopped, and the start is put on
  // the register bus in the first cycle in which the trace unit's crossing runs
  // again. The host port cannot place a write that soon after RST_REQ, so the
  // bench drives the bus for that one write, while the bridge is idle.

  always @(posedge dut.clk_engine) if (trace_watch && trace_delay > 0 && trace_reset_cycle > 0
                                       && first_engine_cycle == trace_reset_cycle + trace_delay - 1
                                       && trace_start_cycle < 0) begin
    #1;
    force dut.core.rb_addr = R_TRACE_CTRL;
    force dut.core.rb_wdata = 32'h1;
    force dut.core.rb_wr = 1'b1;
    @(posedge dut.clk_engine);
    trace_start_cycle = first_engine_cycle;
    #1;
    force dut.core.rb_wr = 1'b0;
    @(posedge dut.clk_engine);
    #1;
    release dut.core.rb_wr;
    release dut.core.rb_addr;
    release dut.core.rb_wdata;
  end

  task automatic sdram_check_init(string what);
    if (sdram_first_command < 0) begin
      fail($sformatf("%s: no SDRAM command since the release", what));
      return;
    end
    note($sformatf("%s: first SDRAM command %0.1f us after the release, %0d refreshes before MODE", what,
                   (sdram_first_command - sdram_release) / 1000.0, sdram_refreshes));
    if (sdram_first_command - sdram_release < sdram_wait)
      fail($sformatf("%s: first SDRAM command %0.1f us after the release, expected at least %0.1f", what,
                     (sdram_first_command - sdram_release) / 1000.0, sdram_wait / 1000.0));
    if (sdram_early) fail($sformatf("%s: SDRAM accessed before its initialization", what));
    if (!sdram_mode) fail($sformatf("%s: no MODE write after two REFRESH commands", what));
    sdram_early = 0;
  endtask

  // ------------------------------------------------------------------
  // button
  // ------------------------------------------------------------------

  bit     button_armed;
  longint button_first = -1;
  longint button_strobe = -1;

  bit     button_asserted;

  always @(negedge dut.rst_host_n) if (button_armed) button_asserted = 1;

  always @(posedge dut.clk_engine) if (button_armed && button_asserted && button_first < 0 && dut.rst_host_n)
    button_first = first_engine_cycle;

  always @(negedge usb_rd_n) if (button_armed && button_strobe < 0) button_strobe = first_engine_cycle;

  // RXF# passes a two-flop synchronizer before the bridge acts on it
  localparam int BUTTON_STROBE_CYCLES = 2;

  task automatic first_button();
    logic [31:0] value;
    bit          ok;
    int          engine_before = engine_resets;
    int          strobe_expected = plant_name == "strobe" ? BUTTON_STROBE_CYCLES - 1 : BUTTON_STROBE_CYCLES;
    realtime     released;
    #150_000;

    // the stream checks end here, because the button resets the configuration
    foreach (check[c])
      if (check[c] != null) begin
        check[c].final_check();
        check[c].summary();
        check[c] = null;
        net.sink[c] = null;
        u_client.sink[c] = null;
        u_cap.sink[c] = null;
      end

    // a read waits in the FIFO while the button is held
    button_armed = 1;
    reset_n = 0;
    #1_000;
    u_host.from_engine.delete();
    u_host.send_raw(8'h52);
    u_host.send_raw(R_ID[15:8]);
    u_host.send_raw(R_ID[7:0]);
    #1_000;
    reset_n = 1;
    released = $realtime;
    u_host.wait_bytes(5, ok);
    value = {u_host.from_engine[1], u_host.from_engine[2], u_host.from_engine[3], u_host.from_engine[4]};
    note($sformatf("button released at %0t: host logic runs from engine cycle %0d, RD# falls in cycle %0d, offset %0d",
                   released, button_first, button_strobe, button_strobe - button_first));
    if (!ok || u_host.from_engine[0] != 8'h06 || value != ID_VALUE)
      fail($sformatf("ID read across the button answered %s %h", ok ? "with" : "without a reply,", value));
    if (button_strobe - button_first != longint'(strobe_expected))
      fail($sformatf("RD# fell %0d engine cycles after the host logic left reset, expected %0d (RXF# synchronizer)",
                     button_strobe - button_first, strobe_expected));

    // registers back at their reset values
    host_read(R_CLIENT_EN, value);
    if (value != (plant_name == "values" ? 32'h3FF : 32'h0))
      fail($sformatf("CLIENT_EN reads %h after the button", value));
    host_read(R_TUNNEL, value);
    if (value != 32'd16) fail($sformatf("TUNNEL reads %0d after the button, expected 16", value));
    host_read(R_PW_BASE, value);
    if (value != 32'd1024) fail($sformatf("PW_BASE reads %0d after the button, expected 1024", value));
    host_read(R_MODE, value);
    if (value != 0) fail($sformatf("MODE reads %h after the button", value));
    host_read(R_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h after the button", value));

    // the engine leaves reset again, at the common phase, after the host logic
    wait (engine_resets > engine_before || $realtime > traffic_start + 400_000.0);
    if (engine_resets == engine_before) fail("engine reset not released after the button");
    else note($sformatf("engine released at %0t after the button", engine_release));
    #60_000;
  endtask

`else

  task automatic first_lane();
    fail("the first-cycle scenarios probe the design's internals, which a netlist build does not have");
  endtask

  task automatic first_engine();
    fail("the first-cycle scenarios probe the design's internals, which a netlist build does not have");
  endtask

  task automatic first_egress();
    fail("the first-cycle scenarios probe the design's internals, which a netlist build does not have");
  endtask

  task automatic first_eth_tx();
    fail("the first-cycle scenarios probe the design's internals, which a netlist build does not have");
  endtask

  task automatic first_rx();
    fail("the first-cycle scenarios probe the design's internals, which a netlist build does not have");
  endtask

  task automatic first_sdram();
    fail("the first-cycle scenarios probe the design's internals, which a netlist build does not have");
  endtask

  task automatic first_button();
    fail("the first-cycle scenarios probe the design's internals, which a netlist build does not have");
  endtask

`endif

  initial begin
    @(first_start);
    case (scenario)
      "first_lane": first_lane();
      "first_engine": first_engine();
      "first_egress": first_egress();
      "first_eth_tx": first_eth_tx();
      "first_rx": first_rx();
      "first_sdram": first_sdram();
      "first_button": first_button();
      default: ;
    endcase
    first_done = 1;
  end
