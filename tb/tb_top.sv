// Top-level testbench: ple_top between the board, network and host models
`timescale 1ns / 1ps

module tb_top;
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
  wire                       mdio;
  logic [NUM_PORTS-1:0]      phy_rst_n;
  logic                      sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [11:0]               sdram_a;
  logic [1:0]                sdram_ba;
  logic [3:0]                sdram_dqm;
  wire  [31:0]               sdram_dq;
  wire  [7:0]                usb_d;
  logic                      usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_siwu;

  ple_top dut (.*);

  // board
  client_emu u_client (.lane_clk(lane_rx_clk), .lane_data(lane_rx));
  egress_cap u_cap (.eg_clk(lane_tx_clk), .eg_data(lane_tx), .cut_ok(!dut.rst_egress_n));
  ft245_host u_host (.d(usb_d), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n), .rd_n(usb_rd_n), .wr_n(usb_wr_n));
  sdram_model u_sdram (.clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
                       .cas_n(sdram_cas_n), .we_n(sdram_we_n), .a(sdram_a), .ba(sdram_ba),
                       .dqm(sdram_dqm), .dq(sdram_dq));

  assign mdio = 1'bz;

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
    enables = wide ? 32'h1 : 32'h3FF;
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

  // An engine reset loses every packet in assembly, staged or queued, so a block
  // that entered up to ENGINE_HOLD_NS before it may be missing. That covers a
  // block waiting while its packet fills (32 records, 10 us), two frames of the
  // port's other clients ahead of its own and its own frame (3 x 2.61 us).
  // Sequence numbers start afresh after the release.
  localparam real ENGINE_HOLD_NS = 20_000.0;

  always @(negedge dut.rst_engine_n)
    if (traffic_start > 0)
      foreach (check[c])
        if (check[c] != null) begin
          check[c].disturb($realtime - ENGINE_HOLD_NS, $realtime);
          check[c].new_epoch();
        end

  always @(posedge dut.rst_engine_n) begin
    engine_release = $realtime;
    engine_resets++;
  end

  always @(posedge dut.rst_egress_n) begin
    egress_release = $realtime;
    egress_resets++;
  end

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
      default: ;
    endcase
    if (scenario == "first_lane2") net.gate_first_lane = 2;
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
        check[0].settle_ns = 0;
        // the lane clock is in range after two whole monitor windows
        #(11_000_000.0 - $realtime);
        host_write(R_REF_REQ, REF_LANE);
        ref_ppm = u_client.board_ppm;
        check[0].lc_ns = reference_lane_ns();
        #20_000;
        expect_reference(REF_LANE);
        #(run_ns - 11_000_000.0);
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

  // run
  initial begin
    real timeout_ns;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "narrow_ppm";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("scenario %s seed %0d", scenario, seed);
    setup_defaults();
    setup_scenario();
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
`ifdef TB_MODEL
    if (mirror == null) if (model_on) fail("model compare: the engine reset was never released");
    if (mirror != null) mirror.summary();
`endif
    for (int p = 0; p < NUM_PORTS; p++)
      $display("SUMMARY phy %0d good=%0d bad=%0d (cut by a reset %0d) sent=%0d", p, g_port_tx_good(p), g_port_tx_bad(p),
               g_port_tx_cut(p), g_port_rx_sent(p));
    $display("SUMMARY egress records cut by a reset=%0d", u_cap.cut_records);
    $display("SUMMARY host accesses=%0d", u_host.accesses);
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

endmodule
