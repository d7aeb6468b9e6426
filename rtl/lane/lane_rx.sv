// Ingress lane receiver
//
// We hunt for a one after at least eight zeros, check the marker that follows,
// and stamp the start with the lane-clock count of the rising edge that sampled
// it. Records of a live lane go with their stamp through a small dual-clock RAM
// into the engine domain, and error events reach the engine as toggles.
module lane_rx
  import ple_pkg::*;
#(
  parameter int FIFO_ADDR_BITS = 4
) (
  input  logic        clk_lane,
  input  logic        rst_lane_n,
  input  logic [3:0]  lane_bits,
  input  logic [14:0] lane_cycle,

  input  logic        clk_engine,
  input  logic        rst_engine_n,
  input  logic        flush,
  output logic        rec_valid,
  input  logic        rec_ready,
  output stamp_t      rec_stamp,
  output blk_t        rec_blk,
  output logic        live,
  output logic        frame_event,
  output logic        period_event
);

  localparam int TOGGLE_GAP = 4;       // toggle spacing, longer than two engine cycles
  localparam int QUIET_CYCLES   = 32;  // 64 lane clocks without a start

  typedef enum logic [1:0] {
    RX_HUNT   = 2'd0,
    RX_MARKER = 2'd1,
    RX_RECORD = 2'd2
  } rx_state_e;

  // ------------------------------------------------------------------
  // lane domain
  // ------------------------------------------------------------------

  logic [3:0] bits_q;
  logic [3:0] bits_last;

  always_ff @(posedge clk_lane or negedge rst_lane_n)
    if (!rst_lane_n) begin
      bits_q    <= '0;
      bits_last <= '0;
    end else begin
      bits_q    <= lane_bits;
      bits_last <= bits_q;
    end

  // start candidates, earliest bit first
  logic [3:0] zero_run;
  logic [3:0] candidate;
  logic       start_found;
  logic [1:0] start_pos;
  logic [3:0] zero_run_next;

  always_comb begin
    for (int p = 0; p < 4; p++)
      candidate[p] = bits_q[p] && ((bits_q & 4'((1 << p) - 1)) == 4'd0)
                     && ({1'b0, zero_run} + 5'(p) >= 5'd8);

    start_found = |candidate;
    start_pos   = candidate[0] ? 2'd0 : candidate[1] ? 2'd1 : candidate[2] ? 2'd2 : 2'd3;

    if (bits_q == 4'd0)  zero_run_next = (zero_run >= 4'd4) ? 4'd8 : zero_run + 4'd4;
    else if (bits_q[3])  zero_run_next = 4'd0;
    else if (bits_q[2])  zero_run_next = 4'd1;
    else if (bits_q[1])  zero_run_next = 4'd2;
    else                 zero_run_next = 4'd3;
  end

  // framing and checks
  rx_state_e  state;
  logic [1:0] record_pos;
  stamp_t     record_stamp;
  logic [4:0] record_count;
  logic [7:0] window;
  logic [3:0] aligned;
  blk_t       record_shift;
  logic       record_done;
  logic       marker_good;
  logic [6:0] period;
  logic       period_good;
  logic       have_previous;
  logic [6:0] previous_stamp;
  logic [2:0] good_periods;
  logic [5:0] quiet;
  logic       quiet_fired;
  logic       frame_hit;
  logic       period_hit;
  logic       crossing_active;
  logic       lane_live;

  // Four bits a cycle from the record's own bit position, marker first
  assign window        = {bits_q, bits_last};
  assign aligned       = window[{1'b0, record_pos} +: 4];
  assign marker_good   = (aligned == REC_MARKER);
  assign period        = record_stamp[6:0] - previous_stamp;
  assign period_good   = (period >= 7'(REC_PERIOD_MIN)) && (period <= 7'(REC_PERIOD_MAX));
  assign lane_live     = (good_periods == 3'd4) && crossing_active;

  always_ff @(posedge clk_lane or negedge rst_lane_n)
    if (!rst_lane_n) begin
      state          <= RX_HUNT;
      zero_run       <= '0;
      record_pos     <= '0;
      record_stamp   <= '0;
      record_count   <= '0;
      record_shift   <= '0;
      record_done    <= 1'b0;
      have_previous  <= 1'b0;
      previous_stamp <= '0;
      good_periods   <= '0;
      quiet          <= '0;
      quiet_fired    <= 1'b0;
      frame_hit      <= 1'b0;
      period_hit     <= 1'b0;
    end else begin
      frame_hit   <= 1'b0;
      period_hit  <= 1'b0;
      record_done <= (state == RX_RECORD) && (record_count == 5'd0);

      case (state)
        RX_HUNT: begin
          zero_run <= zero_run_next;
          if (start_found) begin
            state        <= RX_MARKER;
            record_pos   <= start_pos;
            record_stamp <= {lane_cycle, start_pos[1]};
          end
        end

        RX_MARKER: begin
          zero_run <= '0;
          if (marker_good) begin
            state          <= RX_RECORD;
            record_count   <= 5'd16;
            previous_stamp <= record_stamp[6:0];
            have_previous  <= 1'b1;
            quiet          <= '0;
            quiet_fired    <= 1'b0;
            if (have_previous) begin
              if (period_good) good_periods <= (good_periods == 3'd4) ? 3'd4 : good_periods + 3'd1;
              else begin
                good_periods <= '0;
                period_hit   <= 1'b1;
              end
            end
          end else begin
            state         <= RX_HUNT;
            have_previous <= 1'b0;
            good_periods  <= '0;
            frame_hit     <= 1'b1;
          end
        end

        RX_RECORD: begin
          record_shift <= {aligned, record_shift[BLK_BITS-1:4]};
          record_count <= record_count - 5'd1;
          if (record_count == 5'd0) state <= RX_HUNT;
        end

        default: state <= RX_HUNT;
      endcase

      // start timeout, once per silence
      if (!(state == RX_MARKER && marker_good)) begin
        if (quiet != 6'(QUIET_CYCLES)) quiet <= quiet + 6'd1;
        else if (!quiet_fired) begin
          quiet_fired   <= 1'b1;
          have_previous <= 1'b0;
          good_periods  <= '0;
          period_hit    <= 1'b1;
        end
      end

      // requalify after every crossing reset
      if (!crossing_active) begin
        have_previous <= 1'b0;
        good_periods  <= '0;
      end
    end

  // error toggles, spaced so that the engine sees each one
  logic [1:0] event_pending;
  logic [1:0] event_toggle;
  logic [2:0] holdoff;

  always_ff @(posedge clk_lane or negedge rst_lane_n)
    if (!rst_lane_n) begin
      event_pending <= '0;
      event_toggle  <= '0;
      holdoff       <= '0;
    end else if (holdoff != 3'd0) begin
      holdoff       <= holdoff - 3'd1;
      event_pending <= event_pending | {period_hit, frame_hit};
    end else begin
      event_toggle  <= event_toggle ^ event_pending;
      event_pending <= {period_hit, frame_hit};
      if (event_pending != 2'd0) holdoff <= 3'(TOGGLE_GAP - 1);
    end

  logic live_lane_q;

  always_ff @(posedge clk_lane or negedge rst_lane_n)
    if (!rst_lane_n) live_lane_q <= 1'b0;
    else             live_lane_q <= lane_live;

  // ------------------------------------------------------------------
  // crossing
  // ------------------------------------------------------------------

  logic                      write_ready;
  logic                      read_active;
  logic [FIFO_ADDR_BITS:0]   write_level;
  logic [STAMP_BITS+BLK_BITS-1:0] read_word;

  async_fifo #(
    .WIDTH     (STAMP_BITS + BLK_BITS),
    .ADDR_BITS (FIFO_ADDR_BITS)
  ) u_crossing (
    .wr_clk    (clk_lane),
    .wr_rst_n  (rst_lane_n),
    .wr_flush  (1'b0),
    .wr_valid  (record_done && lane_live),
    .wr_ready  (write_ready),
    .wr_data   ({record_stamp, record_shift}),
    .wr_active (crossing_active),
    .wr_level  (write_level),
    .rd_clk    (clk_engine),
    .rd_rst_n  (rst_engine_n),
    .rd_flush  (flush),
    .rd_valid  (rec_valid),
    .rd_ready  (rec_ready),
    .rd_data   (read_word),
    .rd_active (read_active)
  );

  assign rec_stamp = read_word[STAMP_BITS+BLK_BITS-1:BLK_BITS];
  assign rec_blk   = read_word[BLK_BITS-1:0];

  // ------------------------------------------------------------------
  // engine domain
  // ------------------------------------------------------------------

  // A lane reset clears the toggles, so a toggle is taken only while the
  // crossing runs. Its synchronizer is one stage longer than the crossing's
  // request synchronizer for the same reason as the pointers.
  (* ASYNC_REG = "TRUE" *) logic [1:0] live_sync;
  (* ASYNC_REG = "TRUE" *) logic [1:0] toggle_sync [3];
  logic [1:0] toggle_seen;

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      live_sync   <= '0;
      for (int i = 0; i < 3; i++) toggle_sync[i] <= '0;
      toggle_seen <= '0;
    end else begin
      live_sync      <= {live_sync[0], live_lane_q};
      toggle_sync[0] <= event_toggle;
      toggle_sync[1] <= toggle_sync[0];
      toggle_sync[2] <= toggle_sync[1];
      toggle_seen    <= toggle_sync[2];
    end

  assign live         = live_sync[1] && read_active;
  assign frame_event  = (toggle_sync[2][0] ^ toggle_seen[0]) && read_active;
  assign period_event = (toggle_sync[2][1] ^ toggle_seen[1]) && read_active;

  logic unused;
  assign unused = ^{write_ready, write_level};

endmodule
