// Client rates, port loads and the buffer's peak write rate, measured at the pins

  // status words that tb_regs leaves out (doc/interface.rst, Status words)
  localparam int ST_EG_LATE        = 11;
  localparam int ST_EG_LATE_COUNT  = 26;
  localparam int ST_JBUF_CONFLICTS = 28;
  localparam int ST_MAC            = 32;    // + 8 port
  localparam int ST_DECAP          = 64;    // + 8 port
  localparam int MAC_RX_GOOD       = 1;
  localparam int MAC_RX_OVERRUN    = 5;
  localparam int DECAP_OVERRUN     = 3;
  localparam int PLAYOUT_LATE      = 2;

  localparam real CLIENT_BLOCKS  = 3.2e6;         // blocks/s of a narrow client at 0 ppm
  localparam real WIDE_BLOCKS    = 32.0e6;
  localparam int  WIRE_GAP       = 12;            // interframe gap, bytes
  localparam real NARROW_STEP_NS = 312.5;         // one block, the delay limit (specification, Delay)
  localparam real WIDE_STEP_NS   = 31.25;
  localparam real ETH_PPM        = 100.0;         // clock tolerance of a 1000 Mb/s port
  localparam real PEAK_NS        = 1_000_000.0;   // all four ports back to back at least this long

  // The network parks a held frame this far out and gives it its own due time
  // back at the release.
  localparam real PARK_NS = 1.0e12;

  real     rate_settle_ns = 500_000.0;
  real     rate_window_ns = 10_000_000.0;
  real     rate_scale = 1.0;
  real     hold_ns = 580_000.0;
  longint  count_offset;

  // record starts on the ingress (0) and egress (1) lane pins
  bit      rate_on;
  bit      rate_log_on;
  int      rate_idle[2][NUM_LANES];
  int      rate_rec_bits[2][NUM_LANES];
  longint  rate_starts[2][NUM_LANES];
  realtime rate_first[2][NUM_LANES];
  realtime rate_last[2][NUM_LANES];
  realtime rate_t0, rate_t1;
  // one log for all lanes, because a queue a lane in an unpacked array read back empty here
  realtime egress_log[$];
  int      egress_log_lane[$];

  initial
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      rate_idle[0][lane] = 8;
      rate_idle[1][lane] = 8;
    end

  function automatic void rate_bit(int side, int lane, logic b);
    if (rate_rec_bits[side][lane] > 0) begin
      rate_rec_bits[side][lane]--;
      rate_idle[side][lane] = 0;
      return;
    end
    if (b === 1'b1 && rate_idle[side][lane] >= 8) begin
      rate_rec_bits[side][lane] = REC_BITS - 1;
      if (rate_on) begin
        if (rate_starts[side][lane] == 0) rate_first[side][lane] = $realtime;
        rate_last[side][lane] = $realtime;
        rate_starts[side][lane]++;
      end
      if (side == 1 && rate_log_on) begin
        egress_log.push_back($realtime);
        egress_log_lane.push_back(lane);
      end
    end else if (b === 1'b0) begin
      rate_idle[side][lane]++;
    end else begin
      rate_idle[side][lane] = 0;
    end
  endfunction

  always @(posedge lane_rx_clk or negedge lane_rx_clk)
    for (int lane = 0; lane < NUM_LANES; lane++) rate_bit(0, lane, lane_rx[lane]);

  always @(posedge lane_tx_clk or negedge lane_tx_clk)
    for (int lane = 0; lane < NUM_LANES; lane++) rate_bit(1, lane, lane_tx[lane]);

  // RGMII pins, one byte a clock: byte slots, frames and their bytes
  longint  tx_slots[NUM_PORTS], tx_frames[NUM_PORTS], tx_bytes[NUM_PORTS];
  bit      tx_en_last[NUM_PORTS], tx_counted[NUM_PORTS];
  longint  rx_cycle[NUM_PORTS], rx_frames[NUM_PORTS], rx_last_start[NUM_PORTS];
  bit      rx_dv_last[NUM_PORTS];

  // back-to-back runs on the receive pins: the current one and the longest
  longint  run_frames[NUM_PORTS], best_frames[NUM_PORTS];
  realtime run_first[NUM_PORTS], best_first[NUM_PORTS], best_last[NUM_PORTS];

  function automatic void tx_edge(int p, logic en);
    if (rate_on) tx_slots[p]++;
    if (en === 1'b1 && !tx_en_last[p]) begin
      tx_counted[p] = rate_on;
      if (rate_on) tx_frames[p]++;
    end
    if (en === 1'b1 && tx_counted[p]) tx_bytes[p]++;
    tx_en_last[p] = en === 1'b1;
  endfunction

  function automatic void rx_edge(int p, logic dv);
    rx_cycle[p]++;
    if (dv === 1'b1 && !rx_dv_last[p]) begin
      rx_frames[p]++;
      if (rx_cycle[p] - rx_last_start[p] == longint'(PKT_WIRE_BYTES)) begin
        run_frames[p]++;
      end else begin
        run_frames[p] = 1;
        run_first[p] = $realtime;
      end
      rx_last_start[p] = rx_cycle[p];
      if (run_frames[p] > best_frames[p]) begin
        best_frames[p] = run_frames[p];
        best_first[p] = run_first[p];
        best_last[p] = $realtime;
      end
    end
    rx_dv_last[p] = dv === 1'b1;
  endfunction

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rate_port
    always @(posedge rgmii_txc[p]) tx_edge(p, rgmii_tx_ctl[p]);
    always @(posedge rgmii_rxc[p]) rx_edge(p, rgmii_rx_ctl[p]);
  end

  // write-port holds, seen on the decapsulators' outputs
  bit      hold_probe_on;
  longint  held_cycles[NUM_PORTS], held_longest[NUM_PORTS], held_run[NUM_PORTS], write_beats[NUM_PORTS];

`ifndef TB_NETLIST
  always @(posedge dut.clk_engine)
    if (hold_probe_on)
      for (int p = 0; p < NUM_PORTS; p++)
        if (dut.core.jw_valid[p] && !dut.core.jw_ready[p]) begin
          held_cycles[p]++;
          held_run[p]++;
          if (held_run[p] > held_longest[p]) held_longest[p] = held_run[p];
        end else begin
          held_run[p] = 0;
          if (dut.core.jw_valid[p]) write_beats[p]++;
        end
`endif

  function automatic string signed_text(real x);
    return $sformatf("%s%0.1f", x < 0 ? "-" : "+", x < 0 ? -x : x);
  endfunction

  function automatic real lane_rate(int side, int lane);
    if (rate_starts[side][lane] < 2) return 0.0;
    return real'(rate_starts[side][lane] - 1) * 1e9 / (rate_last[side][lane] - rate_first[side][lane]);
  endfunction

  function automatic real lane_span(int side, int lane);
    return rate_starts[side][lane] < 2 ? 0.0 : rate_last[side][lane] - rate_first[side][lane];
  endfunction

  function automatic real port_load(int p);
    return tx_slots[p] == 0 ? 0.0 : real'(tx_bytes[p] + WIRE_GAP * tx_frames[p]) / real'(tx_slots[p]);
  endfunction

  function automatic void setup_rates();
    case (scenario)
      "rates_narrow": begin
        // every port with three clients has one at -100, one at 0 and one at +100 ppm
        for (int c = 0; c < NUM_CLIENTS; c++) u_client.client_ppm[c] = -100.0 + 100.0 * (c % 3);
      end
      "rates_wide": begin
        setup_wide();
        rate_settle_ns = 200_000.0;
      end
      "rates_peak": begin
        setup_wide();
        delay_lc = DELAY_MAX;
      end
      default: ;
    endcase
    begin
      real window_us;
      if ($value$plusargs("rate_window_us=%f", window_us)) rate_window_ns = window_us * 1000.0;
    end
    if (plant_name == "rate") rate_scale = 1.01;
    if (plant_name == "short_hold") hold_ns = 300_000.0;
    if (plant_name == "counts") count_offset = 1;
  endfunction

  task automatic rate_window();
    foreach (rate_starts[side, lane]) rate_starts[side][lane] = 0;
    tx_slots = '{default: 0};
    tx_frames = '{default: 0};
    tx_bytes = '{default: 0};
    rate_t0 = $realtime;
    rate_on = 1;
    #(rate_window_ns);
    rate_on = 0;
    rate_t1 = $realtime;
    // the frames that started in the window end on the pins first
    #3_000;
    note($sformatf("rates measured from %0.1f us to %0.1f us", rate_t0 / 1000.0, rate_t1 / 1000.0));
  endtask

  // Record starts sit on whole lane clocks, so the first and last start of a
  // window are each off by less than one lane clock. That is the ingress
  // tolerance. An egress block may also move by one block either side of its
  // setting (specification, Delay), so the egress span can gain or lose two blocks.
  function automatic void judge_rate(string who, real nominal, real expected, real in_rate, real in_span,
                                     real out_rate, real out_span, real step_ns);
    real in_tolerance, out_tolerance;
    if (in_span <= 0 || out_span <= 0) begin
      fail($sformatf("%s: no records at the %s pins in the window", who, in_span <= 0 ? "ingress" : "egress"));
      return;
    end
    in_tolerance = expected * 2.0 * LANE_NS / in_span;
    out_tolerance = expected * (2.0 * LANE_NS + 2.0 * step_ns) / out_span;
    $display("RATE %s in %0.1f blocks/s (%s ppm) out %0.1f blocks/s (%s ppm) expected %0.1f tolerance in %0.1f out %0.1f",
             who, in_rate, signed_text((in_rate / nominal - 1.0) * 1e6), out_rate,
             signed_text((out_rate / nominal - 1.0) * 1e6), expected, in_tolerance, out_tolerance);
    if (in_rate - expected > in_tolerance || expected - in_rate > in_tolerance)
      fail($sformatf("%s ingress rate %0.1f blocks/s, expected %0.1f within %0.1f", who, in_rate, expected, in_tolerance));
    if (out_rate - expected > out_tolerance || expected - out_rate > out_tolerance)
      fail($sformatf("%s egress rate %0.1f blocks/s, expected %0.1f within %0.1f", who, out_rate, expected, out_tolerance));
  endfunction

  // A port's frames of one client in the window are its packets there, give or
  // take one, so the load is known to within one frame per stream.
  function automatic void judge_load(int p, real packets_per_s, int streams);
    real window_s = (rate_t1 - rate_t0) * 1e-9;
    real load = port_load(p);
    real expected, tolerance;
    if (tx_slots[p] == 0) begin
      fail($sformatf("port %0d: no transmit clock in the window", p));
      return;
    end
    expected = packets_per_s * window_s * real'(PKT_WIRE_BYTES) / real'(tx_slots[p]);
    tolerance = real'(streams * PKT_WIRE_BYTES) / real'(tx_slots[p]);
    $display("LOAD port %0d tx %0.2f %% expected %0.2f %% tolerance %0.2f %% (%0d frames, %0d streams, %0.1f bytes a frame)",
             p, 100.0 * load, 100.0 * expected, 100.0 * tolerance, tx_frames[p], streams,
             tx_frames[p] == 0 ? 0.0 : real'(tx_bytes[p]) / real'(tx_frames[p]));
    if (load - expected > tolerance || expected - load > tolerance)
      fail($sformatf("port %0d transmit load %0.2f %%, expected %0.2f %% within %0.2f %%", p, 100.0 * load, 100.0 * expected,
                     100.0 * tolerance));
  endfunction

  task automatic scenario_rates();
    real packets[NUM_PORTS];
    int  streams[NUM_PORTS];
    real expected;

    wait_until(traffic_start + rate_settle_ns);
    rate_window();

    if (!wide) begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        expected = CLIENT_BLOCKS * (1.0 + u_client.client_ppm[c] * 1e-6) * rate_scale;
        judge_rate($sformatf("client %0d", c), CLIENT_BLOCKS, expected, lane_rate(0, c), lane_span(0, c), lane_rate(1, c),
                   lane_span(1, c), NARROW_STEP_NS);
        packets[client_port[c]] += expected / BLOCKS_PER_PKT;
        streams[client_port[c]]++;
      end
    end else begin
      real in_rate, out_rate, in_span, out_span;
      expected = WIDE_BLOCKS * (1.0 + u_client.client_ppm[0] * 1e-6) * rate_scale;
      in_span = rate_window_ns;
      out_span = rate_window_ns;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        in_rate += lane_rate(0, lane);
        out_rate += lane_rate(1, lane);
        if (lane_span(0, lane) < in_span) in_span = lane_span(0, lane);
        if (lane_span(1, lane) < out_span) out_span = lane_span(1, lane);
      end
      judge_rate("wide", WIDE_BLOCKS, expected, in_rate, in_span, out_rate, out_span, WIDE_STEP_NS);
      packets = '{default: expected / BLOCKS_PER_PKT / NUM_PORTS};
      streams = '{default: 1};
    end
    for (int p = 0; p < NUM_PORTS; p++) judge_load(p, packets[p], streams[p]);
  endtask

  // The wide client at a 600 us setting. The network holds every port's frames
  // for hold_ns and then lets them go in order, so each receive port sends back
  // to back until its backlog has drained. A port gets 250 k packets/s and
  // drains at 383 k less that, so the run lasts 1.87 times the hold, and a hold
  // of 580 us leaves the first held frame about 12 us before its due time.
  task automatic scenario_peak();
    real     park_delay[NUM_PORTS];
    realtime release_t, start, stop;
    real     together, out_rate, out_span, expected, tolerance;

    wait_until(traffic_start + 750_000.0);
    if (check[0].last_data_time == 0) fail("wide client not playing before the hold");

`ifdef TB_NETLIST
    fail("rates_peak watches the decapsulators' write ports, which a netlist build does not probe");
`endif
    foreach (park_delay[p]) begin
      park_delay[p] = net.delay_ns[p];
      net.delay_ns[p] = PARK_NS;
    end
    note($sformatf("network holds every port's frames for %0.1f us", hold_ns / 1000.0));
    #(hold_ns);

    // a frame keeps its due time, so the held ones leave in order and back to back
    best_frames = '{default: 0};
    hold_probe_on = 1;
    rate_log_on = 1;
    release_t = $realtime;
    note_slack();
    for (int p = 0; p < NUM_PORTS; p++) begin
      foreach (net.rxq[p][i])
        if (net.rxq[p][i].due > PARK_NS / 2.0) net.rxq[p][i].due -= PARK_NS - park_delay[p];
      net.delay_ns[p] = park_delay[p];
    end
    #(1_500_000.0);
    hold_probe_on = 0;
    rate_log_on = 0;

    // the window in which all four ports were back to back
    start = release_t;
    stop = $realtime;
    for (int p = 0; p < NUM_PORTS; p++) begin
      realtime period, ends;
      if (best_frames[p] < 2) begin
        fail($sformatf("port %0d never sent two frames back to back", p));
        continue;
      end
      period = (best_last[p] - best_first[p]) / real'(best_frames[p] - 1);
      ends = best_last[p] + period;
      if (best_first[p] > start) start = best_first[p];
      if (ends < stop) stop = ends;

      // the line clock may be 100 ppm off, and each end of the run is off by less than a byte
      expected = real'(BLOCKS_PER_PKT) * 125.0e6 / real'(PKT_WIRE_BYTES);
      tolerance = expected * (ETH_PPM * 1e-6 + 2.0 * 8.0 / (ends - best_first[p]));
      $display("PEAK port %0d rx %0.1f blocks/s back to back for %0.1f us (%0d frames from %0.1f us) expected %0.1f tolerance %0.1f",
               p, real'(BLOCKS_PER_PKT) * 1e9 / period, (ends - best_first[p]) / 1000.0, best_frames[p],
               best_first[p] / 1000.0, expected, tolerance);
      together += real'(BLOCKS_PER_PKT) * 1e9 / period;
      if (real'(BLOCKS_PER_PKT) * 1e9 / period - expected > tolerance || expected - real'(BLOCKS_PER_PKT) * 1e9 / period > tolerance)
        fail($sformatf("port %0d delivers %0.1f blocks/s back to back, expected %0.1f within %0.1f", p,
                       real'(BLOCKS_PER_PKT) * 1e9 / period, expected, tolerance));
    end

    // the wide client's egress over the same window
    out_span = stop - start;
    begin
      int      n[NUM_LANES];
      realtime first[NUM_LANES], last[NUM_LANES];
      int      lane;
      n = '{default: 0};
      foreach (egress_log[i])
        if (egress_log[i] >= start && egress_log[i] <= stop) begin
          lane = egress_log_lane[i];
          if (n[lane] == 0) first[lane] = egress_log[i];
          last[lane] = egress_log[i];
          n[lane]++;
        end
      for (lane = 0; lane < NUM_LANES; lane++)
        if (n[lane] < 2) begin
          out_span = 0.0;
        end else begin
          out_rate += real'(n[lane] - 1) * 1e9 / (last[lane] - first[lane]);
          if (last[lane] - first[lane] < out_span) out_span = last[lane] - first[lane];
        end
    end
    expected = WIDE_BLOCKS * (1.0 + u_client.client_ppm[0] * 1e-6);
    tolerance = out_span <= 0 ? 0.0 : expected * (2.0 * LANE_NS + 2.0 * WIDE_STEP_NS) / out_span;
    $display("PEAK ports together %0.1f blocks/s for %0.1f us from %0.1f us, wide out %0.1f blocks/s (%s ppm) expected %0.1f tolerance %0.1f",
             together, (stop - start) / 1000.0, start / 1000.0, out_rate,
             signed_text((out_rate / WIDE_BLOCKS - 1.0) * 1e6), expected, tolerance);
    if (stop - start < PEAK_NS)
      fail($sformatf("all four ports back to back for %0.1f us, at least %0.1f us expected", (stop - start) / 1000.0,
                     PEAK_NS / 1000.0));
    if (out_span <= 0) fail("wide client played nothing while the ports were back to back");
    else if (out_rate - expected > tolerance || expected - out_rate > tolerance)
      fail($sformatf("wide client plays %0.1f blocks/s while the ports are back to back, expected %0.1f within %0.1f",
                     out_rate, expected, tolerance));
    $display("PEAK write ports held %0d %0d %0d %0d engine cycles over %0d %0d %0d %0d beats, longest %0d %0d %0d %0d (probe)",
             held_cycles[0], held_cycles[1], held_cycles[2], held_cycles[3], write_beats[0], write_beats[1],
             write_beats[2], write_beats[3], held_longest[0], held_longest[1], held_longest[2], held_longest[3]);

    peak_counters();
  endtask

  // How long before its due time the first held frame of each port has
  // reached the receive pins, when it leaves first at the release.
  function automatic void note_slack();
    real        least = -1.0;
    frame_cfg_t back = fcfg;
    // frames come back with the addresses exchanged
    back.mac_local = fcfg.mac_peer;
    back.mac_peer = fcfg.mac_local;
    for (int p = 0; p < NUM_PORTS; p++) begin
      bytes_t body;
      pkt_t   packet;
      real    slack;
      if (net.rxq[p].size() == 0) continue;
      body = net.rxq[p][0].data[0 : PKT_FRAME_BYTES - 1];
      packet = parse_frame(back, body);
      if (!packet.ok) continue;
      if (!check[0].idx_of.exists(packet.blocks[0])) continue;
      slack = check[0].in_t[check[0].idx_of[packet.blocks[0]]] + delay_lc * reference_lane_ns()
              - $realtime - real'(PKT_WIRE_BYTES) * 8.0;
      if (least < 0 || slack < least) least = slack;
    end
    $display("PEAK first held frames reach the receive pins %0.1f us before they are due, at the least",
             least / 1000.0);
  endfunction

  // Counters once the network is cut and every delivered frame has been
  // committed: each frame at the receive pins must be good, staged and
  // accepted, with no overrun, no late hand-over and no late egress record.
  // Every packet returns on its own port, so no two ports meet on one group.
  task automatic peak_counters();
    logic [31:0] value;
    longint delivered, good, accepted, sum;

    for (int p = 0; p < NUM_PORTS; p++) net.down[p] = 1;
    // polled, because a wait on a class member is evaluated before the network exists
    foreach (net.rxq[p]) while (net.rxq[p].size() != 0) #100;
    #20_000;

    for (int p = 0; p < NUM_PORTS; p++) begin
      delivered += rx_frames[p];
      host_read(status_addr(ST_MAC + 8 * p + MAC_RX_GOOD), value);
      if (longint'(value) != rx_frames[p] + count_offset)
        fail($sformatf("port %0d MAC counts %0d good frames, expected %0d, the frames at its receive pins", p, value,
                       rx_frames[p] + count_offset));
      host_read(status_addr(ST_MAC + 8 * p + MAC_RX_OVERRUN), value);
      if (longint'(value) != count_offset)
        fail($sformatf("port %0d MAC receive overruns %0d, expected %0d", p, value, count_offset));
      host_read(status_addr(ST_DECAP + 8 * p + DECAP_OVERRUN), value);
      if (longint'(value) != count_offset)
        fail($sformatf("port %0d staging overruns %0d, expected %0d", p, value, count_offset));
      $display("PEAK port %0d frames at the receive pins %0d, staging overruns %0d", p, rx_frames[p], value);
    end

    host_read(counter_addr(0, CNT_GOOD), value);
    good = longint'(value);
    host_read(counter_addr(0, CNT_ACCEPTED), value);
    accepted = longint'(value);
    if (good != delivered + count_offset || accepted != delivered + count_offset)
      fail($sformatf("%0d frames reached the receive pins, %0d were staged and %0d committed, expected %0d", delivered,
                     good, accepted, delivered + count_offset));
    for (int k = CNT_LATE; k <= CNT_REACQUIRE; k++) begin
      host_read(counter_addr(0, k), value);
      if (longint'(value) != count_offset)
        fail($sformatf("client 0 counter %0d reads %0d, expected %0d", k, value, count_offset));
    end

    for (int c = 0; c < NUM_CLIENTS; c++) begin
      host_read(playout_addr(c, PLAYOUT_LATE), value);
      sum += longint'(value);
    end
    if (sum != count_offset) fail($sformatf("%0d late hand-overs to the egress lanes, expected %0d", sum, count_offset));
    host_read(status_addr(ST_EG_LATE_COUNT), value);
    if (longint'(value) != count_offset)
      fail($sformatf("%0d egress records dropped late, expected %0d", value, count_offset));
    host_read(status_addr(ST_EG_LATE), value);
    if (value[NUM_LANES-1:0] != NUM_LANES'(count_offset))
      fail($sformatf("egress late flags %b, expected %b", value[NUM_LANES-1:0], NUM_LANES'(count_offset)));
    host_read(status_addr(ST_JBUF_CONFLICTS), value);
    if (longint'(value) != count_offset)
      fail($sformatf("%0d write beats held by another port on one group, expected %0d", value, count_offset));
    $display("PEAK committed %0d of %0d frames, late hand-overs %0d, write conflicts %0d (JBUF_CONFLICTS)",
             accepted, delivered, sum, value);
  endtask

  event rates_start;
  bit   rates_done;

  initial begin
    @(rates_start);
    if (scenario == "rates_peak") scenario_peak();
    else scenario_rates();
    rates_done = 1;
  end
