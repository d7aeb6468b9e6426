// Egress lane: crossing and serializer
//
// Records cross into clk_egress through a small dual-clock LUT RAM and wait there
// until the egress lane-clock count reaches their start, less the bridge
// latency. The serializer then sends the marker first, bit 0 first, four bits
// a cycle, starting at bit 2 of the nibble when the start is an odd lane clock.
// A record whose start has already passed is dropped and counted.
module lane_eg
  import ple_pkg::*;
#(
  parameter int EG_BRIDGE_LATENCY = 2,
  parameter int FIFO_ADDR_BITS    = 3
) (
  input  logic        clk_engine,
  input  logic        rst_engine_n,
  input  logic        eg_valid,
  output logic        eg_ready,
  input  logic [15:0] eg_start,
  input  blk_t        eg_blk,
  output logic [1:0]  late_drops,
  output logic        engine_active,

  input  logic        clk_egress,
  input  logic        rst_egress_n,
  input  logic [15:0] count_ahead,
  input  logic        count_ok,
  output logic        egress_active,
  output logic [3:0]  tx_bits
);

  // ------------------------------------------------------------------
  // crossing
  // ------------------------------------------------------------------

  logic                         head_valid;
  logic                         head_pop;
  logic [15:0]                  head_target;
  blk_t                         head_blk;
  logic [FIFO_ADDR_BITS:0]      write_level;

  async_fifo #(
    .WIDTH     (16 + BLK_BITS),
    .ADDR_BITS (FIFO_ADDR_BITS)
  ) u_crossing (
    .wr_clk    (clk_engine),
    .wr_rst_n  (rst_engine_n),
    .wr_flush  (1'b0),
    .wr_valid  (eg_valid),
    .wr_ready  (eg_ready),
    .wr_data   ({eg_start - 16'(EG_BRIDGE_LATENCY), eg_blk}),
    .wr_active (engine_active),
    .wr_level  (write_level),
    .rd_clk    (clk_egress),
    .rd_rst_n  (rst_egress_n),
    .rd_flush  (1'b0),
    .rd_valid  (head_valid),
    .rd_ready  (head_pop),
    .rd_data   ({head_target, head_blk}),
    .rd_active (egress_active)
  );

  // ------------------------------------------------------------------
  // serializer
  // ------------------------------------------------------------------

  // The start less the bridge latency is stored, so the serializer only
  // compares it with the count of the next egress cycle.
  logic [15:0] lead;
  logic        busy;
  logic        fire;
  logic        drop;
  logic [4:0]  nibbles_left;
  logic [71:0] shift;
  logic [75:0] record_aligned;
  logic [3:0]  late_count;

  assign lead           = {head_target[15:1], 1'b0} - count_ahead;
  assign busy           = (nibbles_left != 5'd0);
  assign fire           = head_valid && count_ok && !busy && (head_target[15:1] == count_ahead[15:1]);
  assign drop           = head_valid && count_ok && !busy && lead[15];
  assign head_pop       = fire || drop;
  assign record_aligned = head_target[0] ? {2'b00, head_blk, REC_MARKER, 2'b00}
                                    : {4'b0000, head_blk, REC_MARKER};

  always_ff @(posedge clk_egress or negedge rst_egress_n)
    if (!rst_egress_n) begin
      tx_bits      <= '0;
      shift        <= '0;
      nibbles_left <= '0;
      late_count   <= '0;
    end else begin
      if (fire) begin
        tx_bits      <= record_aligned[3:0];
        shift        <= record_aligned[75:4];
        nibbles_left <= 5'd18;
      end else if (busy) begin
        tx_bits      <= shift[3:0];
        shift        <= {4'd0, shift[71:4]};
        nibbles_left <= nibbles_left - 5'd1;
      end else
        tx_bits <= '0;

      if (drop) late_count <= late_count + 4'd1;
    end

  // ------------------------------------------------------------------
  // late drops back to the engine
  // ------------------------------------------------------------------

  logic [3:0] late_seen;
  logic [3:0] late_gray;
  logic [3:0] late_last;

  gray_sync #(.WIDTH(4), .STAGES(3)) u_late_sync (
    .src_clk   (clk_egress),
    .src_rst_n (rst_egress_n),
    .src_count (late_count),
    .dst_clk   (clk_engine),
    .dst_rst_n (rst_engine_n),
    .dst_gray  (late_gray),
    .dst_count (late_seen)
  );

  // An egress reset clears the count, so it is only followed while the
  // crossing runs on both sides.
  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) late_last <= '0;
    else               late_last <= late_seen;

  logic [3:0] late_delta;

  assign late_delta = late_seen - late_last;
  assign late_drops = engine_active ? late_delta[1:0] : 2'd0;

  logic unused;
  assign unused = ^{write_level, late_gray, late_delta[3:2], lead[14:0]};

endmodule
