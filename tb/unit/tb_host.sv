// Unit bench: FT245 host model -> usb_bridge -> ple_regs, per doc/interface.rst
`timescale 1ns / 1ps

module tb_host;
  import ple_pkg::*;
  import tb_pkg::*;
  import tb_regs::*;

  logic clk;
  logic rst_n;
  initial begin
    clk = 0;
    rst_n = 0;
  end
  always #10 clk = !clk;

  string plant;

  // pins
  wire  [7:0] usb_d;
  logic [7:0] usb_d_out;
  logic       usb_d_oe, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_siwu;

  assign usb_d = usb_d_oe ? usb_d_out : 8'bz;

  ft245_host u_host (.d(usb_d), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n), .rd_n(usb_rd_n), .wr_n(usb_wr_n));

  // register bus
  logic [15:0] rb_addr;
  logic        rb_wr, rb_rd, rb_ack;
  logic [31:0] rb_wdata, rb_rdata;

  usb_bridge u_bridge (
    .clk, .rst_n, .usb_d_in(usb_d), .usb_d_out, .usb_d_oe, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_siwu, .rb_addr, .rb_wr, .rb_rd, .rb_wdata, .rb_rdata, .rb_ack
  );

  localparam int NUM_STATUS = 256;
  cfg_t        cfg;
  logic [8:0]  rst_req;
  logic [1:0]  ref_req;
  logic        ref_req_valid, mdio_cmd_valid;
  logic [31:0] mdio_cmd;
  logic [3:0]  phy_rst_n;
  logic [7:0]  leds_sw;
  logic [NUM_STATUS-1:0][31:0] status, status_clear;

  ple_regs #(.NUM_STATUS(NUM_STATUS)) u_regs (
    .clk, .rst_n, .rb_addr, .rb_wr, .rb_rd, .rb_wdata, .rb_rdata, .rb_ack,
    .cfg, .rst_req, .ref_req, .ref_req_valid, .mdio_cmd, .mdio_cmd_valid, .phy_rst_n, .leds_sw,
    .status, .status_clear
  );

  // status words hold their index, and a clear pulse is remembered
  logic [31:0] cleared[NUM_STATUS];
  always_comb for (int i = 0; i < NUM_STATUS; i++) status[i] = 32'hC0DE_0000 + 32'(i);
  always @(posedge clk) for (int i = 0; i < NUM_STATUS; i++) if (status_clear[i] != 0) cleared[i] = status_clear[i];

  logic [8:0] rst_seen;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) rst_seen <= '0;
    else rst_seen <= rst_seen | rst_req;

  task automatic expect_read(logic [15:0] addr, logic [31:0] want, string what);
    logic [31:0] value;
    bit ok;
    u_host.reg_read(addr, value, ok);
    if (plant == "read") want ^= 32'h1;
    if (!ok) fail($sformatf("read of %s (%h) not answered", what, addr));
    else if (value !== want) fail($sformatf("%s (%h) reads %h, expected %h", what, addr, value, want));
  endtask

  task automatic write(logic [15:0] addr, logic [31:0] value);
    bit ok;
    u_host.reg_write(addr, value, ok);
    if (!ok) fail($sformatf("write of %h to %h not answered", value, addr));
  endtask

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    #200;
    rst_n = 1;
    u_host.enable = 1;
    #200;

    // reset values
    expect_read(R_ID, ID_VALUE, "ID");
    expect_read(R_VERSION, 32'h0001_0000, "VERSION");
    expect_read(R_MODE, 0, "MODE");
    expect_read(R_TUNNEL, 16, "TUNNEL");
    expect_read(R_PW_BASE, 1024, "PW_BASE");
    expect_read(R_LOOP_KP, 32'h800, "LOOP_KP");
    expect_read(R_LOOP_KI, 32'h80, "LOOP_KI");
    expect_read(R_PHY_RST, 0, "PHY_RST");

    // write and read back
    write(R_CLIENT_EN, 32'h2A5);
    expect_read(R_CLIENT_EN, 32'h2A5, "CLIENT_EN");
    write(R_CLIENT_PORT, 32'hF_1E4E);
    expect_read(R_CLIENT_PORT, 32'hF_1E4E, "CLIENT_PORT");
    write(R_MAC_LOCAL_LO, 32'h4C45_0001);
    write(R_MAC_LOCAL_HI, 32'hFFFF_0250);
    expect_read(R_MAC_LOCAL_LO, 32'h4C45_0001, "MAC_LOCAL_LO");
    expect_read(R_MAC_LOCAL_HI, 32'h0000_0250, "MAC_LOCAL_HI");
    for (int c = 0; c < NUM_CLIENTS; c++) write(R_DELAY0 + 16'(4 * c), 32'(1000 * c + 7) | 32'hFFFE_0000);
    for (int c = 0; c < NUM_CLIENTS; c++) expect_read(R_DELAY0 + 16'(4 * c), 32'(1000 * c + 7), $sformatf("DELAY[%0d]", c));
    if (cfg.mac_local != 48'h0250_4C45_0001) fail($sformatf("cfg.mac_local %h", cfg.mac_local));
    if (cfg.delay[9] != 17'(9007)) fail($sformatf("cfg.delay[9] %0d", cfg.delay[9]));

    // a mode change loads the mode's loop defaults
    write(R_MODE, 1);
    expect_read(R_LOOP_KP, 32'h4000, "LOOP_KP in wide mode");
    expect_read(R_LOOP_KI, 32'h400, "LOOP_KI in wide mode");

    // domain resets are pulses, status words read and clear
    write(R_RST_REQ, 32'h82);
    #200;
    if (rst_seen != 9'h82) fail($sformatf("RST_REQ pulses %b", rst_seen));
    if (rst_req != 0) fail("RST_REQ still asserted");
    expect_read(R_STATUS0 + 16'd12, 32'hC0DE_0003, "status word 3");
    write(R_STATUS0 + 16'd12, 32'h0000_0101);
    #100;
    if (cleared[3] != 32'h0000_0101) fail($sformatf("status word 3 clear mask %h", cleared[3]));

    // an unknown command is refused, and the next byte starts a new command
    u_host.from_engine.delete();
    u_host.send_raw(8'h33);
    #3_000;
    if (u_host.from_engine.size() != 1 || u_host.from_engine[0] != 8'h15)
      fail($sformatf("unknown command answered with %0d bytes", u_host.from_engine.size()));
    expect_read(R_ID, ID_VALUE, "ID after a refused command");

    $display("SUMMARY host accesses=%0d", u_host.accesses);
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  end

endmodule
