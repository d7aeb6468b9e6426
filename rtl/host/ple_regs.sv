// Host register file: configuration, domain resets and status words.
// Control registers sit below 0x1000 and drive cfg directly. Status words from
// the units are read at 0x1000 + 4i, and a write there returns its data as a
// one-cycle clear mask for that word, so sticky bits are write-one-to-clear.
module ple_regs
  import ple_pkg::*;
#(
  parameter int NUM_STATUS = 256
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] rb_addr,
  input  logic        rb_wr,
  input  logic        rb_rd,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata,
  output logic        rb_ack,

  output cfg_t        cfg,
  output logic [8:0]  rst_req,
  output logic [1:0]  ref_req,
  output logic        ref_req_valid,
  output logic [31:0] mdio_cmd,
  output logic        mdio_cmd_valid,
  output logic [3:0]  phy_rst_n,
  output logic [7:0]  leds_sw,

  input  logic [NUM_STATUS-1:0][31:0] status,
  output logic [NUM_STATUS-1:0][31:0] status_clear
);

  localparam logic [31:0] ID_VALUE = 32'h504C_4531;
  localparam logic [31:0] VERSION  = 32'h0001_0000;

  localparam logic [15:0] A_ID        = 16'h0000;
  localparam logic [15:0] A_VERSION   = 16'h0004;
  localparam logic [15:0] A_MODE      = 16'h0008;
  localparam logic [15:0] A_RST_REQ   = 16'h000C;
  localparam logic [15:0] A_CLIENT_EN = 16'h0010;
  localparam logic [15:0] A_CLIENT_PORT = 16'h0014;
  localparam logic [15:0] A_MAC_LOCAL_LO = 16'h0018;
  localparam logic [15:0] A_MAC_LOCAL_HI = 16'h001C;
  localparam logic [15:0] A_MAC_PEER_LO  = 16'h0020;
  localparam logic [15:0] A_MAC_PEER_HI  = 16'h0024;
  localparam logic [15:0] A_TUNNEL    = 16'h0028;
  localparam logic [15:0] A_PW_BASE   = 16'h002C;
  localparam logic [15:0] A_LOOP_KP   = 16'h0030;
  localparam logic [15:0] A_LOOP_KI   = 16'h0034;
  localparam logic [15:0] A_REF_REQ   = 16'h0038;
  localparam logic [15:0] A_MDIO      = 16'h003C;
  localparam logic [15:0] A_PHY_RST   = 16'h0040;
  localparam logic [15:0] A_LEDS      = 16'h0044;
  localparam logic [15:0] A_DELAY0    = 16'h0080;   // 0x80 + 4c, c = 0..9

  // defaults per mode: both poles near 0.875 per packet
  localparam logic [17:0] KP_NARROW = 18'h00800;   // 2^-7
  localparam logic [17:0] KI_NARROW = 18'h00080;   // 2^-11
  localparam logic [17:0] KP_WIDE   = 18'h04000;   // 2^-4
  localparam logic [17:0] KI_WIDE   = 18'h00400;   // 2^-8

  localparam int STATUS_SLOTS = 512;
  localparam int STATUS_BANKS = STATUS_SLOTS / 16;

  logic       is_status;
  logic [8:0] status_index;

  assign is_status    = rb_addr[15:12] == 4'h1 && rb_addr[11] == 1'b0;
  assign status_index = rb_addr[10:2];

  // Per-client delays are decoded into a whole row here rather than indexed
  // inside cfg, because Icarus cannot index a packed struct member with a
  // variable.
  logic                                   delay_hit;
  logic [NUM_CLIENTS-1:0][DELAY_BITS-1:0] delay_current;
  logic [NUM_CLIENTS-1:0][DELAY_BITS-1:0] delay_written;
  logic [DELAY_BITS-1:0]                  delay_rdata;

  always_comb begin
    delay_current = cfg.delay;
    delay_written = cfg.delay;
    delay_hit     = 1'b0;
    delay_rdata   = '0;
    for (int c = 0; c < NUM_CLIENTS; c++)
      if (rb_addr == A_DELAY0 + 16'(4 * c)) begin
        delay_hit        = 1'b1;
        delay_written[c] = rb_wdata[DELAY_BITS-1:0];
        delay_rdata      = delay_current[c];
      end
  end

  // writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg            <= '0;
      cfg.loop_kp    <= KP_NARROW;
      cfg.loop_ki    <= KI_NARROW;
      cfg.tunnel_label  <= 20'd16;
      cfg.pw_label_base <= 20'd1024;
      rst_req        <= '0;
      ref_req        <= '0;
      ref_req_valid  <= 1'b0;
      mdio_cmd       <= '0;
      mdio_cmd_valid <= 1'b0;
      phy_rst_n      <= '0;
      leds_sw        <= '0;
      status_clear   <= '0;
    end else begin
      rst_req        <= '0;
      ref_req_valid  <= 1'b0;
      mdio_cmd_valid <= 1'b0;
      status_clear   <= '0;

      if (rb_wr) begin
        unique case (rb_addr)
          A_MODE: begin
            cfg.wide <= rb_wdata[0];
            if (rb_wdata[0] != cfg.wide) begin
              cfg.loop_kp <= rb_wdata[0] ? KP_WIDE : KP_NARROW;
              cfg.loop_ki <= rb_wdata[0] ? KI_WIDE : KI_NARROW;
            end
          end
          A_RST_REQ:      rst_req <= rb_wdata[8:0];
          A_CLIENT_EN:    cfg.client_en <= rb_wdata[NUM_CLIENTS-1:0];
          A_CLIENT_PORT:  cfg.client_port <= rb_wdata[2*NUM_CLIENTS-1:0];
          A_MAC_LOCAL_LO: cfg.mac_local[31:0] <= rb_wdata;
          A_MAC_LOCAL_HI: cfg.mac_local[47:32] <= rb_wdata[15:0];
          A_MAC_PEER_LO:  cfg.mac_peer[31:0] <= rb_wdata;
          A_MAC_PEER_HI:  cfg.mac_peer[47:32] <= rb_wdata[15:0];
          A_TUNNEL:       cfg.tunnel_label <= rb_wdata[19:0];
          A_PW_BASE:      cfg.pw_label_base <= rb_wdata[19:0];
          A_LOOP_KP:      cfg.loop_kp <= rb_wdata[17:0];
          A_LOOP_KI:      cfg.loop_ki <= rb_wdata[17:0];
          A_REF_REQ: begin
            ref_req       <= rb_wdata[1:0];
            ref_req_valid <= 1'b1;
          end
          A_MDIO: begin
            mdio_cmd       <= rb_wdata;
            mdio_cmd_valid <= 1'b1;
          end
          A_PHY_RST:      phy_rst_n <= rb_wdata[3:0];
          A_LEDS:         leds_sw <= rb_wdata[7:0];
          default: begin
            if (delay_hit)
              cfg.delay <= delay_written;
            if (is_status && 32'(status_index) < NUM_STATUS)
              status_clear[status_index] <= rb_wdata;
          end
        endcase
      end
    end
  end

  // Status words are read through two registered stages of 16-to-1 and
  // 32-to-1 multiplexers, so a status read is acknowledged two cycles after
  // the others. One flat multiplexer over every word gathered thousands of
  // nets into one spot of the die and mapped poorly.
  logic [STATUS_SLOTS-1:0][31:0]  status_padded;
  logic [STATUS_BANKS-1:0][31:0]  status_bank;
  logic [4:0]                     bank_select;
  logic [1:0]                     status_pending;
  logic [31:0]                    control_rdata;
  logic                           control_ack;

  function automatic logic [31:0] word_of_bank(input logic [15:0][31:0] words,
                                               input logic [3:0] select);
    logic [31:0] word;
    word = '0;
    for (int i = 0; i < 16; i++)
      if (select == 4'(i))
        word = words[i];
    return word;
  endfunction

  always_comb begin
    status_padded = '0;
    for (int i = 0; i < NUM_STATUS; i++)
      status_padded[i] = status[i];
  end

  for (genvar b = 0; b < STATUS_BANKS; b++) begin : gen_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        status_bank[b] <= '0;
      else
        status_bank[b] <= word_of_bank(status_padded[16*b +: 16], status_index[3:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select    <= '0;
      status_pending <= '0;
    end else begin
      bank_select    <= status_index[8:4];
      status_pending <= {status_pending[0], rb_rd && is_status};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_rdata <= '0;
      control_ack   <= 1'b0;
    end else begin
      control_ack <= rb_wr || (rb_rd && !is_status);
      if (rb_rd) begin
        control_rdata <= '0;
        unique case (rb_addr)
          A_ID:           control_rdata <= ID_VALUE;
          A_VERSION:      control_rdata <= VERSION;
          A_MODE:         control_rdata <= {31'd0, cfg.wide};
          A_CLIENT_EN:    control_rdata <= 32'(cfg.client_en);
          A_CLIENT_PORT:  control_rdata <= 32'(cfg.client_port);
          A_MAC_LOCAL_LO: control_rdata <= cfg.mac_local[31:0];
          A_MAC_LOCAL_HI: control_rdata <= {16'd0, cfg.mac_local[47:32]};
          A_MAC_PEER_LO:  control_rdata <= cfg.mac_peer[31:0];
          A_MAC_PEER_HI:  control_rdata <= {16'd0, cfg.mac_peer[47:32]};
          A_TUNNEL:       control_rdata <= {12'd0, cfg.tunnel_label};
          A_PW_BASE:      control_rdata <= {12'd0, cfg.pw_label_base};
          A_LOOP_KP:      control_rdata <= {14'd0, cfg.loop_kp};
          A_LOOP_KI:      control_rdata <= {14'd0, cfg.loop_ki};
          A_REF_REQ:      control_rdata <= {30'd0, ref_req};
          A_PHY_RST:      control_rdata <= {28'd0, phy_rst_n};
          A_LEDS:         control_rdata <= {24'd0, leds_sw};
          default: begin
            if (delay_hit)
              control_rdata <= 32'(delay_rdata);
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rdata <= '0;
      rb_ack   <= 1'b0;
    end else begin
      rb_ack   <= control_ack || status_pending[1];
      rb_rdata <= status_pending[1] ? status_bank[bank_select] : control_rdata;
    end
  end

endmodule
