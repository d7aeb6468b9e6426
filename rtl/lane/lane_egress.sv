// Egress lane side
//
// Ten egress lanes take {start, blk} records from playout and send each one so
// that its marker leaves the pin exactly at egress lane clock start. The engine
// count eg_lc is floor(16c/5) at engine cycle c after the common-phase release.
// The egress side keeps the same count as {period, phase, 0}, where the phase
// is its own cycle count modulo 8 and the period is copied from eg_lc[15:4]
// through a Gray crossing in the middle of every 100 ns period.
//
// Engine reset. While rst_engine_n is asserted eg_ready, eg_late and
// eg_late_count are low and eg_lc is zero. The egress side empties its
// crossings but finishes a record already on the pin. eg_lc counts 0, 3, 6,
// 9, 12, 16 from the first cycle after release, eg_ready rises once both sides
// of the crossings have finished their handshake, and the egress count takes
// the new period at its next phase 6.
//
// Egress reset. While rst_egress_n is asserted tx_bits is low, even in the
// middle of a record, and eg_lc keeps counting. eg_ready falls within three
// engine cycles, and a record accepted in those cycles is discarded. In the
// first cycle after release tx_bits is low. The phase restarts at the common
// phase and the period is copied once the crossings run, so the two counts
// line up again within 100 ns and records handed over from then on leave at
// their start.
//
// A record that reaches the egress side after its start is dropped and sets
// eg_late. That never happens while playout keeps its 64 lane clocks of lead.
module lane_egress
  import ple_pkg::*;
#(
  parameter int EG_BRIDGE_LATENCY = 2
) (
  input  logic                          clk_engine,
  input  logic                          rst_engine_n,
  input  logic                          clk_egress,
  input  logic                          rst_egress_n,

  input  logic [NUM_LANES-1:0]          eg_valid,
  output logic [NUM_LANES-1:0]          eg_ready,
  input  logic [NUM_LANES-1:0][15:0]    eg_start,
  input  blk_t [NUM_LANES-1:0]          eg_blk,
  output logic [15:0]                   eg_lc,

  output logic [NUM_LANES-1:0][3:0]     tx_bits,

  output logic [NUM_LANES-1:0]          eg_late,
  input  logic [NUM_LANES-1:0]          eg_late_clear,
  output logic [15:0]                   eg_late_count
);

  // ------------------------------------------------------------------
  // engine lane-clock count
  // ------------------------------------------------------------------

  logic [2:0] engine_phase;

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      engine_phase <= '0;
      eg_lc        <= '0;
    end else if (engine_phase == 3'd4) begin
      engine_phase <= '0;
      eg_lc        <= eg_lc + 16'd4;
    end else begin
      engine_phase <= engine_phase + 3'd1;
      eg_lc        <= eg_lc + 16'd3;
    end

  // ------------------------------------------------------------------
  // egress lane-clock count
  // ------------------------------------------------------------------

  logic [11:0]          period_seen;
  logic [11:0]          period_gray;
  logic [11:0]          period;
  logic [2:0]           phase;
  logic                 count_ok;
  logic [15:0]          count;
  logic [15:0]          count_ahead;
  logic [NUM_LANES-1:0] egress_active;
  logic [NUM_LANES-1:0] engine_active;

  gray_sync #(.WIDTH(12), .STAGES(3)) u_period_sync (
    .src_clk   (clk_engine),
    .src_rst_n (rst_engine_n),
    .src_count (eg_lc[15:4]),
    .dst_clk   (clk_egress),
    .dst_rst_n (rst_egress_n),
    .dst_gray  (period_gray),
    .dst_count (period_seen)
  );

  // The period is copied at phase 6, 37.5 ns clear of either change of the
  // synchronized value, and only once the crossings run, which is after any
  // engine reset has finished. count_ahead is the count of the next cycle.
  always_ff @(posedge clk_egress or negedge rst_egress_n)
    if (!rst_egress_n) begin
      phase       <= '0;
      period      <= '0;
      count_ok    <= 1'b0;
      count_ahead <= 16'd2;
    end else begin
      phase       <= phase + 3'd1;
      count_ahead <= count_ahead + 16'd2;
      if (phase == 3'd7) period <= period + 12'd1;
      if (egress_active != '1) count_ok <= 1'b0;
      else if (phase == 3'd6) begin
        period      <= period_seen;
        count_ahead <= {period_seen + 12'd1, 4'd0};
        count_ok    <= 1'b1;
      end
    end

  assign count = {period, phase, 1'b0};

`ifndef SYNTHESIS
  // the copied period must only ever confirm the running one
  always @(posedge clk_egress)
    if (count_ok && egress_active == '1 && phase == 3'd6 && (period_seen != period || count_ahead != count + 16'd2))
      $error("lane_egress: egress count %0d slipped against eg_lc period %0d", period, period_seen);
`endif

  // ------------------------------------------------------------------
  // lanes
  // ------------------------------------------------------------------

  logic [NUM_LANES-1:0][1:0] late_drops;

  for (genvar j = 0; j < NUM_LANES; j++) begin : g_lane
    lane_eg #(.EG_BRIDGE_LATENCY(EG_BRIDGE_LATENCY)) u_lane (
      .clk_engine    (clk_engine),
      .rst_engine_n  (rst_engine_n),
      .eg_valid      (eg_valid[j]),
      .eg_ready      (eg_ready[j]),
      .eg_start      (eg_start[j]),
      .eg_blk        (eg_blk[j]),
      .late_drops    (late_drops[j]),
      .engine_active (engine_active[j]),
      .clk_egress    (clk_egress),
      .rst_egress_n  (rst_egress_n),
      .count_ahead   (count_ahead),
      .count_ok      (count_ok),
      .egress_active (egress_active[j]),
      .tx_bits       (tx_bits[j])
    );
  end

  // ------------------------------------------------------------------
  // late records
  // ------------------------------------------------------------------

  logic [4:0] late_sum;

  always_comb begin
    late_sum = '0;
    for (int j = 0; j < NUM_LANES; j++) late_sum = late_sum + 5'(late_drops[j]);
  end

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      eg_late       <= '0;
      eg_late_count <= '0;
    end else begin
      for (int j = 0; j < NUM_LANES; j++)
        eg_late[j] <= (eg_late[j] && !eg_late_clear[j]) || (late_drops[j] != 2'd0);
      if (eg_late_count > 16'hffff - 16'(late_sum)) eg_late_count <= 16'hffff;
      else                                          eg_late_count <= eg_late_count + 16'(late_sum);
    end

  logic unused;
  assign unused = ^{period_gray, engine_active};

endmodule
