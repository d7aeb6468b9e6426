// Top-level testbench: ple_top between the board, network and host models
`timescale 1ns / 1ps

module tb_top #(
  // 1,024 keeps the scenarios' timing. A netlist has its own value built in.
  parameter int HOLDOFF_CYCLES = 1024
);
  import ple_pkg::*;
  import tb_pkg::*;
  import tb_regs::*;

  // pins
  logic                      osc_clk, ext_ref, reset_n;
  logic [7:0]                led;
  logic                      lane_rx_clk, lane_tx_clk;
  logic [NUM_LANES-1:0]      lane_rx, lane_tx;
  logic [NUM_PORTS-1:0]      rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [4*NUM_PORTS-1:0]    rgmii_txd, rgmii_rxd;
  logic                      mdc;
  tri1                       mdio;
  logic [NUM_PORTS-1:0]      phy_rst_n;
  logic                      sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [11:0]               sdram_a;
  logic [1:0]                sdram_ba;
  logic [3:0]                sdram_dqm;
  wire  [31:0]               sdram_dq;
  wire  [7:0]                usb_d;
  logic                      usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_siwu;

`ifdef TB_NETLIST
  ple_top dut (.*);
`else
  ple_top #(.HOLDOFF_CYCLES(HOLDOFF_CYCLES)) dut (.*);
`endif

  // board
  client_emu u_client (.lane_clk(lane_rx_clk), .lane_data(lane_rx));
  egress_cap u_cap (.eg_clk(lane_tx_clk), .eg_data(lane_tx), .cut_ok(!dut.rst_egress_n));
  ft245_host u_host (.d(usb_d), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n), .rd_n(usb_rd_n), .wr_n(usb_wr_n));
  sdram_model u_sdram (.clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
                       .cas_n(sdram_cas_n), .we_n(sdram_we_n), .a(sdram_a), .ba(sdram_ba),
                       .dqm(sdram_dqm), .dq(sdram_dq));

  mdio_phy u_mdio (.mdc, .mdio);

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    rgmii_phy #(.PORT(p)) u_phy (
      .phy_rst_n (phy_rst_n[p]),
      .cut_ok    (!dut.rst_engine_n || !dut.rst_eth_tx_n),
      .txc       (rgmii_txc[p]),
      .txd       (rgmii_txd[4*p +: 4]),
      .tx_ctl    (rgmii_tx_ctl[p]),
      .rxc       (rgmii_rxc[p]),
      .rxd       (rgmii_rxd[4*p +: 4]),
      .rx_ctl    (rgmii_rx_ctl[p])
    );
  end

  // oscillator and external reference
  real osc_ppm;
  real ext_hz = 10e6;
  real ext_ppm;
  bit  ext_on = 1;

  initial begin
    longint  tick;
    realtime start;
    osc_clk = 0;
    start = $realtime;
    tick = 0;
    forever begin
      tick++;
      #(start + real'(tick) * 20.0 / (1.0 + osc_ppm * 1e-6) - $realtime);
      osc_clk = !osc_clk;
    end
  end

  // the reference restarts its own edge count whenever its frequency is changed
  real ext_hz_running;
  initial begin
    longint  tick;
    realtime start;
    real     half;
    ext_ref = 0;
    forever begin
      if (!ext_on) begin
        ext_ref = 0;
        #1000;
        continue;
      end
      ext_hz_running = ext_hz;
      half = 0.5e9 / (ext_hz * (1.0 + ext_ppm * 1e-6));
      start = $realtime;
      tick = 0;
      while (ext_on && ext_hz_running == ext_hz) begin
        tick++;
        #(start + real'(tick) * half - $realtime);
        ext_ref = !ext_ref;
      end
    end
  end

  // scenario settings
  string   scenario;
  longint  seed;
  bit      wide;
  real     delay_lc;
  real     run_ns;
  realtime traffic_start;
  bit      traffic_off;
  real     ref_ppm;              // frequency offset of the timestamp reference in use
  lab_net  net;
  stream_check check[NUM_CLIENTS];
  frame_cfg_t fcfg;
  int      client_port[NUM_CLIENTS];
  bit [NUM_CLIENTS-1:0] idle_clients;   // left disabled by configure()

  function automatic real reference_lane_ns();
    return LANE_NS / (1.0 + ref_ppm * 1e-6);
  endfunction

  // host access with a check of the reply
  task automatic host_write(logic [15:0] addr, logic [31:0] data);
    bit ok;
    u_host.reg_write(addr, data, ok);
    if (!ok) fail($sformatf("host write of %h to %h not acknowledged", data, addr));
  endtask

  task automatic host_read(logic [15:0] addr, output logic [31:0] data);
    bit ok;
    u_host.reg_read(addr, data, ok);
    if (!ok) fail($sformatf("host read of %h not acknowledged", addr));
  endtask

  task automatic configure();
    logic [31:0] value;
    logic [31:0] ports;
    logic [31:0] enables;

    host_read(R_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
    if (fail_count != 0) return;
    host_write(R_PHY_RST, 32'hF);
    host_write(R_MAC_LOCAL_LO, fcfg.mac_local[31:0]);
    host_write(R_MAC_LOCAL_HI, 32'(fcfg.mac_local[47:32]));
    host_write(R_MAC_PEER_LO, fcfg.mac_peer[31:0]);
    host_write(R_MAC_PEER_HI, 32'(fcfg.mac_peer[47:32]));
    host_write(R_TUNNEL, 32'(fcfg.tunnel));
    host_write(R_PW_BASE, 32'(fcfg.pw_base));
    host_write(R_MODE, 32'(wide));
    ports = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) ports[2*c +: 2] = 2'(client_port[c]);
    host_write(R_CLIENT_PORT, ports);
    for (int c = 0; c < NUM_CLIENTS; c++)
      if (!wide || c == 0) host_write(R_DELAY0 + 16'(4 * c), 32'(longint'(delay_lc)));
    enables = (wide ? 32'h1 : 32'h3FF) & ~32'(idle_clients);
    host_write(R_CLIENT_EN, enables);
    host_read(R_CLIENT_EN, value);
    if (value != enables) fail($sformatf("CLIENT_EN reads %h", value));
  endtask

  // defaults shared by the scenarios
  function automatic void setup_defaults();
    fcfg.mac_local = 48'h02_50_4C_45_00_01;
    fcfg.mac_peer  = 48'h02_50_4C_45_00_02;
    fcfg.tunnel    = 20'd16;
    fcfg.pw_base   = 20'd1024;
    net = new(seed + 17);
    net.cfg = fcfg;
    for (int c = 0; c < NUM_CLIENTS; c++) client_port[c] = c % NUM_PORTS;
    u_client.seed = seed;
    u_client.board_ppm = 37.0;
    for (int c = 0; c < NUM_CLIENTS; c++) u_client.client_ppm[c] = -100.0 + 200.0 * c / (NUM_CLIENTS - 1);
    u_client.skew_max = 2;
    u_client.skew_fixed = 0;
    u_cap.group_tolerance = 0;
    osc_ppm = 0;
    ext_ppm = 12.0;
    ref_ppm = osc_ppm;
    delay_lc = 6400;        // 40 us
    run_ns = 1_000_000;
    u_client.clock_on = 1;
    g_port[0].u_phy.ppm = 90;
    g_port[1].u_phy.ppm = -90;
    g_port[2].u_phy.ppm = 45;
    g_port[3].u_phy.ppm = -45;
  endfunction

  function automatic void setup_wide();
    wide = 1;
    // a returning wide lane loses eight records (four to turn live, four in the
    // deskew window), and the first may start a period after the return
    u_client.live_ns = 9 * REC_PERIOD_NOM * LANE_NS;
    delay_lc = 3200;        // 20 us
    run_ns = 500_000;
    u_client.client_ppm[0] = 100.0;
  endfunction

  task automatic start_traffic();
    int clients = wide ? 1 : NUM_CLIENTS;
    real lane_ns = reference_lane_ns();
    if (traffic_off) return;
    u_client.wide = wide;
    u_cap.wide = wide;
    net.wide = wide;
    for (int c = 0; c < clients; c++) begin
      if (idle_clients[c]) continue;
      check[c] = new($sformatf("client %0d", c), wide, delay_lc, lane_ns);
      u_client.sink[c] = check[c];
      u_cap.sink[c] = check[c];
      net.sink[c] = check[c];
    end
`ifdef TB_MODEL
    if (mirror != null) net.listener = mirror;
`endif
    g_port[0].u_phy.net = net;
    g_port[1].u_phy.net = net;
    g_port[2].u_phy.net = net;
    g_port[3].u_phy.net = net;
    g_port[0].u_phy.enable = 1;
    g_port[1].u_phy.enable = 1;
    g_port[2].u_phy.enable = 1;
    g_port[3].u_phy.enable = 1;
    u_cap.enable = 1;
    u_client.enable = 1;
    traffic_start = $realtime;
  endtask

  // Reset one domain alone through RST_REQ. The register access that follows is
  // queued while the domain is still in reset, so that it reaches the engine as
  // soon as the reset ends, and traffic keeps every port busy across the release.
  task automatic reset_domain(int bit_index, string what);
    logic [31:0] value;
    realtime t0 = $realtime;
    foreach (check[c]) if (check[c] != null) check[c].disturb(t0 - 12_000.0, t0 + 20_000.0);
    host_write(R_RST_REQ, 32'(1) << bit_index);
    host_read(R_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h right after the %s reset", value, what));
    note($sformatf("%s reset requested at %0t, register access done at %0t", what, t0, $realtime));
  endtask

  // reset release monitors
  realtime engine_release, egress_release;
  int      engine_resets, egress_resets;

  // Hold-off. From every release of the engine reset, power-up included, the
  // encapsulators take no channel for HOLDOFF_CYCLES engine cycles. A channel's
  // first packet then needs 32 blocks from the bus, which carries one a cycle at
  // most, and 76 words into the MAC, which starts a frame only once its last word
  // is stored. So no frame can start within HOLDOFF_CYCLES + 108 cycles of the
  // release, and every later latency only adds to that.
  localparam int FIRST_FRAME_CYCLES = BLOCKS_PER_PKT + (PKT_FRAME_BYTES + 3) / 4;

  // A packet fills in 10.2 us at most, and its frame can wait behind the first
  // frames of two other clients on its port (2 x 2.61 us) and then take 1.52 us
  // into the MAC and 2.61 us on the wire. At power-up the lanes also take about
  // ten record periods to turn live.
  localparam real RESUME_NS = 25_000.0;

  longint  holdoff_expected = longint'(HOLDOFF_CYCLES);
  longint  engine_cycles;
  longint  release_cycle;
  realtime engine_reset_t;
  realtime holdoff_end;
  bit      resume_pending;
  longint  sent_at_release[NUM_CLIENTS];
  longint  first_frame[NUM_PORTS];
  longint  shortest_gap = -1;
  int      resumed;

  function automatic real engine_ns();
    return 20.0 / (1.0 + osc_ppm * 1e-6);
  endfunction

  // An engine reset loses every packet in assembly, staged or queued, so a block
  // that entered up to ENGINE_HOLD_NS before it may be missing. That covers a
  // block waiting while its packet fills (32 records, 10 us), two frames of the
  // port's other clients ahead of its own and its own frame (3 x 2.61 us).
  // Sequence numbers start afresh after the release. The new epoch begins at the
  // release, because a frame already on the wire can still end whole while the
  // engine is in reset.
  localparam real ENGINE_HOLD_NS = 20_000.0;

  always @(negedge dut.rst_engine_n) begin
    engine_reset_t = $realtime;
    if (resume_pending && traffic_start > 0)
      fail($sformatf("engine reset again at %0t, before the clients could resume after the hold-off of the release at %0t",
                     $realtime, engine_release));
    resume_pending = 0;
    if (traffic_start > 0)
      foreach (check[c])
        if (check[c] != null) check[c].disturb($realtime - ENGINE_HOLD_NS, $realtime);
  end

  // No packet is built until the hold-off after the release has ended.
  always @(posedge dut.rst_engine_n) begin
    engine_release = $realtime;
    engine_resets++;
    release_cycle = engine_cycles;
    holdoff_end = $realtime + real'(holdoff_expected) * engine_ns();
    first_frame = '{default: -1};
    sent_at_release = '{default: 0};
    foreach (check[c])
      if (check[c] != null) begin
        sent_at_release[c] = check[c].packets_tx;
        check[c].disturb(engine_reset_t, holdoff_end);
        check[c].new_epoch();
      end
    resume_pending = 1;
  end

  // Blocks that the encapsulators' bus register loads in the hold-off must never
  // be sent. A count that reaches HOLDOFF_CYCLES on edge H after the release lets
  // the first packet take the block loaded on edge H + 1, and one edge is left
  // for a count that starts an edge sooner.
  always @(posedge dut.clk_engine) begin
    engine_cycles++;
`ifndef TB_NETLIST
    if (dut.rst_engine_n && dut.core.bb_valid && engine_cycles - release_cycle < holdoff_expected)
      hold_block(int'(dut.core.bb_client), dut.core.bb_blk_enc, engine_cycles - release_cycle);
    if (dut.rst_engine_n && dut.core.bb_valid && release_waiting != 0 && engine_cycles - channel_release < held_window)
      hold_waiting(int'(dut.core.bb_client), dut.core.bb_blk_enc, engine_cycles - channel_release);
`endif
  end

  function automatic void hold_block(int client, blk_t b, longint cycle);
    stream_check sc;
    if (client >= NUM_CLIENTS || b == BLK_FILL || b == BLK_LOST) return;
    sc = check[client];
    if (sc != null) sc.held[b] = cycle;
  endfunction

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_holdoff
    always @(g_port[p].u_phy.tx_started) frame_started(p);
  end

  // A frame that starts while the engine is in reset is cut, and the PHY model drops it.
  function automatic void frame_started(int port);
    longint gap = engine_cycles - release_cycle;
    if (watch != null) watch.start_cycle[port] = engine_cycles;
    if (engine_resets == 0 || !dut.rst_engine_n) return;
    if (first_frame[port] < 0) begin
      first_frame[port] = gap;
      if (shortest_gap < 0 || gap < shortest_gap) shortest_gap = gap;
    end
    if (gap < holdoff_expected + longint'(FIRST_FRAME_CYCLES))
      fail($sformatf("port %0d frame started %0d engine cycles after the engine reset's release, within the hold-off of %0d and the %0d cycles of a first packet",
                     port, gap, holdoff_expected, FIRST_FRAME_CYCLES));
  endfunction

  // Once the hold-off has ended with the clients enabled, every running client
  // and each of their ports must send again.
  function automatic realtime resume_deadline();
    return (holdoff_end > traffic_start ? holdoff_end : traffic_start) + RESUME_NS;
  endfunction

  function automatic void check_resumed();
    bit port_used[NUM_PORTS];
    int running[NUM_PORTS];
    int quiet[NUM_PORTS];
    resume_pending = 0;
    resumed++;
    foreach (check[c])
      if (check[c] != null) begin
        int port = wide ? 0 : client_port[c];
        if (wide) port_used = '{default: 1};
        else port_used[port] = 1;
        running[port]++;
        if (check[c].packets_tx == sent_at_release[c]) quiet[port]++;
      end

    // clients beyond the three channels of a port wait, and only they
    foreach (check[c])
      if (check[c] != null) begin
        int port = wide ? 0 : client_port[c];
        if (check[c].packets_tx == sent_at_release[c] && quiet[port] > running[port] - PORT_CHANNELS)
          fail($sformatf("client %0d sent no packet within %0.1f us of the hold-off's end at %0t",
                         c, RESUME_NS / 1000.0, holdoff_end));
      end
    foreach (port_used[p])
      if (port_used[p] && first_frame[p] < 0)
        fail($sformatf("port %0d sent no frame within %0.1f us of the hold-off's end at %0t",
                       p, RESUME_NS / 1000.0, holdoff_end));
    note($sformatf("hold-off of %0d cycles from the release at %0t: first frames %0d %0d %0d %0d engine cycles after it",
                   holdoff_expected, engine_release, first_frame[0], first_frame[1], first_frame[2], first_frame[3]));
  endfunction

  initial forever begin
    #1000;
    if (resume_pending && traffic_start > 0 && $realtime >= resume_deadline()) check_resumed();
  end

  always @(posedge dut.rst_egress_n) begin
    egress_release = $realtime;
    egress_resets++;
  end

  // Channel releases. Disabling a client or changing the mode takes channels
  // away, and the hold-off starts again in the cycle in which the register takes
  // the new value. Until it ends the clients in release_waiting get no channel,
  // while the others keep theirs and packets built before the release may still
  // leave.
  localparam int PORT_CHANNELS = 3;

  longint  release_window = longint'(HOLDOFF_CYCLES);
  longint  held_window = longint'(HOLDOFF_CYCLES);
  longint  channel_release;
  realtime channel_release_t;
  realtime release_end;
  realtime release_end_actual;
  string   release_what;
  bit [NUM_CLIENTS-1:0] release_waiting;
  bit [NUM_CLIENTS-1:0] next_waiting;
  bit      release_armed;
  string   plant_name;

  // Frames against the last release. One that starts inside the hold-off and
  // its first-packet latency may carry a waiting client only if the packet was
  // built before the release, which the pin time of its last block shows.
  class frame_watch extends tb_listener;
    frame_cfg_t cfg;
    realtime    pin_time[blk_t];
    longint     start_cycle[NUM_PORTS];
    longint     released_at = -1;
    realtime    release_t;
    logic [NUM_CLIENTS-1:0] waiting;
    longint     window;
    string      cause;
    longint     old_frames;

    virtual function void record(int lane, longint clock, realtime t_pin, blk_t b);
      if (b != BLK_LOST && b != BLK_FILL) pin_time[b] = t_pin;
    endfunction

    virtual function void transmitted(int port, const ref bytes_t frame);
      pkt_t    p;
      realtime last = -1.0;
      longint  gap = start_cycle[port] - released_at;
      if (released_at < 0 || gap < 0 || gap >= window) return;
      p = parse_frame(cfg, frame);
      if (!p.ok || !waiting[p.client]) return;
      foreach (p.blocks[i])
        if (pin_time.exists(p.blocks[i]) && pin_time[p.blocks[i]] > last) last = pin_time[p.blocks[i]];
      if (last < 0) begin
        fail($sformatf("port %0d frame of client %0d started %0d engine cycles after %s and carries no block seen at the pins",
                       port, p.client, gap, cause));
        return;
      end
      if (last < release_t) begin
        old_frames++;
        return;
      end
      fail($sformatf("port %0d frame of client %0d started %0d engine cycles after %s, within the hold-off of %0d and the %0d cycles of a first packet",
                     port, p.client, gap, cause, window - longint'(FIRST_FRAME_CYCLES), FIRST_FRAME_CYCLES));
    endfunction
  endclass

  frame_watch watch;

`ifndef TB_NETLIST
  always @(dut.core.cfg.client_en or dut.core.cfg.wide)
    if (release_armed) begin
      release_armed = 0;
      channel_release = engine_cycles;
      channel_release_t = $realtime;
      release_waiting = next_waiting;
      if (watch != null) begin
        watch.released_at = engine_cycles;
        watch.release_t = $realtime;
        watch.waiting = next_waiting;
        watch.window = release_window + longint'(FIRST_FRAME_CYCLES);
        watch.cause = release_what;
      end
    end
`endif

  function automatic void hold_waiting(int client, blk_t b, longint cycle);
    if (client < NUM_CLIENTS) if (release_waiting[client]) hold_block(client, b, cycle);
  endfunction

  // Write a register that takes channels away. The clients in waiting have no
  // channel from then until the hold-off has ended.
  task automatic release_channels(logic [15:0] addr, logic [31:0] value, logic [NUM_CLIENTS-1:0] waiting, string what);
`ifdef TB_NETLIST
    fail($sformatf("%s: a release is timed on the engine's registers, which a netlist build does not probe", what));
`else
    if (watch == null) begin
      fail($sformatf("%s: no frame watch in this scenario", what));
      return;
    end
    release_what = what;
    next_waiting = waiting;
    foreach (check[c]) if (check[c] != null) if (waiting[c]) check[c].hold_cause = what;
    release_armed = 1;
    host_write(addr, value);
    if (release_armed) begin
      release_armed = 0;
      fail($sformatf("%s: the register kept its value through the write", what));
      return;
    end
    release_end = channel_release_t + real'(release_window) * engine_ns();
    release_end_actual = channel_release_t + real'(HOLDOFF_CYCLES) * engine_ns();
    note($sformatf("%s at %0t, engine cycle %0d, hold-off expected until %0t", what, channel_release_t,
                   channel_release, release_end));
`endif
  endtask

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // Every client in clients must send again within RESUME_NS of the hold-off's end.
  function automatic void expect_sent_since(logic [NUM_CLIENTS-1:0] clients, const ref longint sent[NUM_CLIENTS]);
    foreach (check[c])
      if (clients[c] && check[c].packets_tx == sent[c])
        fail($sformatf("client %0d sent no packet within %0.1f us of the hold-off's end after %s",
                       c, RESUME_NS / 1000.0, release_what));
  endfunction

  task automatic expect_state(int client, int bit_index, bit value, string when);
    logic [31:0] state;
    string name;
    if (bit_index == REFUSED_BIT) name = "refused";
    else name = "acquired";
    host_read(playout_addr(client, PLAYOUT_STATE), state);
    if (state[bit_index] != value)
      fail($sformatf("client %0d PLAYOUT +5 reads %h %s, expected its %s bit %b", client, state, when, name, value));
  endtask

  function automatic string client_list(const ref int clients[$]);
    string text;
    if (clients.size() == 0) return "none";
    foreach (clients[i]) text = i == 0 ? $sformatf("%0d", clients[i]) : $sformatf("%s, %0d", text, clients[i]);
    return text;
  endfunction

`ifdef TB_MODEL
  // The reference model beside the design, started at the common-phase release
  // with the configuration that configure() writes.
  import tb_model_check::*;
  model_check mirror;
  bit         model_on;
  longint     lane_clock_at_reset;

  always @(posedge dut.rst_lane_n) lane_clock_at_reset = u_client.clock_count;

  // Null tests are kept out of logical operators, where this simulator gets them wrong.
  always @(posedge dut.rst_engine_n) begin
    if (mirror == null) if (model_on) begin
      mirror = new(wide, osc_ppm);
      for (int c = 0; c < NUM_CLIENTS; c++)
        mirror.set_client(c, !wide || c == 0, client_port[c], longint'(delay_lc));
      mirror.set_holdoff(longint'(HOLDOFF_CYCLES));
      mirror.lane_clock_base = lane_clock_at_reset;
      // the timebase counts from zero after an engine reset
      mirror.start(fcfg, $realtime, 0);
      u_client.listener = mirror;
      u_cap.listener = mirror;
      g_port[0].u_phy.listener = mirror;
      g_port[1].u_phy.listener = mirror;
      g_port[2].u_phy.listener = mirror;
      g_port[3].u_phy.listener = mirror;
    end
  end

  always @(posedge dut.clk_engine) if (mirror != null) mirror.step();
`endif

`include "tb/tb_rates.svh"
`include "tb/tb_meet.svh"
`include "tb/tb_slots.svh"
`include "tb/tb_gains.svh"

  // scenario knobs, set before the engine is configured
  function automatic void setup_scenario();
    case (scenario)
      "wide", "model_wide", "first_lane2": setup_wide();
      "model_narrow": run_ns = 600_000;
      "loss":      net.loss_ppm = 30_000;
      "reorder": begin
        net.reorder_ppm = 50_000;
        net.jitter_ns = 1_000;
      end
      "duplicate": net.dup_ppm = 50_000;
      "bad_fcs":   net.badfcs_ppm = 30_000;
      "loss_wide": begin
        setup_wide();
        net.loss_ppm = 20_000;
        net.reorder_ppm = 20_000;
        net.dup_ppm = 20_000;
        net.badfcs_ppm = 10_000;
      end
      "lane_drop_wide": begin
        setup_wide();
        run_ns = 600_000;
      end
      "reset_engine_wide": setup_wide();
      "wrap_wide_rx": begin
        // sequence numbers on the wire start 650 packets before the wrap
        setup_wide();
        delay_lc = DELAY_MAX;
        run_ns = 1_700_000;
        net.seq_shift[0] = 65536 - 650;
      end
      "wrap_wide_long": begin
        setup_wide();
        delay_lc = DELAY_MAX;
        run_ns = 132_000_000;
      end
      "ref_change_wide": begin
        setup_wide();
        run_ns = 30_000_000;
      end
      "ext_ref_20mhz": begin
        // the planted fault leaves the input at 10 MHz, which must then be taken
        ext_hz = $test$plusargs("plant_ref10") ? 10e6 : 20e6;
        traffic_off = 1;
      end
      "mdio", "ref_flag": traffic_off = 1;
      "counters": begin
        net.loss_ppm = 30_000;
        net.dup_ppm = 50_000;
        run_ns = 500_000;
      end
      "trace_lost": net.loss_ppm = 100_000;
      default: ;
    endcase
    if (scenario == "ref_flag") ext_on = 0;
    if (scenario inside {"rates_narrow", "rates_wide", "rates_peak"}) setup_rates();
    if (scenario inside {"trace", "trace_lost", "capture", "inject_egress", "inject_ingress"}) begin
      pins = new(TRACED);
      u_client.listener = pins;
      u_cap.listener = pins;
      if ($test$plusargs("plant")) plant_shift = 1;
    end
    if (scenario == "first_lane2") net.gate_first_lane = 2;
    if (scenario inside {"reenable", "reenable_full", "mode_narrow", "mode_wide", "refused"}) begin
      watch = new;
      watch.cfg = fcfg;
      u_client.listener = watch;
      net.listener = watch;
      if (plant_name == "release") release_window = 2 * longint'(HOLDOFF_CYCLES);
      if (plant_name == "held") held_window = longint'(HOLDOFF_CYCLES) + 64;
    end
    if (scenario == "mode_narrow") setup_wide();
    if (scenario == "mode_wide") idle_clients[0] = 1;
    if (scenario == "refused") client_port[SHARED_PORT_GUEST] = SHARED_PORT;
    setup_first();
    setup_meet();
    setup_access_meet();
    hp_setup();
    rcv_setup();
    slot_setup();
    gain_setup();
  endfunction

  // timeline
  task automatic run_scenario();
    start_traffic();
    case (scenario)
      "narrow_ppm", "wide", "model_narrow", "model_wide", "loss", "reorder", "duplicate", "bad_fcs",
      "loss_wide", "first_lane2":
        #(run_ns);
      "lane_drop_narrow": begin
        #300_000;
        u_client.drop_lane(3, 1);
        u_client.drop_lane(6, 2);
        #100_000;
        u_client.restore_lane(3);
        u_client.restore_lane(6);
        #50_000;
        expect_lane_sticky(3);
        expect_lane_sticky(6);
        #(run_ns - 450_000);
        expect_fill(3);
        expect_fill(6);
      end
      "lane_drop_wide": begin
        #200_000;
        u_client.drop_lane(4, 1);
        #100_000;
        u_client.restore_lane(4);
        #50_000;
        expect_lane_sticky(4);
        #(run_ns - 350_000);
        expect_fill(0);
      end
      "wrap_wide_rx", "wrap_wide_long": begin
        #(run_ns);
        expect_no_lost(0);
      end
      "reset_egress": begin
        #350_000;
        reset_domain(RST_EGRESS, "egress");
        #(run_ns - 350_000);
        expect_release(egress_resets, 2, "egress");
      end
      "reset_engine": begin
        #350_000;
        reset_domain(RST_ENGINE, "engine");
        #(run_ns - 350_000);
        expect_release(engine_resets, 2, "engine");
      end
      "reset_engine_wide": begin
        #200_000;
        reset_domain(RST_ENGINE, "engine");
        #(run_ns - 200_000);
        expect_release(engine_resets, 2, "engine");
        expect_data_after(0, holdoff_end);
      end
      "holdoff_full": begin
        // the clients are enabled inside the power-up hold-off
        #(holdoff_end + 300_000.0 - $realtime);
        for (int c = 0; c < NUM_CLIENTS; c++) expect_data_after(c, holdoff_end);
        reset_domain(RST_ENGINE, "engine");
        wait (engine_resets == 2);
        #(holdoff_end + 300_000.0 - $realtime);
        expect_release(engine_resets, 2, "engine");
        if (resumed != 2) fail($sformatf("clients resumed after %0d of 2 hold-offs", resumed));
        for (int c = 0; c < NUM_CLIENTS; c++) expect_data_after(c, holdoff_end);
      end
      "reset_replay": begin
        #250_000;
        reset_domain(RST_LANE, "lane");
        #150_000;
        reset_domain(RST_ETH_TX, "Ethernet transmit");
        #150_000;
        reset_domain(RST_ETH_RX0 + 1, "receive port 1");
        #(run_ns - 550_000);
      end
      "port_down": begin
        #300_000;
        net.down[1] = 1;
        #150_000;
        net.down[1] = 0;
        #(run_ns - 450_000);
      end
      "reacquire": begin
        #300_000;
        net.down[2] = 1;
        #100_000;
        check[2].allow_resync_until($realtime + 400_000.0);
        net.seq_shift[2] = -1000;
        net.down[2] = 0;
        #(run_ns - 400_000);
        expect_data_after(2, 500_000.0);
      end
      "ext_ref_20mhz": begin
        // monitors judge a clock over whole 5.24 ms windows, so each request waits two
        #(11_000_000.0 - $realtime);
        expect_reference_refused();
        ext_hz = 10e6;
        #11_000_000;
        host_write(R_REF_REQ, REF_EXT);
        #20_000;
        expect_reference(REF_EXT);
      end
      "ref_change_wide": begin
        // the lane clock is in range after two whole monitor windows
        #(11_000_000.0 - $realtime);

        // Start-up keeps its settling time, because the client acquires on start-up
        // fill and the loop then removes a phase step of up to half a record period.
        // Every block from the request on is judged.
        check[0].settle_ns = 0;
        host_write(R_REF_REQ, REF_LANE);
        ref_ppm = u_client.board_ppm;
        check[0].lc_ns = reference_lane_ns();
        #20_000;
        expect_reference(REF_LANE);
        #(run_ns - 11_000_000.0);
      end
      "mdio", "ref_flag", "counters", "trace", "trace_lost", "capture", "inject_egress",
      "inject_ingress", "reenable", "reenable_full", "mode_narrow", "mode_wide", "refused": begin
        -> unit_start;
        wait (unit_done);
      end
      "first_lane", "first_engine", "first_egress", "first_eth_tx", "first_rx", "first_sdram", "first_button": begin
        -> first_start;
        wait (first_done);
      end
      "meet_counter_reset", "meet_mdio_busy": begin
        -> access_meet_start;
        wait (access_meet_done);
      end
      "rates_narrow", "rates_wide", "rates_peak": begin
        -> rates_start;
        wait (rates_done);
      end
      "meet_mode_client0", "meet_reset_two": begin
        -> meet_start;
        wait (meet_done);
      end
      "meet_port_move", "meet_port_move_full", "meet_enable_swap", "meet_capture_rearm", "meet_trace_capture", "meet_inject_in_restart",
      "meet_inject_eg_restart": begin
        -> hp_start;
        wait (hp_done);
      end
      "lane_clock_stop", "lane_reset_repeat", "fill_first_block", "mode_deskew", "button_egress": begin
        -> rcv_start;
        wait (rcv_done);
      end
      "slot_wide_lead", "slot_reacquire_order", "slot_reacquire_reverse", "slot_late_copies",
      "slot_mode_staged_wide", "slot_mode_repeat", "slot_mode_aim55": begin
        -> slot_start;
        wait (slot_done);
      end
      "loop_gains": begin
        -> gain_start;
        wait (gain_done);
      end
      default: fail($sformatf("unknown scenario %s", scenario));
    endcase
  endtask

  function automatic void expect_fill(int c);
    if (check[c].fill_out == 0) fail($sformatf("client %0d: no fill blocks while its lane was down", c));
  endfunction

  function automatic void expect_no_lost(int c);
    if (check[c].packets_lost_expected != 0 || check[c].lost_out > check[c].pre_lost)
      fail($sformatf("client %0d: %0d lost blocks with no network loss", c, check[c].lost_out - check[c].pre_lost));
  endfunction

  function automatic void expect_release(int count, int want, string what);
    if (count < want) fail($sformatf("%s reset released %0d times, expected %0d", what, count, want));
  endfunction

  function automatic void expect_data_after(int c, realtime t);
    if (check[c].last_data_time < t)
      fail($sformatf("client %0d: no data after %0t, it never reacquired", c, t));
  endfunction

  // a 20 MHz clock on the 10 MHz input must be refused and the oscillator kept,
  // and the same input at 10 MHz accepted afterwards
  task automatic expect_reference_refused();
    logic [31:0] value;
    host_write(R_REF_REQ, REF_EXT);
    #20_000;
    host_read(status_addr(ST_REF), value);
    if (value[1:0] != 2'(REF_OSC))
      fail($sformatf("reference %0d in use after a request for a 20 MHz external input", value[1:0]));
    if (!value[REF_FAIL_BIT]) fail("refused reference request left no sticky flag");
  endtask

  task automatic expect_reference(int source);
    logic [31:0] value;
    host_read(status_addr(ST_REF), value);
    if (value[1:0] != 2'(source)) fail($sformatf("reference %0d in use, %0d requested", value[1:0], source));
  endtask

  // a dropped lane leaves a sticky error bit, which a write of ones clears
  task automatic expect_lane_sticky(int lane);
    logic [31:0] value;
    host_read(status_addr(ST_LANE + lane), value);
    if (value[3:0] == 0) fail($sformatf("lane %0d was dropped but no sticky bit is set (%h)", lane, value));
    host_write(status_addr(ST_LANE + lane), 32'hF);
    host_read(status_addr(ST_LANE + lane), value);
    if (value[3:0] != 0) fail($sformatf("lane %0d sticky bits %b stay set after a clear", lane, value[3:0]));
    if (!value[8]) fail($sformatf("lane %0d is not live after its return", lane));
  endtask


  // One client disabled and enabled again at once, well inside the hold-off.
  // Its new stream must start only after the hold-off and play again, while the
  // other clients keep their channels and lose nothing.
  localparam int REENABLED = 5;

  task automatic scenario_reenable(int client);
    logic [31:0] enables = 32'h3FF;
    logic [NUM_CLIENTS-1:0] one = NUM_CLIENTS'(1) << client;
    longint  sent[NUM_CLIENTS];
    longint  least;
    longint  back;
    realtime judged;

    // Its partial packet and any built packet not yet started are dropped at the
    // release, which reaches back as far as an engine reset does. The far end
    // flushes the client at once, so the window opens before the write.
    check[client].disturb($realtime - ENGINE_HOLD_NS, $realtime + real'(release_window) * engine_ns());
    foreach (check[c]) sent[c] = check[c].packets_tx;
    release_channels(R_CLIENT_EN, enables & ~32'(one), one, $sformatf("client %0d disabled", client));
    if (plant_name != "no_enable") host_write(R_CLIENT_EN, enables);
    back = engine_cycles - channel_release;
    note($sformatf("client %0d enabled again %0d engine cycles after its release", client, back));
    if (back >= release_window) fail($sformatf("client %0d was enabled again only %0d cycles after its release", client, back));
    check[client].disturb(channel_release_t - ENGINE_HOLD_NS, release_end);

    // the others send on through the hold-off
    wait_until(release_end);
    least = longint'($floor(real'(release_window) * engine_ns() / (BLOCKS_PER_PKT * REC_PERIOD_MAX * LANE_NS))) - 1;
    if (plant_name == "keep") least += 2;
    foreach (check[c])
      if (c != client && check[c].packets_tx - sent[c] < least)
        fail($sformatf("client %0d sent %0d packets in the hold-off after %s, at least %0d expected",
                       c, check[c].packets_tx - sent[c], release_what, least));

    // The new stream starts at sequence 0. Its first frame cannot start before
    // the hold-off's end, by which time the old frames have left.
    wait_until(release_end_actual);
    check[client].new_epoch();
    sent[client] = check[client].packets_tx;
    #(RESUME_NS);
    expect_sent_since(one, sent);

    // judged like any client from the end of its restart window on
    judged = check[client].resync_until;
    wait_until(judged + 100_000.0);
    expect_data_after(client, judged);
    expect_state(client, ACQUIRED_BIT, 1, "at the end");
    expect_state(client, REFUSED_BIT, 0, "at the end");
    note_counters(client);
    note($sformatf("%0d frames of the old stream left inside the hold-off", watch.old_frames));
  endtask

  // Wide to narrow in mid-traffic. All channels are released together, and the
  // ten narrow clients get theirs when the hold-off ends.
  localparam real NARROW_DELAY_LC = 6400;

  task automatic scenario_mode_narrow();
    stream_check wide_check = check[0];
    stream_check narrow[NUM_CLIENTS];
    real     lane_ns = reference_lane_ns();
    longint  sent[NUM_CLIENTS];
    realtime judged;

    // narrow settings first, which the wide client does not use
    for (int c = 1; c < NUM_CLIENTS; c++) host_write(R_DELAY0 + 16'(4 * c), 32'(longint'(NARROW_DELAY_LC)));
    host_write(R_CLIENT_EN, 32'h3FF);

    wide_check.disturb($realtime - ENGINE_HOLD_NS, $realtime + run_ns);
    release_channels(R_MODE, 32'h0, '1, "the change to narrow");
    host_write(R_DELAY0, 32'(longint'(NARROW_DELAY_LC)));

    // The egress of the old mode is no longer checked. Ingress and egress go to
    // the narrow checks at once, the network only after the hold-off, because
    // frames of the wide client can still leave until then.
    u_cap.sink[0] = null;
    u_cap.wide = 0;
    foreach (narrow[c]) begin
      narrow[c] = new($sformatf("client %0d", c), 0, NARROW_DELAY_LC, lane_ns);
      narrow[c].hold_cause = release_what;
      narrow[c].disturb(channel_release_t, release_end);
    end
    u_client.leave_wide();
    foreach (narrow[c]) begin
      u_client.sink[c] = narrow[c];
      u_cap.sink[c] = narrow[c];
      check[c] = narrow[c];
    end

    wait_until(release_end_actual);
    note($sformatf("wide client after the change: %0d frames of the old stream left inside the hold-off",
                   watch.old_frames));
    wide_check.final_check();
    wide_check.summary();
    net.wide = 0;
    wide = 0;
    foreach (narrow[c]) begin
      net.sink[c] = narrow[c];
      sent[c] = 0;
    end
    wait_until(release_end + RESUME_NS);
    expect_sent_since('1, sent);

    judged = narrow[0].resync_until;
    wait_until(judged + 100_000.0);
    for (int c = 0; c < NUM_CLIENTS; c++) expect_data_after(c, judged);
    expect_state(0, ACQUIRED_BIT, 1, "at the end");
    note_counters(0);
  endtask

  // Narrow to wide in mid-traffic, with client 0 idle in narrow mode so that
  // the narrow frames still on their way are misdirected in wide mode. The
  // client is enabled inside the hold-off.
  task automatic scenario_mode_wide();
    stream_check wide_check;
    real lane_ns = reference_lane_ns();
    realtime judged;
    longint  sent[NUM_CLIENTS];

    for (int c = 1; c < NUM_CLIENTS; c++) check[c].disturb($realtime - ENGINE_HOLD_NS, $realtime + run_ns);
    release_channels(R_MODE, 32'h1, '1, "the change to wide");
    host_write(R_CLIENT_EN, 32'h1);

    // The narrow egress is no longer checked, and the board sends the wide
    // client from the next group period on.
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
    check[0] = wide_check;

    // Frames of the narrow clients can leave until the hold-off's end, and by
    // then unit 0 drives every egress lane.
    wait_until(release_end_actual);
    note($sformatf("narrow clients after the change: %0d frames of the old streams left inside the hold-off",
                   watch.old_frames));
    for (int c = 1; c < NUM_CLIENTS; c++) begin
      check[c].final_check();
      check[c].summary();
      check[c] = null;
      net.sink[c] = null;
    end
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
  endtask

  task automatic note_counters(int client);
    logic [31:0] count[8];
    for (int k = 0; k < 8; k++) host_read(counter_addr(client, k), count[k]);
    note($sformatf("client %0d counters sent %0d good %0d accepted %0d late %0d duplicate %0d beyond %0d reacquired %0d",
                   client, count[CNT_SENT], count[CNT_GOOD], count[CNT_ACCEPTED], count[CNT_LATE],
                   count[CNT_DUPLICATE], count[CNT_BEYOND], count[CNT_REACQUIRE]));
  endtask

  // Four narrow clients on one port. One waits with its refused bit set while
  // the others are served, and it takes the channel that a disabled client
  // frees once the hold-off has ended.
  localparam int SHARED_PORT = 1;
  localparam int SHARED_PORT_GUEST = 2;

  task automatic scenario_refused();
    int sharing[$];
    int flagged[$];
    int waiting, freed, judged;
    logic [31:0] state;
    logic [31:0] count;
    longint  sent[NUM_CLIENTS];
    longint  first_useq;
    realtime settled;

    foreach (client_port[c]) if (client_port[c] == SHARED_PORT) sharing.push_back(c);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      host_read(playout_addr(c, PLAYOUT_STATE), state);
      if (state[REFUSED_BIT]) flagged.push_back(c);
    end
    if (plant_name == "none") begin
      if (flagged.size() != 0) fail($sformatf("clients %s refused a channel, expected none", client_list(flagged)));
    end else if (flagged.size() != 1 || !(flagged[0] inside {sharing}))
      fail($sformatf("clients %s refused a channel, expected one of %s on port %0d", client_list(flagged),
                     client_list(sharing), SHARED_PORT));
    if (flagged.size() != 1) return;
    waiting = flagged[0];
    note($sformatf("client %0d waits for a channel on port %0d", waiting, SHARED_PORT));

    // none of its packets may have been sent
    judged = waiting;
    if (plant_name == "served") judged = sharing[0] == waiting ? sharing[1] : sharing[0];
    host_read(counter_addr(judged, CNT_SENT), count);
    if (check[judged].packets_tx != 0 || count != 0)
      fail($sformatf("client %0d waits for a channel, yet %0d of its packets left the pins and %0d were counted as sent",
                     judged, check[judged].packets_tx, count));

    // free one of the three channels
    freed = sharing[0] == waiting ? sharing[1] : sharing[0];
    check[freed].disturb($realtime - ENGINE_HOLD_NS, $realtime + run_ns);
    check[waiting].first_seq_any = 1;
    foreach (check[c]) sent[c] = check[c].packets_tx;
    release_channels(R_CLIENT_EN, 32'h3FF & ~(32'(1) << freed), NUM_CLIENTS'(1) << waiting,
                     $sformatf("client %0d disabled", freed));
    check[waiting].disturb(0, release_end);

    // The interface document sets the bit only while the port's three channels
    // serve other clients, which is not so inside the hold-off.
    host_read(playout_addr(waiting, PLAYOUT_STATE), state);
    note($sformatf("client %0d PLAYOUT +5 reads %h inside the hold-off", waiting, state));

    wait_until(release_end + RESUME_NS);
    expect_sent_since(NUM_CLIENTS'(1) << waiting, sent);
    if (check[waiting].pkts.first(first_useq) != 0)
      note($sformatf("client %0d starts at sequence %0d", waiting, first_useq & 64'hFFFF));
    foreach (sharing[i])
      expect_state(sharing[i], REFUSED_BIT, plant_name == "kept" && sharing[i] == waiting, "after the hold-off");

    settled = check[waiting].resync_until;
    wait_until(settled + 100_000.0);
    expect_data_after(waiting, settled);
    expect_state(waiting, ACQUIRED_BIT, 1, "at the end");
  endtask

  // ingress and egress records of one lane at the pins
  class pin_log extends tb_listener;
    int      lane;
    blk_t    in_blk[$];
    realtime in_t[$];
    longint  in_clock[$];
    rec_t    eg[$];

    function new(int log_lane);
      lane = log_lane;
    endfunction

    virtual function void record(int rec_lane, longint clock, realtime t_pin, blk_t b);
      if (rec_lane != lane) return;
      in_blk.push_back(b);
      in_t.push_back(t_pin);
      in_clock.push_back(clock);
    endfunction

    virtual function void egress(rec_t r);
      if (r.lane == lane) eg.push_back(r);
    endfunction

    function int find_in(blk_t b);
      for (int i = in_blk.size() - 1; i >= 0; i--) if (in_blk[i] == b) return i;
      return -1;
    endfunction

    function int find_eg(blk_t b);
      for (int i = eg.size() - 1; i >= 0; i--) if (eg[i].blk == b) return i;
      return -1;
    endfunction
  endclass

  localparam int TRACED = 3;
  pin_log  pins;
  int      plant_shift;        // a planted fault compares against the next logged block

  function automatic bit is_data(blk_t b);
    return b != BLK_LOST && b != BLK_FILL;
  endfunction

  task automatic wait_status(logic [15:0] addr, int bit_index, bit value, real timeout_ns, string what);
    logic [31:0] word;
    realtime deadline = $realtime + timeout_ns;
    forever begin
      host_read(addr, word);
      if (word[bit_index] == value) return;
      if ($realtime > deadline) begin
        fail($sformatf("%s: %h bit %0d still %b after %0.0f ns (%h)", what, addr, bit_index, !value, timeout_ns, word));
        return;
      end
      #1000;
    end
  endtask

  // MDIO through the status word
  task automatic mdio_frame(logic [1:0] op, int phy, int register, logic [15:0] data, output logic [15:0] read_data);
    logic [31:0] word;
    logic [1:0]  turnaround = op == 2'b01 ? 2'b10 : 2'b11;
    host_write(R_MDIO, {2'b01, op, 5'(phy), 5'(register), turnaround, data});
    #200;
    wait_status(status_addr(ST_MDIO), MDIO_BUSY_BIT, 0, 100_000.0, "MDIO");
    host_read(status_addr(ST_MDIO), word);
    read_data = word[15:0];
  endtask

  task automatic scenario_mdio();
    logic [15:0] value;
    logic [15:0] id_expected = $test$plusargs("plant") ? 16'h0023 : 16'h0022;
    mdio_frame(2'b10, 1, 2, 16'hFFFF, value);
    if (value != id_expected) fail($sformatf("MDIO read of PHY 1 register 2 gave %h, expected %h", value, id_expected));
    mdio_frame(2'b01, 2, 4, 16'h01E1, value);
    if (u_mdio.regs[2][4] != 16'h01E1) fail($sformatf("MDIO write left PHY 2 register 4 at %h", u_mdio.regs[2][4]));
    mdio_frame(2'b10, 2, 4, 16'hFFFF, value);
    if (value != 16'h01E1) fail($sformatf("MDIO read of PHY 2 register 4 gave %h, expected 01e1", value));
    mdio_frame(2'b10, 3, 3, 16'hFFFF, value);
    if (value != 16'h1623) fail($sformatf("MDIO read of PHY 3 register 3 gave %h, expected 1623", value));
    if (u_mdio.errors != 0 || u_mdio.reads != 3 || u_mdio.writes != 1)
      fail($sformatf("PHY saw %0d reads, %0d writes and %0d bad frames", u_mdio.reads, u_mdio.writes, u_mdio.errors));

    // PHY reset outputs
    host_write(R_PHY_RST, 32'h5);
    #100;
    if (phy_rst_n != 4'b0101) fail($sformatf("PHY_RST of 5 drives %b", phy_rst_n));
    host_write(R_PHY_RST, 32'hF);
    #100;
    if (phy_rst_n != 4'b1111) fail($sformatf("PHY_RST of f drives %b", phy_rst_n));
  endtask

  // a request for an absent external reference fails and sets the sticky flag
  task automatic scenario_ref_flag();
    logic [31:0] value;
    host_write(R_REF_REQ, REF_EXT);
    #20_000;
    host_read(status_addr(ST_REF), value);
    if (value[1:0] != 2'(REF_OSC)) fail($sformatf("reference %0d in use after a request for an absent input", value[1:0]));
    if (!value[REF_FAIL_BIT]) fail("request for an absent reference left no sticky flag");
    host_write(status_addr(ST_REF), 32'h0);
    host_read(status_addr(ST_REF), value);
    if (!value[REF_FAIL_BIT]) fail("a write of zero cleared the reference flag");
    if (!$test$plusargs("plant")) host_write(status_addr(ST_REF), 32'(1) << REF_FAIL_BIT);
    host_read(status_addr(ST_REF), value);
    if (value[REF_FAIL_BIT]) fail("reference flag stays set after a write of one");
    if (value[1:0] != 2'(REF_OSC)) fail($sformatf("reference %0d in use after the clear", value[1:0]));
  endtask

  // Frames that the decapsulator of one port must drop, put straight into the
  // network's queue for that port, against its DECAP words read through the
  // host port. Nothing else arrives while the network is cut.
  task automatic decap_injected(int port);
    frame_cfg_t  peer;
    blk_t        blocks[BLOCKS_PER_PKT];
    int          want[5];
    logic [31:0] start_counts[5], end_counts[5];
    string       seen, expected_text;
    bit          wrong;

    peer = fcfg;
    peer.mac_local = fcfg.mac_peer;
    peer.mac_peer = fcfg.mac_local;
    foreach (blocks[i]) blocks[i] = BLK_BITS'(i);
    for (int k = 0; k < 5; k++) host_read(status_addr(ST_DECAP + 8 * port + k), start_counts[k]);

    want = '{default: 0};
    for (int n = 0; n < 6; n++) begin
      byte unsigned bytes[$];
      net_frame f;
      int last;
      build_frame(peer, n == 1 ? 12 : 3, 16'h7000 + 16'(n), 0, 1'b0, 32'h100 * 32'(n), blocks, bytes);
      case (n)
        0: begin bytes[OFS_CW + 1] ^= 8'h01; want[DECAP_MISDIRECTED]++; end   // wide bit in narrow mode
        1: want[DECAP_MISDIRECTED]++;                                          // label of no client
        2: begin bytes[OFS_CW] |= 8'h05; want[DECAP_MISDIRECTED]++; end       // narrow, first lane 5
        3: begin bytes[OFS_DST] ^= 8'h02; want[DECAP_FOREIGN]++; end
        4: begin void'(bytes.pop_back()); want[DECAP_LENGTH]++; end
        default: want[DECAP_BAD_FRAME]++;
      endcase
      append_fcs(bytes);
      last = bytes.size() - 1;
      if (n == 5) bytes[last] = bytes[last] ^ 8'h5A;
      f = new;
      f.data = bytes;
      f.due = $realtime + 1_000.0 * real'(n);
      f.from_port = port;
      net.queue(port, f);
    end
    if (plant_name == "decap") want[DECAP_MISDIRECTED]++;
    // six frames of 314 bytes at 8 ns a byte, with margin
    #40_000;

    for (int k = 0; k < 5; k++) host_read(status_addr(ST_DECAP + 8 * port + k), end_counts[k]);
    wrong = 0;
    seen = "";
    expected_text = "";
    for (int k = 0; k < 5; k++) begin
      if (32'(end_counts[k] - start_counts[k]) != 32'(want[k])) wrong = 1;
      seen = {seen, $sformatf(" +%0d:%0d", k, end_counts[k] - start_counts[k])};
      expected_text = {expected_text, $sformatf(" +%0d:%0d", k, want[k])};
    end
    if (wrong)
      fail($sformatf("DECAP[%0d] rose by%s after the injected frames, expected%s", port, seen, expected_text));
    note($sformatf("DECAP[%0d] after the injected frames:%s", port, seen));
  endtask

  // Client counters against the network's record. The network is cut first so
  // that nothing more is received while they are read, and only the sent count
  // moves, by the frames queued at that moment.
  task automatic scenario_counters();
    logic [31:0] count[8];
    longint sent_at_clear[NUM_CLIENTS];
    #(run_ns);
    for (int p = 0; p < NUM_PORTS; p++) net.down[p] = 1;
    foreach (check[c]) if (check[c] != null) check[c].disturb($realtime, $realtime + 100_000.0);
    #60_000;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      longint good, extra;
      longint sent = check[c].packets_tx;
      longint seen[8];
      good = 0;
      extra = 0;
      foreach (check[c].pkts[u]) begin
        good += longint'(check[c].pkts[u].good);
        if (check[c].pkts[u].good > 1) extra += longint'(check[c].pkts[u].good) - 1;
      end
      if ($test$plusargs("plant") && plant_name == "" && c == 4) good++;
      for (int k = 0; k < 8; k++) begin
        host_read(counter_addr(c, k), count[k]);
        seen[k] = longint'(count[k]);
      end
      if (seen[CNT_SENT] < sent || seen[CNT_SENT] > sent + 3)
        fail($sformatf("client %0d: %0d packets sent by the counter, %0d at the pins", c, seen[CNT_SENT], sent));
      if (seen[CNT_GOOD] != good)
        fail($sformatf("client %0d: %0d good packets by the counter, the network delivered %0d", c, seen[CNT_GOOD], good));
      if (seen[CNT_DUPLICATE] + seen[CNT_LATE] != extra)
        fail($sformatf("client %0d: %0d duplicate and %0d late, the network duplicated %0d", c,
                       seen[CNT_DUPLICATE], seen[CNT_LATE], extra));
      if (seen[CNT_ACCEPTED] + seen[CNT_DUPLICATE] + seen[CNT_LATE] + seen[CNT_BEYOND] != good)
        fail($sformatf("client %0d: verdicts %0d+%0d+%0d+%0d do not add up to %0d good packets", c,
                       seen[CNT_ACCEPTED], seen[CNT_DUPLICATE], seen[CNT_LATE], seen[CNT_BEYOND], good));
      if (seen[CNT_OVERRUN] != 0 || seen[CNT_REACQUIRE] != 0)
        fail($sformatf("client %0d: %0d overruns and %0d reacquisitions", c, seen[CNT_OVERRUN], seen[CNT_REACQUIRE]));
      note($sformatf("client %0d counters sent %0d good %0d accepted %0d late %0d duplicate %0d beyond %0d", c,
                     seen[CNT_SENT], seen[CNT_GOOD], seen[CNT_ACCEPTED], seen[CNT_LATE], seen[CNT_DUPLICATE],
                     seen[CNT_BEYOND]));
    end

    decap_injected(1);

    // the sent counts go on, so they are held against the frames sent since the clear
    foreach (check[c]) sent_at_clear[c] = check[c].packets_tx;
    host_write(status_addr(ST_CNT_CLEAR), 32'h1);
    #2_000;
    for (int c = 0; c < NUM_CLIENTS; c++)
      for (int k = 0; k < 8; k++) begin
        longint since;
        host_read(counter_addr(c, k), count[k]);
        since = check[c].packets_tx - sent_at_clear[c];
        if (k == CNT_SENT ? (longint'(count[k]) < since - 3 || longint'(count[k]) > since + 3) : count[k] != 0)
          fail($sformatf("client %0d counter %0d reads %0d after CNT_CLEAR, %0d packets sent since", c, k, count[k], since));
      end

    // nothing answers beyond the 80 counters
    begin
      bit ok;
      logic [31:0] value;
      u_host.reg_read(16'h1940, value, ok);
      if (ok) fail($sformatf("read of 1940, beyond the client counters, acknowledged with %h", value));
    end
  endtask

  // one record of a trace group or of the capture against the pins
  function automatic void match_block(string what, bit egress, int at, blk_t b);
    int index = at + plant_shift;
    if (!egress) begin
      if (index < 0 || index >= pins.in_blk.size()) fail($sformatf("%s: ingress block %0d not at the pins", what, index));
      else if (pins.in_blk[index] != b)
        fail($sformatf("%s: %h, ingress block %0d at the pins is %h", what, b, index, pins.in_blk[index]));
    end else begin
      if (index < 0 || index >= pins.eg.size()) fail($sformatf("%s: egress record %0d not at the pins", what, index));
      else if (pins.eg[index].blk != b)
        fail($sformatf("%s: %h, egress record %0d at the pins is %h", what, b, index, pins.eg[index].blk));
    end
  endfunction

  // where a run of blocks starts in the pin log, found by its first data block
  function automatic int locate(bit egress, const ref blk_t blocks[$]);
    foreach (blocks[i])
      if (is_data(blocks[i])) begin
        int at = egress ? pins.find_eg(blocks[i]) : pins.find_in(blocks[i]);
        return at < 0 ? -1 : at - i;
      end
    return -1;
  endfunction

  task automatic read_group(int group, output logic [31:0] words[TRACE_GROUP_WORDS]);
    host_write(R_READ_ADDR, 32'(group * TRACE_GROUP_WORDS));
    for (int w = 0; w < TRACE_GROUP_WORDS; w++) host_read(R_READ_DATA, words[w]);
  endtask

  // Check groups first to last against the pins. Each direction must continue
  // block for block from its previous group.
  int trace_next[2];
  int trace_groups_seen[2];
  logic [31:0] trace_last_ts[2];
  int trigger_groups;
  logic [31:0] heads[int];
  logic [31:0] third[int];
  blk_t trigger_block[int];

  task automatic check_groups(int first, int last, bit from_start);
    logic [31:0] words[TRACE_GROUP_WORDS];
    logic [383:0] side;
    blk_t blocks[$];
    trace_next = '{-1, -1};
    trace_groups_seen = '{0, 0};
    for (int g = first; g <= last; g++) begin
      bit egress;
      int count, at;
      string what;
      read_group(g, words);
      egress = words[0][23];
      count = int'(words[0][5:0]);
      what = $sformatf("trace group %0d (%s)", g, egress ? "egress" : "ingress");
      if (words[0][31:24] != 8'hA5 || words[0][19:16] != 4'(TRACED) || words[0][22] || words[0][21])
        fail($sformatf("%s: header %h", what, words[0]));
      if (words[1] != 32'(g)) fail($sformatf("%s: group number %0d", what, words[1]));
      if (count < 1 || count > BLOCKS_PER_PKT || (count < BLOCKS_PER_PKT && g < last - 1))
        fail($sformatf("%s: %0d blocks", what, count));
      if (words[3][15:0] != 0) fail($sformatf("%s: %0d blocks dropped", what, words[3][15:0]));
      if (words[0][20]) trigger_groups++;
      side = {words[79], words[78], words[77], words[76], words[75], words[74],
              words[73], words[72], words[71], words[70], words[69], words[68]};
      blocks.delete();
      for (int i = 0; i < count; i++) blocks.push_back({side[12 * i +: 4], words[5 + 2 * i], words[4 + 2 * i]});
      at = trace_next[egress] >= 0 ? trace_next[egress] : locate(egress, blocks);
      if (at < 0) begin
        fail($sformatf("%s: block %h never seen at the pins", what, blocks[0]));
        continue;
      end
      for (int i = 0; i < count; i++) begin
        int gap = int'(side[12 * i + 4 +: 8]);
        match_block($sformatf("%s block %0d", what, i), egress, at + i, blocks[i]);
        if (trace_groups_seen[egress] == 0 && i == 0) begin
          if (from_start && gap != 0) fail($sformatf("%s: first block %0d lane clocks after the start, expected 0", what, gap));
        end else if (at + i >= 1) begin
          longint apart = $test$plusargs("wrong_gap") ? 2 : 0;
          apart += egress ? (at + i < pins.eg.size() ? pins.eg[at + i].period : -1)
                                 : (at + i < pins.in_clock.size() ? pins.in_clock[at + i] - pins.in_clock[at + i - 1] : -1);
          if (longint'(gap) > apart + 1 || longint'(gap) < apart - 1)
            fail($sformatf("%s: block %0d %0d lane clocks after the previous one, %0d at the pins", what, i, gap, apart));
        end
      end
      heads[g] = words[0];
      third[g] = words[3];
      if (words[3][21]) begin
        int position = int'(words[3][20:16]);
        if (position < count) trigger_block[g] = blocks[position];
        else fail($sformatf("%s: trigger block %0d of %0d", what, position, count));
      end
      if (trace_groups_seen[egress] > 0) begin
        int step = int'(words[2] - trace_last_ts[egress]);
        if (step < BLOCKS_PER_PKT * REC_PERIOD_MIN || step > BLOCKS_PER_PKT * REC_PERIOD_MAX)
          fail($sformatf("%s: timestamp %0d lane clocks after the previous group", what, step));
      end
      trace_last_ts[egress] = words[2];
      trace_groups_seen[egress]++;
      trace_next[egress] = at + count;
    end
    if (trace_groups_seen[0] == 0 || trace_groups_seen[1] == 0)
      fail($sformatf("trace holds %0d ingress and %0d egress groups", trace_groups_seen[0], trace_groups_seen[1]));
  endtask

  task automatic start_trace(int trigger, int post);
    host_write(R_TRACE_SELECT, TRACED);
    host_write(R_TRACE_POST, 32'(post));
    wait_status(R_TRACE_STATUS, 4, 1, 400_000.0, "SDRAM initialization");
    host_write(R_TRACE_CTRL, 32'(1 | trigger << 4));
    wait_status(R_TRACE_STATUS, 0, 1, 20_000.0, "trace start");
  endtask

  task automatic scenario_trace();
    logic [31:0] groups, drops, status;
    #200_000;
    start_trace(0, 0);
    #60_000;
    host_write(R_TRACE_CTRL, 32'h2);
    wait_status(R_TRACE_STATUS, TRACE_FLUSHED_BIT, 1, 200_000.0, "trace flush");
    host_read(R_TRACE_WPTR, groups);
    host_read(R_TRACE_DROPS, drops);
    host_read(R_TRACE_STATUS, status);
    note($sformatf("trace holds %0d groups, status %h", groups, status));
    if (drops != 0 || status[8] || status[2:0] != 3'b010) fail($sformatf("trace status %h with %0d drops", status, drops));
    if (groups < 8 || groups > 40) fail($sformatf("trace holds %0d groups after 60 us", groups));
    else check_groups(0, int'(groups) - 1, 1);
    if (trigger_groups != int'(groups)) fail($sformatf("%0d of %0d groups marked as triggered", trigger_groups, groups));
  endtask

  // lost-block trigger with network loss, then TRACE_POST groups
  task automatic scenario_trace_lost();
    logic [31:0] status, wptr, tptr;
    bit found;
    #200_000;
    start_trace(1, 6);
    wait_status(R_TRACE_STATUS, TRACE_POST_STOP_BIT, 1, 1_500_000.0, "trace stop after TRACE_POST");
    wait_status(R_TRACE_STATUS, TRACE_FLUSHED_BIT, 1, 200_000.0, "trace flush");
    host_read(R_TRACE_STATUS, status);
    host_read(R_TRACE_WPTR, wptr);
    host_read(R_TRACE_TPTR, tptr);
    note($sformatf("lost-block trigger at group %0d, %0d groups, status %h", tptr, wptr, status));
    if (!status[1]) fail("trace stopped without its trigger");
    if (tptr < 2 || wptr < tptr + 6 || wptr > tptr + 8) fail($sformatf("trigger at group %0d, %0d groups", tptr, wptr));
    if (fail_count != 0) return;
    check_groups(int'(tptr) - 2, int'(wptr) - 1, 0);
    found = 0;
    foreach (trigger_block[g]) begin
      if (found) fail($sformatf("trace group %0d holds a second trigger block", g));
      found = 1;
      if (!heads[g][23] || trigger_block[g] != ($test$plusargs("wrong_trigger") ? BLK_FILL : BLK_LOST))
        fail($sformatf("trace group %0d trigger block %0d is %h in direction %b", g, third[g][20:16],
                       trigger_block[g], heads[g][23]));
      // groups closed before TRACE_TPTR precede the trigger, those after its own group follow it
      foreach (heads[h])
        if ((h < int'(tptr) && heads[h][20]) || (h >= g && !heads[h][20]))
          fail($sformatf("trace group %0d trigger mark %b, trigger block in group %0d, TRACE_TPTR %0d",
                         h, heads[h][20], g, tptr));
    end
    if (!found) fail("no trace group holds the trigger block");
  endtask

  // capture of 128 records of the traced client, immediate trigger
  task automatic scenario_capture();
    logic [31:0] control;
    logic [31:0] words[4];
    int next[2];
    blk_t one[$];
    #200_000;
    host_write(R_TRACE_SELECT, TRACED);
    host_write(R_CAP_CTRL, 32'h1);
    wait_status(R_CAP_CTRL, 4, 1, 100_000.0, "capture");
    host_read(R_CAP_CTRL, control);
    if (control[23:16] != 8'd128 || !control[3]) fail($sformatf("CAP_CTRL reads %h when done", control));
    next = '{-1, -1};
    for (int r = 0; r < 128; r++) begin
      blk_t b;
      bit egress;
      for (int w = 0; w < 4; w++) host_read(R_CAP_DATA + 16'(16 * r + 4 * w), words[w]);
      b = {words[3][3:0], words[2], words[1]};
      egress = words[3][31];
      if (words[3][30] || words[3][29:4] != 0) fail($sformatf("capture record %0d flags %h", r, words[3]));
      if (next[egress] < 0) begin
        one.delete();
        one.push_back(b);
        next[egress] = locate(egress, one);
        if (next[egress] < 0) begin
          fail($sformatf("capture record %0d: %h never seen at the pins", r, b));
          continue;
        end
      end
      match_block($sformatf("capture record %0d", r), egress, next[egress], b);
      next[egress]++;
    end
  endtask

  // Eight blocks through one of the injectors, which must replace eight records
  // of the traced client at the egress. The records around them and their own
  // delay must be as without injection.
  task automatic inject(logic [15:0] base, output blk_t injected[8]);
    logic [31:0] control;
    for (int i = 0; i < 8; i++) injected[i] = {2'b01, 32'hC0DE_0000 | 32'(base) << 4 | 32'(i), 32'h1234_5678, 2'b10};
    host_write(R_TRACE_SELECT, TRACED);
    host_write(base + INJ_ENTRY, 0);
    foreach (injected[i]) begin
      host_write(base + INJ_DATA0, injected[i][31:0]);
      host_write(base + INJ_DATA1, injected[i][63:32]);
      host_write(base + INJ_DATA2, 32'(injected[i][67:64]));
    end
    host_write(base + INJ_LENGTH, 8);
    host_write(base + INJ_CTRL, 1);
    #20_000;
    host_read(base + INJ_CTRL, control);
    if (control[7] || control[8]) fail($sformatf("injection control %h reads %h after the injection", base, control));
  endtask

  function automatic void check_injected(const ref blk_t injected[8], input string what);
    int first, preceding;
    real delay_before, delay;
    first = pins.find_eg(injected[0]);
    if (first < 1 || first + 9 > pins.eg.size()) begin
      fail($sformatf("%s: injected blocks never left the egress", what));
      return;
    end
    for (int i = 0; i < 8; i++)
      if (pins.eg[first + i + plant_shift].blk != injected[i])
        fail($sformatf("%s: egress record %0d after the injection start is %h, expected %h", what, i,
                       pins.eg[first + i + plant_shift].blk, injected[i]));
    preceding = pins.find_in(pins.eg[first - 1].blk);
    if (preceding < 0 || pins.find_in(pins.eg[first + 8].blk) != preceding + 9) begin
      fail($sformatf("%s: the records around the injection are not the ingress blocks eight apart", what));
      return;
    end
    delay_before = (pins.eg[first - 1].t - pins.in_t[preceding]) / LANE_NS;
    for (int i = 0; i <= 8; i++) begin
      delay = (pins.eg[first + i].t - pins.in_t[preceding + 1 + i]) / LANE_NS;
      if (delay - delay_before > 3.0 || delay_before - delay > 3.0)
        fail($sformatf("%s: egress record %0d of the injection %0.1f lane clocks after its ingress slot, %0.1f before it",
                       what, i, delay, delay_before));
    end
    note($sformatf("%s: eight records in place at the egress, delay %0.1f lane clocks", what, delay_before));
  endfunction

  task automatic scenario_inject_egress();
    blk_t injected[8];
    #200_000;
    // the client's own check would see the injected records as misplaced
    u_cap.sink[TRACED] = null;
    inject(R_INJ_EG, injected);
    #20_000;
    check_injected(injected, "egress injection");
  endtask

  // An ingress injection puts its blocks into the frames. Each replaced block is
  // seen on the block bus, and the client's check is told that the injected block
  // takes its place with its pin time, so that its frames and egress are checked
  // as usual.
  bit injecting_ingress;
  int replaced;

  // The block bus is probed inside the design, so a flat netlist has no such
  // probe and the ingress injection scenario is not run on one.
`ifndef TB_NETLIST
  always @(posedge dut.core.clk_engine)
    if (injecting_ingress && dut.core.trace.in_pass && dut.core.trace.inject_in_active)
      take_injected(dut.core.trace.bb_blk, dut.core.trace.bb_blk_out);
`endif

  function automatic void take_injected(blk_t original, blk_t injected);
    stream_check expect_in = check[TRACED];
    int at;
    if (!expect_in.idx_of.exists(original)) begin
      fail($sformatf("ingress injection replaced %h, which is not a block of client %0d", original, TRACED));
      return;
    end
    at = expect_in.idx_of[original];
    expect_in.in_blk.insert(at, injected);
    expect_in.in_t.insert(at, expect_in.in_t[at]);
    expect_in.in_lane.insert(at, expect_in.in_lane[at]);
    expect_in.in_may.insert(at, 1'b0);
    expect_in.in_may[at + 1] = 1'b1;
    for (int k = at; k < expect_in.in_blk.size(); k++) expect_in.idx_of[expect_in.in_blk[k]] = k;
    replaced++;
  endfunction

  task automatic scenario_inject_ingress();
    blk_t injected[8];
    #200_000;
    injecting_ingress = 1;
    inject(R_INJ_IN, injected);
    #40_000;
    injecting_ingress = 0;
    if (replaced != 8) fail($sformatf("ingress injection replaced %0d blocks on the block bus", replaced));
    check_injected(injected, "ingress injection");
  endtask

  // The scenarios of the trace unit, MDIO, counters and channel releases run in
  // their own process, because Verilator 5.046 splits a forked process this
  // large and loses its join.
  event unit_start;
  bit   unit_done;

  initial begin
    @(unit_start);
    case (scenario)
      "mdio": scenario_mdio();
      "ref_flag": scenario_ref_flag();
      "counters": scenario_counters();
      "trace": scenario_trace();
      "trace_lost": scenario_trace_lost();
      "capture": scenario_capture();
      "inject_egress": scenario_inject_egress();
      "inject_ingress": scenario_inject_ingress();
      "reenable", "reenable_full": begin
        // with the full hold-off the clients start only after the power-up hold-off
        wait_until((holdoff_end > traffic_start ? holdoff_end : traffic_start) + 250_000.0);
        scenario_reenable(REENABLED);
      end
      "mode_narrow": begin
        #200_000;
        scenario_mode_narrow();
      end
      "mode_wide": begin
        #200_000;
        scenario_mode_wide();
      end
      "refused": begin
        #200_000;
        scenario_refused();
      end
      default: ;
    endcase
    unit_done = 1;
  end

  // run
  initial begin
    real timeout_ns;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "narrow_ppm";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("plant=%s", plant_name));
    holdoff_cycles = HOLDOFF_CYCLES;
    $display("scenario %s seed %0d hold-off %0d engine cycles", scenario, seed, holdoff_cycles);
    setup_defaults();
    setup_scenario();

    // the planted fault expects twice the design's hold-off
    if ($test$plusargs("plant_holdoff")) holdoff_expected = 2 * longint'(HOLDOFF_CYCLES);
`ifdef TB_MODEL
    model_on = $test$plusargs("model");
`else
    if ($test$plusargs("model")) fail("the comparison with the reference model was not built in");
`endif
    reset_n = 0;
    #1000;
    reset_n = 1;
    u_host.enable = 1;
    #20_000;
    if (!$value$plusargs("timeout_ns=%f", timeout_ns)) timeout_ns = 200_000_000.0;
    fork
      begin
        configure();
        if (fail_count == 0) run_scenario();
      end
      begin
        #(timeout_ns);
        fail($sformatf("time-out after %0.0f ns", timeout_ns));
      end
    join_any
    finish_run();
  end

  function automatic void finish_run();
    for (int c = 0; c < NUM_CLIENTS; c++)
      if (check[c] != null) begin
        check[c].final_check();
        check[c].summary();
      end
    if (net != null) net.summary();
    if (resume_pending && traffic_start > 0)
      fail($sformatf("run ended at %0t, before the clients could resume after the hold-off of the release at %0t",
                     $realtime, engine_release));
`ifdef TB_MODEL
    if (mirror == null) if (model_on) fail("model compare: the engine reset was never released");
    if (mirror != null) mirror.summary();
`endif
    for (int p = 0; p < NUM_PORTS; p++)
      $display("SUMMARY phy %0d good=%0d bad=%0d (cut by a reset %0d) sent=%0d", p, g_port_tx_good(p), g_port_tx_bad(p),
               g_port_tx_cut(p), g_port_rx_sent(p));
    $display("SUMMARY egress records cut by a reset=%0d", u_cap.cut_records);
    $display("SUMMARY host accesses=%0d", u_host.accesses);
`ifndef TB_NETLIST
    $display("SUMMARY playout reads: %0d requests in %0d cycles, %0d of them beside an unacquired unit, %0d unacquired",
             read_check_requests, read_check_cycles, read_check_mixed, read_check_unacquired);
    if (read_check_cycles == 0) fail("the playout read check judged no cycle");
`endif
    $display("SUMMARY hold-off %0d engine cycles, resumed after %0d of %0d releases, shortest release to frame %0d cycles",
             holdoff_expected, resumed, engine_resets, shortest_gap);
    $display("SUMMARY resets engine=%0d (last release %0t) egress=%0d (last release %0t) leds=%b mdc=%b siwu=%b",
             engine_resets, engine_release, egress_resets, egress_release, led, mdc, usb_siwu);
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  endfunction

  function automatic longint g_port_tx_good(int p);
    case (p)
      0: return g_port[0].u_phy.tx_good;
      1: return g_port[1].u_phy.tx_good;
      2: return g_port[2].u_phy.tx_good;
      default: return g_port[3].u_phy.tx_good;
    endcase
  endfunction

  function automatic longint g_port_tx_bad(int p);
    case (p)
      0: return g_port[0].u_phy.tx_bad;
      1: return g_port[1].u_phy.tx_bad;
      2: return g_port[2].u_phy.tx_bad;
      default: return g_port[3].u_phy.tx_bad;
    endcase
  endfunction

  function automatic longint g_port_tx_cut(int p);
    case (p)
      0: return g_port[0].u_phy.tx_cut;
      1: return g_port[1].u_phy.tx_cut;
      2: return g_port[2].u_phy.tx_cut;
      default: return g_port[3].u_phy.tx_cut;
    endcase
  endfunction

  function automatic longint g_port_rx_sent(int p);
    case (p)
      0: return g_port[0].u_phy.rx_sent;
      1: return g_port[1].u_phy.rx_sent;
      2: return g_port[2].u_phy.rx_sent;
      default: return g_port[3].u_phy.rx_sent;
    endcase
  endfunction

`include "tb/tb_resets.svh"
`include "tb/tb_meet2.svh"
`include "tb/tb_host_paths.svh"
`include "tb/tb_recover.svh"

endmodule
