  // Loop gains written through the host port while the wide client plays, included into tb_top

  event gain_start;
  bit   gain_done;

  localparam logic [17:0] GAIN_KP_WIDE = 18'h0_4000;
  localparam logic [17:0] GAIN_KI_WIDE = 18'h0_0400;
  localparam int          GAIN_WRITES  = 600;
  localparam real         GAIN_FROM_NS = 100_000.0;
  localparam real         GAIN_TAIL_NS = 100_000.0;

  // Each write is aimed so that unit 0 first sees the new gain in this cycle of
  // an update, counted from the cycle its error is loaded. The unit multiplies
  // by ki in cycles 1 and 2 and by kp in cycles 3 and 4, so cycles 2 and 4
  // come up more often than the rest.
  localparam int GAIN_PHASES[16] = '{2, 4, 1, 3, 2, 4, 0, 5, 2, 4, -1, 6, -2, 7, 8, 9};

  // Updates of unit 0 with a negative error, whose high half is all ones, in
  // which a gain changed between its two partial products. When the loop read
  // its gains at every step, one to four such updates put the delay out of its
  // bound in each of seeds 1 to 6.
  localparam int GAIN_SPLITS_MIN = 4;

  bit          gain_watch;
  prng         gain_rng;

  // Unit 0's loop updates and the gains at its inputs. A wide packet spans 3.2
  // groups, so updates come three groups apart four times and then four apart.
  realtime     gain_update_t;
  real         gain_group_ns;
  int          gain_short_run;
  int          gain_since;
  logic [17:0] gain_kp_at[5], gain_ki_at[5];
  logic [17:0] gain_kp_seen, gain_ki_seen;
  bit          gain_negative;
  int          gain_updates, gain_met, gain_split_ki, gain_split_kp;
  realtime     gain_change_t;
  int          gain_phase_seen[int];

  function automatic void gain_setup();
    if (scenario != "loop_gains") return;
    setup_wide();
    delay_lc = 3500;
    gain_group_ns = REC_PERIOD_NOM * LANE_NS;
    gain_since = 1000;
    gain_watch = 1;
    gain_rng = new(seed + 31);
  endfunction

`ifndef TB_NETLIST
  always @(posedge dut.clk_engine) begin
    logic [17:0] kp_now, ki_now;
    realtime     spacing;
    int          groups;
    if (gain_watch && dut.rst_engine_n) begin
      kp_now = dut.core.playout.loop_kp;
      ki_now = dut.core.playout.loop_ki;

      if (dut.core.playout.gen_unit[0].unit.loop_start) begin
        spacing = $realtime - gain_update_t;
        groups = int'(spacing / gain_group_ns);
        if (gain_updates > 0 && (groups == 3 || groups == 4)) begin
          gain_group_ns = 0.875 * gain_group_ns + 0.125 * spacing / real'(groups);
          gain_short_run = groups == 4 ? 0 : gain_short_run + 1;
        end
        gain_update_t = $realtime;
        gain_updates++;
        gain_since = 0;
        gain_negative = dut.core.playout.gen_unit[0].unit.lateness[31];
      end else if (gain_since < 1000) begin
        gain_since++;
      end

      // the cycle of the update in which a new gain first reached the unit
      if (kp_now != gain_kp_seen || ki_now != gain_ki_seen) begin
        gain_change_t = $realtime;
        if (gain_since <= 12) gain_phase_seen[gain_since]++;
        else gain_phase_seen[-99]++;
      end
      gain_kp_seen = kp_now;
      gain_ki_seen = ki_now;

      if (gain_since <= 4) begin
        gain_kp_at[gain_since] = kp_now;
        gain_ki_at[gain_since] = ki_now;
      end
      if (gain_since == 4) begin
        if (gain_kp_at[4] != gain_kp_at[0] || gain_ki_at[4] != gain_ki_at[0]) gain_met++;
        if (gain_negative && gain_ki_at[1] != gain_ki_at[2]) gain_split_ki++;
        if (gain_negative && gain_kp_at[3] != gain_kp_at[4]) gain_split_kp++;
      end
    end
  end
`endif

  function automatic realtime gain_next_update(realtime after);
    realtime t = gain_update_t;
    int      run = gain_short_run;
    while (t < after) begin
      t += real'(run >= 4 ? 4 : 3) * gain_group_ns;
      run = run >= 4 ? 0 : run + 1;
    end
    return t;
  endfunction

  task automatic scenario_loop_gains();
    int          writes;
    int          aim;
    bit          is_kp, half;
    logic [17:0] value;
    real         latency_ns;
    realtime     land, call_t;
    string       phases;

    if (!$value$plusargs("gain_writes=%d", writes)) writes = GAIN_WRITES;
    if (plant_name == "few") writes = 16;
    wait_until(traffic_start + GAIN_FROM_NS);
    if (!check[0].locked) fail($sformatf("client 0 not playing data %0.0f us after the traffic started", GAIN_FROM_NS / 1000.0));

    // KP then KI, alternating between the wide defaults and half of them
    latency_ns = -1.0;
    for (int i = 0; i < writes && fail_count == 0; i++) begin
      is_kp = i % 2 == 0;
      half = (i / 2) % 2 == 0;
      value = is_kp ? GAIN_KP_WIDE : GAIN_KI_WIDE;
      if (half) value = value >> 1;
      aim = GAIN_PHASES[(i / 2) % $size(GAIN_PHASES)];

      // aim at an update a little ahead, from the writes' own latency
      if (latency_ns > 0) begin
        land = gain_next_update($realtime + latency_ns + 100.0 - real'(aim) * engine_ns()) + real'(aim) * engine_ns();
        wait_until(land - latency_ns);
      end else begin
        #(real'(gain_rng.range(0, 1000)));
      end
      call_t = $realtime;
      host_write(is_kp ? R_LOOP_KP : R_LOOP_KI, 32'(value));
      if (gain_change_t <= call_t) begin
        fail($sformatf("%s write %0d of %05h did not reach the playout units", is_kp ? "LOOP_KP" : "LOOP_KI", i, value));
        break;
      end
      latency_ns = gain_change_t - call_t;
    end
    if (writes % 4 != 0) begin
      host_write(R_LOOP_KP, 32'(GAIN_KP_WIDE));
      host_write(R_LOOP_KI, 32'(GAIN_KI_WIDE));
    end
    note($sformatf("%0d gain writes done, the last %0.0f ns from its call to the units", writes, latency_ns));
    #(GAIN_TAIL_NS);

    phases = "";
    foreach (gain_phase_seen[k])
      phases = {phases, k == -99 ? " later" : $sformatf(" %0d", k), $sformatf(":%0d", gain_phase_seen[k])};
    $display("SUMMARY gains: %0d updates of unit 0, %0d met a write, %0d with a negative error split ki, %0d split kp, first cycle of each new gain in its update%s",
             gain_updates, gain_met, gain_split_ki, gain_split_kp, phases);
    if (gain_split_ki < GAIN_SPLITS_MIN || gain_split_kp < GAIN_SPLITS_MIN)
      fail($sformatf("only %0d updates of unit 0 with a negative error had ki change between its partial products and %0d had kp, at least %0d of each expected",
                     gain_split_ki, gain_split_kp, GAIN_SPLITS_MIN));
    expect_data_after(0, $realtime - GAIN_TAIL_NS);
  endtask

  initial begin
    @(gain_start);
    if (scenario == "loop_gains") scenario_loop_gains();
    gain_done = 1;
  end
