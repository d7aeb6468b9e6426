// Shared sizes, formats and types of the private-line emulation engine
package ple_pkg;

  // counts
  localparam int NUM_LANES   = 10;
  localparam int NUM_CLIENTS = 10;
  localparam int NUM_PORTS   = 4;
  localparam int NUM_GROUPS  = 4;
  localparam int NUM_BANKS   = 16;

  // lane record, bit 0 first on the wire
  localparam int REC_BITS        = 72;
  localparam int REC_LANE_CLOCKS = 36;
  localparam int REC_PERIOD_NOM  = 50;   // lane clocks between record starts
  localparam int REC_PERIOD_MIN  = 49;
  localparam int REC_PERIOD_MAX  = 51;
  localparam logic [3:0] REC_MARKER = 4'b1011;

  // block with its ingress flags: [65:0] block, [66] valid, [67] line-code fault
  localparam int BLK_BITS = 68;
  typedef logic [BLK_BITS-1:0] blk_t;

  // Clause 49 local fault ordered set: sync 2'b01, type 0x4B, D3 = 0x01
  localparam logic [65:0] LF_BLOCK = {64'h0000_0000_0100_004B, 2'b01};
  localparam blk_t BLK_LOST = {1'b0, 1'b1, LF_BLOCK};   // lost packet, valid
  localparam blk_t BLK_FILL = {1'b0, 1'b0, LF_BLOCK};   // dead-lane fill, invalid

  // packet
  localparam int BLOCKS_PER_PKT = 32;
  localparam int PKT_PAYLOAD_BYTES = 272;
  localparam int PKT_FRAME_BYTES = 302;          // destination address to last block, no FCS
  localparam int PKT_WIRE_BYTES = 326;
  localparam logic [15:0] ETHERTYPE_MPLS = 16'h8847;

  // frame byte offsets
  localparam int OFS_DST   = 0;
  localparam int OFS_SRC   = 6;
  localparam int OFS_TYPE  = 12;
  localparam int OFS_TUN   = 14;
  localparam int OFS_PW    = 18;
  localparam int OFS_CW    = 22;
  localparam int OFS_TS    = 26;
  localparam int OFS_BLK   = 30;

  // timebase: [55:24] lane clocks, [23:0] fraction
  localparam int TB_INT_BITS  = 32;
  localparam int TB_FRAC_BITS = 24;
  localparam int TB_BITS      = TB_INT_BITS + TB_FRAC_BITS;
  localparam int TB_INC_BITS  = 2 + TB_FRAC_BITS;
  localparam logic [TB_INC_BITS-1:0] TB_INC_NOM = 26'd53687091;  // 3.2 lane clocks per engine cycle
  typedef logic [TB_INT_BITS-1:0] ts_t;

  // lane-clock stamp before conversion
  localparam int STAMP_BITS = 16;
  typedef logic [STAMP_BITS-1:0] stamp_t;

  // jitter buffer
  localparam int SLOTS        = 768;
  localparam int SLOT_BITS    = 10;
  localparam int REGION_NARROW = 76;
  localparam int WORDS_PER_SLOT = 8;
  localparam int BLOCKS_PER_WORD = 4;
  localparam int WORD_BITS    = 288;
  localparam int BANK_DEPTH   = 1536;
  localparam int GROUP_ADDR_BITS = 11;       // 192 slots x 8 words per group
  typedef logic [WORD_BITS-1:0] jword_t;
  localparam int ENTRY_BITS   = WORD_BITS / BLOCKS_PER_WORD;  // block and metadata nibble
  localparam int ENTRIES_PER_SLOT = WORDS_PER_SLOT * BLOCKS_PER_WORD;
  typedef logic [ENTRY_BITS-1:0] jentry_t;

  // delay setting and loop, in lane clocks
  localparam int DELAY_BITS = 17;            // up to 96,000 lane clocks (600 us)
  localparam int DELAY_MAX  = 96000;

  // encapsulator hold-off after an engine reset, in engine cycles (1.31 ms)
  localparam int ENCAP_HOLDOFF = 65536;

  // decapsulator verdicts returned by the jitter buffer
  typedef enum logic [2:0] {
    JV_ACCEPT = 3'd0,
    JV_LATE   = 3'd1,
    JV_DUP    = 3'd2,
    JV_BEYOND = 3'd3,
    JV_REACQ  = 3'd4,
    JV_IDLE   = 3'd5
  } jverdict_e;

  // engine configuration, written through the host port
  typedef struct packed {
    logic                         wide;
    logic [NUM_CLIENTS-1:0]       client_en;
    logic [NUM_CLIENTS-1:0][1:0]  client_port;
    logic [NUM_CLIENTS-1:0][DELAY_BITS-1:0] delay;
    logic [47:0]                  mac_local;
    logic [47:0]                  mac_peer;
    logic [19:0]                  tunnel_label;
    logic [19:0]                  pw_label_base;   // client c uses base + c
    logic [17:0]                  loop_kp;
    logic [17:0]                  loop_ki;
  } cfg_t;

endpackage
