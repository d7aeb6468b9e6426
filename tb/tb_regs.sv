// Host register map as the testbench uses it (doc/interface.rst)
package tb_regs;

  localparam logic [15:0] R_ID          = 16'h0000;
  localparam logic [15:0] R_VERSION     = 16'h0004;
  localparam logic [15:0] R_MODE        = 16'h0008;
  localparam logic [15:0] R_RST_REQ     = 16'h000C;
  localparam logic [15:0] R_CLIENT_EN   = 16'h0010;
  localparam logic [15:0] R_CLIENT_PORT = 16'h0014;
  localparam logic [15:0] R_MAC_LOCAL_LO = 16'h0018;
  localparam logic [15:0] R_MAC_LOCAL_HI = 16'h001C;
  localparam logic [15:0] R_MAC_PEER_LO = 16'h0020;
  localparam logic [15:0] R_MAC_PEER_HI = 16'h0024;
  localparam logic [15:0] R_TUNNEL      = 16'h0028;
  localparam logic [15:0] R_PW_BASE     = 16'h002C;
  localparam logic [15:0] R_LOOP_KP     = 16'h0030;
  localparam logic [15:0] R_LOOP_KI     = 16'h0034;
  localparam logic [15:0] R_REF_REQ     = 16'h0038;
  localparam logic [15:0] R_MDIO        = 16'h003C;
  localparam logic [15:0] R_PHY_RST     = 16'h0040;
  localparam logic [15:0] R_LEDS        = 16'h0044;
  localparam logic [15:0] R_DELAY0      = 16'h0080;
  localparam logic [15:0] R_STATUS0     = 16'h1000;
  localparam logic [15:0] R_COUNTERS    = 16'h1800;

  // trace unit
  localparam logic [15:0] R_TRACE_CTRL   = 16'h2000;
  localparam logic [15:0] R_TRACE_SELECT = 16'h2004;
  localparam logic [15:0] R_TRACE_POST   = 16'h2008;
  localparam logic [15:0] R_TRACE_STATUS = 16'h200C;
  localparam logic [15:0] R_TRACE_WPTR   = 16'h2010;
  localparam logic [15:0] R_TRACE_TPTR   = 16'h2014;
  localparam logic [15:0] R_TRACE_DROPS  = 16'h2018;
  localparam logic [15:0] R_TRACE_GROUPS = 16'h201C;
  localparam logic [15:0] R_READ_ADDR    = 16'h2020;
  localparam logic [15:0] R_READ_DATA    = 16'h2024;
  localparam logic [15:0] R_INJ_IN       = 16'h2040;
  localparam logic [15:0] R_INJ_EG       = 16'h2060;
  localparam logic [15:0] R_CAP_CTRL     = 16'h2080;
  localparam logic [15:0] R_CAP_DATA     = 16'h2800;

  // injector registers, from R_INJ_IN or R_INJ_EG
  localparam logic [15:0] INJ_CTRL       = 16'h00;
  localparam logic [15:0] INJ_LENGTH     = 16'h04;
  localparam logic [15:0] INJ_ENTRY      = 16'h08;
  localparam logic [15:0] INJ_DATA0      = 16'h0C;
  localparam logic [15:0] INJ_DATA1      = 16'h10;
  localparam logic [15:0] INJ_DATA2      = 16'h14;

  localparam int TRACE_GROUP_WORDS = 80;
  localparam int TRACE_FLUSHED_BIT = 3;
  localparam int TRACE_POST_STOP_BIT = 9;

  // client counter kinds
  localparam int CNT_SENT      = 0;
  localparam int CNT_OVERRUN   = 1;
  localparam int CNT_GOOD      = 2;
  localparam int CNT_ACCEPTED  = 3;
  localparam int CNT_LATE      = 4;
  localparam int CNT_DUPLICATE = 5;
  localparam int CNT_BEYOND    = 6;
  localparam int CNT_REACQUIRE = 7;

  localparam logic [31:0] ID_VALUE      = 32'h504C_4531;

  // status words by index
  localparam int ST_LANE      = 0;     // + lane: live in bit 8, sticky bits in 3:0
  localparam int ST_LANE_LIVE = 10;
  localparam int ST_MDIO      = 13;    // busy in bit 16, last read data in 15:0
  localparam int MDIO_BUSY_BIT = 16;
  localparam int ST_REF       = 14;    // source in 1:0, refused request in 8, source lost in 9
  localparam int REF_FAIL_BIT = 8;
  localparam int REF_LOST_BIT = 9;
  localparam int ST_CNT_CLEAR = 31;
  localparam int ST_DECAP     = 64;    // + 8 port
  localparam int DECAP_MISDIRECTED = 0;
  localparam int DECAP_BAD_FRAME   = 1;
  localparam int DECAP_LENGTH      = 2;
  localparam int DECAP_OVERRUN     = 3;
  localparam int DECAP_FOREIGN     = 4;
  localparam int ST_PLAYOUT   = 96;    // + 16 client
  localparam int PLAYOUT_STATE = 5;    // acquired in bit 0, refused a channel in bit 1
  localparam int ACQUIRED_BIT = 0;
  localparam int REFUSED_BIT  = 1;

  // RST_REQ bits
  localparam int RST_ENGINE   = 0;
  localparam int RST_EGRESS   = 1;
  localparam int RST_LANE     = 2;
  localparam int RST_ETH_TX   = 3;
  localparam int RST_ETH_RX0  = 4;
  localparam int RST_SDRAM    = 8;

  // REF_REQ values
  localparam int REF_OSC      = 0;
  localparam int REF_EXT      = 1;
  localparam int REF_LANE     = 2;

  function automatic logic [15:0] status_addr(int index);
    return R_STATUS0 + 16'(4 * index);
  endfunction

  function automatic logic [15:0] playout_addr(int client, int word);
    return status_addr(ST_PLAYOUT + 16 * client + word);
  endfunction

  function automatic logic [15:0] counter_addr(int client, int kind);
    return R_COUNTERS + 16'(4 * (8 * client + kind));
  endfunction

endpackage
