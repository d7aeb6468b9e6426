// Port list of ple_core, included between the parentheses of its header
  // engine and host
  input  logic                            clk_engine,
  input  logic                            rst_engine_n,
  input  logic                            rst_host_n,
  output logic [8:0]                      rst_req,
  input  logic [1:0]                      pll_locked,

  // ingress lanes, divided lane clock
  input  logic                            clk_lane,
  input  logic                            rst_lane_n,
  input  logic [NUM_LANES-1:0][3:0]       lane_bits,

  // egress lanes, divided egress clock
  input  logic                            clk_egress,
  input  logic                            rst_egress_n,
  output logic [NUM_LANES-1:0][3:0]       tx_bits,

  // Ethernet transmit
  input  logic                            clk_eth_tx,
  input  logic                            rst_eth_tx_n,
  output logic [NUM_PORTS-1:0][7:0]       gtx_d,
  output logic [NUM_PORTS-1:0]            gtx_en,
  output logic [NUM_PORTS-1:0]            gtx_er,

  // Ethernet receive, one clock per port
  input  logic [NUM_PORTS-1:0]            clk_rx,
  input  logic [NUM_PORTS-1:0]            rst_rx_n,
  input  logic [NUM_PORTS-1:0][7:0]       grx_d,
  input  logic [NUM_PORTS-1:0]            grx_dv,
  input  logic [NUM_PORTS-1:0]            grx_er,

  // PHY management
  output logic                            mdc,
  output logic                            mdio_out,
  output logic                            mdio_oe,
  input  logic                            mdio_in,
  output logic [NUM_PORTS-1:0]            phy_rst_n,

  // SDRAM
  input  logic                            clk_sdram,
  input  logic                            rst_sdram_n,
  output logic [11:0]                     sdram_a,
  output logic [1:0]                      sdram_ba,
  output logic [3:0]                      sdram_dqm,
  output logic                            sdram_cs_n,
  output logic                            sdram_ras_n,
  output logic                            sdram_cas_n,
  output logic                            sdram_we_n,
  output logic                            sdram_cke,
  output logic [31:0]                     sdram_dq_out,
  output logic                            sdram_dq_oe,
  input  logic [31:0]                     sdram_dq_in,

  // USB FIFO, asynchronous to every clock
  input  logic [7:0]                      usb_d_in,
  output logic [7:0]                      usb_d_out,
  output logic                            usb_d_oe,
  input  logic                            usb_rxf_n,
  input  logic                            usb_txe_n,
  output logic                            usb_rd_n,
  output logic                            usb_wr_n,
  output logic                            usb_siwu,

  // reference clocks for the monitors
  input  logic                            clk_osc_mon,
  input  logic                            clk_ext_ref,

  output logic [7:0]                      leds
