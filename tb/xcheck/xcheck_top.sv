// Four-state check of ple_top's outputs after reset, with idle inputs
`timescale 1ns / 1ps

module xcheck_top;

  // pins
  logic        osc_clk;
  logic        ext_ref;
  logic        reset_n = 1'b0;
  logic [7:0]  led;
  logic        lane_rx_clk;
  logic [9:0]  lane_rx = '0;
  logic        lane_tx_clk;
  logic [9:0]  lane_tx;
  logic [3:0]  rgmii_txc, rgmii_tx_ctl;
  logic [15:0] rgmii_txd;
  logic [3:0]  rgmii_rxc;
  logic [3:0]  rgmii_rx_ctl = '0;
  logic [15:0] rgmii_rxd = '0;
  logic        mdc;
  tri1         mdio;
  logic [3:0]  phy_rst_n;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [11:0] sdram_a;
  logic [1:0]  sdram_ba;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire  [7:0]  usb_d;
  logic        usb_rxf_n = 1'b1;
  logic        usb_txe_n = 1'b1;
  logic        usb_rd_n, usb_wr_n, usb_siwu;

  ple_top dut (.*);

  // Board clocks run from power-up. Lanes, receive data and the USB FIFO stay
  // idle, and the SDRAM and USB data buses are left floating.
  initial begin
    osc_clk     = 1'b0;
    ext_ref     = 1'b0;
    lane_rx_clk = 1'b0;
    rgmii_rxc   = '0;
  end

  always #20.0  osc_clk = !osc_clk;
  always #50.0  ext_ref = !ext_ref;
  always #3.125 lane_rx_clk = !lane_rx_clk;
  always #4.0   rgmii_rxc = ~rgmii_rxc;

  // domain resets
  logic released;

  assign released = dut.rst_host_n === 1'b1 && dut.rst_engine_n === 1'b1 && dut.rst_egress_n === 1'b1
                    && dut.rst_lane_n === 1'b1 && dut.rst_eth_tx_n === 1'b1 && dut.rst_rx_n === 4'hF
                    && dut.rst_sdram_n === 1'b1;

  // unknown outputs, reported once a port
  bit    checking;
  bit    reported[23];
  int    unknown_ports;
  string unknown_names;

  // Z is allowed only on the bidirectional pins, which are released when idle.
  task automatic watch(int index, string name, logic [31:0] value, int width, bit may_float);
    string bits;
    int    bad;
    bits = "";
    bad = 0;
    for (int i = 0; i < width; i++) begin
      string mark;
      mark = ".";
      if (value[i] === 1'bx) mark = "x";
      if (value[i] === 1'bz && !may_float) mark = "z";
      if (mark != ".") bad++;
      bits = {mark, bits};
    end
    if (bad != 0 && !reported[index]) begin
      $display("UNKNOWN %s at %0.1f ns: %s", name, $realtime, bits);
      reported[index] = 1'b1;
      unknown_ports++;
      unknown_names = {unknown_names, " ", name};
    end
  endtask

  always @(checking or led)          if (checking) watch( 0, "led", 32'(led), 8, 0);
  always @(checking or lane_tx_clk)  if (checking) watch( 1, "lane_tx_clk", 32'(lane_tx_clk), 1, 0);
  always @(checking or lane_tx)      if (checking) watch( 2, "lane_tx", 32'(lane_tx), 10, 0);
  always @(checking or rgmii_txc)    if (checking) watch( 3, "rgmii_txc", 32'(rgmii_txc), 4, 0);
  always @(checking or rgmii_tx_ctl) if (checking) watch( 4, "rgmii_tx_ctl", 32'(rgmii_tx_ctl), 4, 0);
  always @(checking or rgmii_txd)    if (checking) watch( 5, "rgmii_txd", 32'(rgmii_txd), 16, 0);
  always @(checking or mdc)          if (checking) watch( 6, "mdc", 32'(mdc), 1, 0);
  always @(checking or mdio)         if (checking) watch( 7, "mdio", 32'(mdio), 1, 1);
  always @(checking or phy_rst_n)    if (checking) watch( 8, "phy_rst_n", 32'(phy_rst_n), 4, 0);
  always @(checking or sdram_clk)    if (checking) watch( 9, "sdram_clk", 32'(sdram_clk), 1, 0);
  always @(checking or sdram_cke)    if (checking) watch(10, "sdram_cke", 32'(sdram_cke), 1, 0);
  always @(checking or sdram_cs_n)   if (checking) watch(11, "sdram_cs_n", 32'(sdram_cs_n), 1, 0);
  always @(checking or sdram_ras_n)  if (checking) watch(12, "sdram_ras_n", 32'(sdram_ras_n), 1, 0);
  always @(checking or sdram_cas_n)  if (checking) watch(13, "sdram_cas_n", 32'(sdram_cas_n), 1, 0);
  always @(checking or sdram_we_n)   if (checking) watch(14, "sdram_we_n", 32'(sdram_we_n), 1, 0);
  always @(checking or sdram_a)      if (checking) watch(15, "sdram_a", 32'(sdram_a), 12, 0);
  always @(checking or sdram_ba)     if (checking) watch(16, "sdram_ba", 32'(sdram_ba), 2, 0);
  always @(checking or sdram_dqm)    if (checking) watch(17, "sdram_dqm", 32'(sdram_dqm), 4, 0);
  always @(checking or sdram_dq)     if (checking) watch(18, "sdram_dq", 32'(sdram_dq), 32, 1);
  always @(checking or usb_d)        if (checking) watch(19, "usb_d", 32'(usb_d), 8, 1);
  always @(checking or usb_rd_n)     if (checking) watch(20, "usb_rd_n", 32'(usb_rd_n), 1, 0);
  always @(checking or usb_wr_n)     if (checking) watch(21, "usb_wr_n", 32'(usb_wr_n), 1, 0);
  always @(checking or usb_siwu)     if (checking) watch(22, "usb_siwu", 32'(usb_siwu), 1, 0);

  // run
  initial begin
    real   press_ns;
    real   limit_ns;
    real   check_ns;
    string plant;
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (!$value$plusargs("press_ns=%f", press_ns)) press_ns = 1000.0;
    if (!$value$plusargs("limit_ns=%f", limit_ns)) limit_ns = 50_000.0;
    if (!$value$plusargs("check_ns=%f", check_ns)) check_ns = 5_000.0;

    #(press_ns);
    reset_n = 1'b1;
    fork
      wait (released);
      #(limit_ns);
    join_any
    disable fork;
    if (!released) begin
      $display("RESULT FAIL domain resets not all released after %0.0f ns", limit_ns);
      $finish;
    end
    $display("RELEASED at %0.1f ns", $realtime);

    checking = 1'b1;

    // planted fault: unknown data into the egress lane bridge
    if (plant == "x") force dut.lane_tx_bridge.tx_bits = 'x;
    else if (plant != "") begin
      $display("RESULT FAIL unknown planted fault %s", plant);
      $finish;
    end

    #(check_ns);
    if (unknown_ports == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %0d ports unknown after reset:%s", unknown_ports, unknown_names);
    $finish;
  end

endmodule
