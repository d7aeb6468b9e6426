// Playout of one client: slot reads, start-up hold, oscillator and recovery loop
//
// The unit reads its client's slot at the buffer pointer one word at a time and
// schedules one record per oscillator step on its egress lane. At start-up it
// reads the slot's metadata first and keeps the lane on BLK_LOST records, each
// 49 to 51 lane clocks after the last, steered so that one of them falls on the
// egress lane clock where the timestamp plus the setting is due. That record
// carries block 0. In wide mode unit 0 schedules groups of ten records and every
// lane takes its control from unit 0 instead of its own.
module playout_unit
  import ple_pkg::*;
  import playout_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // configuration
  input  logic                   wide,
  input  logic                   enable,
  input  logic [DELAY_BITS-1:0]  delay,
  input  logic [17:0]            loop_kp,
  input  logic [17:0]            loop_ki,

  input  logic [31:0]            tb_now,      // timebase bits 47:16, 24.8 lane clocks
  input  logic [15:0]            eg_lc,

  // jitter buffer
  input  logic                   client_acq,
  input  logic                   client_restart,
  output logic                   rd_req,
  output logic [2:0]             rd_word,
  output logic                   rd_last,
  input  logic                   rd_gnt,
  input  logic                   rsp_valid,
  input  logic [3:0]             rsp_unit,
  input  logic [2:0]             rsp_word,
  input  jword_t                 rsp_data,
  input  logic                   rsp_ok,

  // block store
  output logic [3:0]             wr_bank,
  output logic [1:0]             wr_slot,
  output logic                   fetch_req,
  output logic [3:0]             fetch_addr,
  input  logic                   fetch_valid,
  input  logic [3:0]             fetch_lane,
  input  blk_t                   fetch_blk,

  // lane control: own scheduler out, unit 0's in
  output lane_ctl_t              ctl_out,
  output lane_pos_t              pos_out,
  input  lane_ctl_t              ctl_wide,
  input  lane_pos_t              pos_wide,

  // own lane status, and the status the scheduler acts on
  output logic                   lane_ready_ok,
  output logic                   lane_room_ok,
  output logic                   lane_free,
  input  logic                   grp_ready,
  input  logic                   grp_room,
  input  logic                   grp_free,

  // egress lane
  output logic                   eg_valid,
  input  logic                   eg_ready,
  output logic [15:0]            eg_start,
  output blk_t                   eg_blk,

  // counters
  output logic [31:0]            cnt_data,
  output logic [31:0]            cnt_lost,
  output logic [15:0]            cnt_late,
  output logic [15:0]            cnt_lane_err,
  output logic [23:0]            loop_error
);

  localparam logic [3:0] UNIT_LANE = 4'(UNIT);

  localparam int HAND_LEAD = 160;    // latest hand-over, lane clocks before start
  localparam int MIN_LEAD  = 96;     // block 0 waits for its words down to this lead
  localparam int INIT_LEAD = 228;    // first record, 224 after reset or a mode change

  // due times are kept modulo 2^24 lane clocks, the loop error in 24.8
  localparam int TS_BITS = 24;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_META,
    ST_HOLD,
    ST_PLAY
  } state_e;

  state_e state;

  // ownership and restarts
  logic owner, run, wide_q, mode_change, go_idle;

  assign owner       = !wide || UNIT == 0;
  assign run         = owner && enable;
  assign mode_change = wide != wide_q;
  assign go_idle     = mode_change ||
                       (state != ST_IDLE && (!run || !client_acq || client_restart));

  // Timing references are registered, and every conversion pairs tb_q with
  // eg_lc_q, so they stay exact one cycle late. After a record is scheduled
  // the scheduler waits three cycles, and after a word is granted two, for the
  // lanes' registered status to catch up.
  logic [31:0] tb_q;
  logic [15:0] eg_lc_q;
  logic [1:0]  sched_wait, read_wait;

  // slot metadata nibbles of a response word
  logic [15:0] rsp_meta;
  always_comb
    for (int b = 0; b < BLOCKS_PER_WORD; b++)
      rsp_meta[4*b +: 4] = rsp_data[b*(BLK_BITS+4) + BLK_BITS +: 4];

  // read port; while holding, only the first slot is read because a later
  // slot's packet may not have arrived yet and would be judged lost
  logic [2:0] meta_words, meta_issued, meta_rcvd;
  logic [2:0] stream_word;
  logic [3:0] rd_lane, resp_lane;
  logic [4:0] outstanding, discard;
  logic       meta_ok;
  logic       hold_read_done;
  logic       gnt, resp_hit, resp_use, resp_meta, resp_stream;

  assign meta_words = wide ? 3'd4 : 3'd3;

  always_comb begin
    rd_req  = 1'b0;
    rd_word = stream_word;
    rd_last = 1'b0;
    if (!go_idle) begin
      if (state == ST_META) begin
        rd_req  = meta_issued < meta_words;
        rd_word = meta_issued;
      end else if (state == ST_HOLD || state == ST_PLAY) begin
        rd_req  = grp_room && read_wait == '0 && !(state == ST_HOLD && hold_read_done);
        rd_last = stream_word == 3'd7;
      end
    end
  end

  assign gnt         = rd_req && rd_gnt;
  assign resp_hit    = rsp_valid && rsp_unit == UNIT_LANE;
  assign resp_use    = resp_hit && discard == '0 && !go_idle;
  assign resp_meta   = resp_use && state == ST_META;
  assign resp_stream = resp_use && (state == ST_HOLD || state == ST_PLAY);

  // start-up metadata
  logic [3:0]             start_lane;
  logic                   meta_last;

  assign meta_last = resp_meta && meta_rcvd == meta_words - 3'd1;

  // Slot metadata, held until the slot's block 0 has been scheduled. One entry
  // is enough because the next slot's word 2 is read only after that.
  logic               slot_ok;
  logic [15:0]        ts_low;
  logic [TS_BITS-1:0] slot_ts;
  logic [DELAY_BITS-1:0] slot_delay;
  logic               hold_reread;
  logic               slot_meta, slot_meta_ok;
  logic               ts_write, meta_push, meta_pop;

  assign ts_write  = (resp_meta || resp_stream) && rsp_word == 3'd2;
  assign meta_push = resp_stream && rsp_word == 3'd2;

  // oscillator
  logic [39:0] phase_last, next_phase;
  logic [31:0] period;
  logic [15:0] next_start, next_lead, start_next;
  logic        time_ok, phase_init;

  assign next_start = next_phase[39:24];
  assign next_lead  = next_start - eg_lc_q;
  assign time_ok    = next_lead[15] || (next_lead[14:8] == '0 && next_lead[7:0] <= 8'(HAND_LEAD));

  // slot position: blocks from the next group's lane 0 to the next block 0
  logic [5:0]  next_b0, group_size;
  logic        group_b0;
  logic        slot_pending;
  logic [31:0] start_tb0;
  logic [7:0]  start_frac;

  assign group_size = wide ? 6'd10 : 6'd1;
  assign group_b0   = next_b0 < group_size;

  // block 0 against its due time, registered: the loop error while playing
  logic [TS_BITS-1:0] due;
  logic [31:0]        lateness;
  logic               meta_push_q;

  assign due      = slot_ts + TS_BITS'(slot_delay);

  // next record start on the timebase, and its distance to the due time
  logic [31:0]        next_tb;
  logic [TS_BITS-1:0] distance;

  assign next_tb  = tb_q + {{8{next_lead[15]}}, next_lead, 8'd0};

  // The engine sees the egress lane clock as eg_lc = floor(16c/5), so the true
  // count at this cycle is eg_lc plus (c mod 5)/5. The loop error takes that
  // fraction off the start's timebase, which would otherwise carry a 0 to 0.8
  // lane-clock ripple into the integral. eg_lc mod 16 is 0, 3, 6, 9 or 12 at
  // c mod 5 = 0 to 4.
  logic [7:0] eg_frac;

  // A timestamp is the whole lane clock at or before the record start, so the
  // start lies half a lane clock after it on average. The loop aims there.
  localparam logic [31:0] STAMP_CENTRE = 32'd128;

  always_comb begin
    unique case (eg_lc_q[3:0])
      4'd3:    eg_frac = 8'd51;
      4'd6:    eg_frac = 8'd102;
      4'd9:    eg_frac = 8'd153;
      4'd12:   eg_frac = 8'd204;
      default: eg_frac = 8'd0;
    endcase
  end
  assign distance = due - next_tb[31:8];

  // Start-up steering runs two register stages behind the next start, which the
  // scheduler's three-cycle wait covers. The distance modulo 50 tells whether an
  // idle record should start one lane clock early or late, so that the grid of
  // 50 from it ends on the due lane clock. Steering starts 2,048 lane clocks out,
  // which leaves 40 records for at most 25 steps. The record closer than 25 to
  // the due lane clock carries block 0 at the nearest start it can reach.
  logic        hold_far;
  logic [11:0] hold_distance;
  logic [31:0] hold_tb;
  logic [16:0] times41;
  logic [5:0]  quotient;
  logic [6:0]  fifty_q, remainder;
  logic        due_near, rem_zero, rem_later;
  logic        steer_last;
  logic [1:0]  steer_step, step;
  logic [31:0] steer_tb;
  logic [7:0]  hold_frac, steer_frac;

  always_ff @(posedge clk) begin
    hold_frac <= eg_frac;
    hold_far <= !distance[TS_BITS-1] && distance[TS_BITS-2:11] != '0;
    if (distance[TS_BITS-1] && distance[TS_BITS-2:11] != '1)
      hold_distance <= 12'h800;
    else
      hold_distance <= distance[11:0];
    hold_tb <= next_tb;
  end

  // quotient from x * 41 / 2048, exact or one high below 2,048
  assign times41   = {1'b0, hold_distance[10:0], 5'd0} + {3'd0, hold_distance[10:0], 3'd0} +
                     {6'd0, hold_distance[10:0]};
  assign quotient  = 6'(times41 >> 11);
  assign fifty_q   = {quotient[1:0], 5'd0} + {quotient[2:0], 4'd0} + {quotient[5:0], 1'b0};
  assign remainder = hold_distance[6:0] - fifty_q;
  assign due_near  = hold_distance[11] || hold_distance[10:0] < 11'd25;
  assign rem_zero  = remainder == 7'd0 || remainder == 7'h4e;
  assign rem_later = remainder[6] ? remainder < 7'h67 : remainder < 7'd25;   // -50..-26 or 1..24

  always_ff @(posedge clk) begin
    steer_last <= !hold_far && due_near;
    if (hold_far)
      steer_step <= 2'b00;
    else if (due_near)
      steer_step <= hold_distance[11] ? 2'b11 : {1'b0, hold_distance[10:0] != '0};
    else
      steer_step <= rem_zero ? 2'b00 : rem_later ? 2'b01 : 2'b11;
    steer_tb <= hold_tb;
    steer_frac <= hold_frac;
  end

  assign step       = state == ST_HOLD ? steer_step : 2'b00;
  assign start_next = (phase_init || mode_change) ? eg_lc_q + 16'(INIT_LEAD - REC_PERIOD_NOM) :
                      next_start + {{14{step[1]}}, step};

  // loop
  logic        loop_busy, loop_start, loop_lost, loop_clear;
  logic        slot_event;

  assign slot_event = state == ST_PLAY && slot_pending && slot_meta && !meta_push_q && !loop_busy &&
                      sched_wait == '0;
  assign meta_pop   = slot_event;
  assign loop_start = slot_event && slot_meta_ok;
  assign loop_lost  = slot_event && !slot_meta_ok;

  // scheduling; block 0 gives way to an idle record if its words are not at the
  // lanes in time, and then goes on the next record
  logic hold_go, play_go, idle_go, sched, hold_enter, lead_short;

  assign lead_short = next_lead[15] || (next_lead[14:7] == '0 && next_lead[6:0] <= 7'(MIN_LEAD));
  assign hold_enter = state == ST_META && meta_last && meta_ok;

  assign hold_go = owner && !go_idle && sched_wait == '0 && state == ST_HOLD && steer_last && time_ok &&
                   grp_ready && grp_free;
  assign play_go = owner && !go_idle && sched_wait == '0 && state == ST_PLAY && time_ok &&
                   grp_ready && grp_free && !slot_pending && !loop_busy;
  assign idle_go = owner && !go_idle && sched_wait == '0 && !phase_init && state != ST_PLAY && time_ok &&
                   grp_free && (state != ST_HOLD || !steer_last || (!grp_ready && lead_short));
  assign sched   = hold_go || play_go || idle_go;

  // The integral is kept across a reacquisition and cleared after reset, when
  // the client is disabled or the mode changes. Idle records use the nominal
  // period.
  assign loop_clear = !run || mode_change || phase_init;

  playout_loop loop (
    .clk       (clk),
    .rst_n     (rst_n),
    .wide      (wide),
    .clear     (loop_clear),
    .nominal   (state != ST_PLAY),
    .start     (loop_start),
    .start_lost(loop_lost),
    .error     (lateness),
    .kp        (loop_kp),
    .ki        (loop_ki),
    .busy      (loop_busy),
    .period    (period),
    .error_sat (loop_error)
  );

  // state, reads and metadata
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= ST_IDLE;
      wide_q      <= 1'b0;
      meta_issued <= '0;
      meta_rcvd   <= '0;
      meta_ok     <= 1'b0;
      hold_read_done <= 1'b0;
      hold_reread <= 1'b0;
      stream_word <= '0;
      rd_lane     <= '0;
      resp_lane   <= '0;
      outstanding <= '0;
      discard     <= '0;
      start_lane  <= '0;
      slot_ok     <= 1'b0;
      slot_meta    <= 1'b0;
      slot_meta_ok <= 1'b0;
    end else begin
      wide_q      <= wide;
      outstanding <= outstanding + 5'(gnt) - 5'(resp_hit);

      if (go_idle) begin
        state      <= ST_IDLE;
        discard    <= outstanding + 5'(gnt) - 5'(resp_hit);
        slot_meta  <= 1'b0;
      end else begin
        if (resp_hit && discard != '0)
          discard <= discard - 5'd1;

        case (state)
          ST_IDLE:
            if (run && client_acq) begin
              state       <= ST_META;
              meta_issued <= '0;
              meta_rcvd   <= '0;
            end

          ST_META: begin
            if (gnt)
              meta_issued <= meta_issued + 3'd1;
            if (resp_meta) begin
              meta_rcvd <= meta_rcvd + 3'd1;
              case (rsp_word)
                3'd0:    meta_ok <= rsp_ok;
                3'd3:    start_lane <= rsp_meta[3:0];
                default: ;
              endcase
            end
            // a slot not yet complete is read again
            if (meta_last) begin
              meta_issued <= '0;
              meta_rcvd   <= '0;
              if (meta_ok) begin
                state       <= ST_HOLD;
                stream_word <= '0;
                hold_read_done <= 1'b0;
                hold_reread <= 1'b1;
                rd_lane     <= wide ? rsp_meta[3:0] : 4'd0;
                resp_lane   <= wide ? rsp_meta[3:0] : 4'd0;
              end
            end
          end

          ST_HOLD:
            if (hold_go)
              state <= ST_PLAY;

          default: ;
        endcase

        // stream reads and responses
        if (gnt && (state == ST_HOLD || state == ST_PLAY)) begin
          stream_word <= stream_word + 3'd1;
          rd_lane     <= lane_add4(rd_lane);
          if (rd_last)
            hold_read_done <= 1'b1;
        end
        if (resp_stream) begin
          resp_lane <= lane_add4(resp_lane);
          if (rsp_word == 3'd0)
            slot_ok <= rsp_ok;
        end

        if (meta_push) begin
          hold_reread  <= 1'b0;
          slot_meta    <= 1'b1;
          slot_meta_ok <= slot_ok;
        end else if (meta_pop) begin
          slot_meta    <= 1'b0;
        end
      end
    end
  end

  // registered references, next phase and lateness
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_q        <= '0;
      eg_lc_q     <= '0;
      next_phase  <= '0;
      lateness    <= '0;
      meta_push_q <= 1'b0;
      sched_wait  <= '0;
      read_wait   <= '0;
    end else begin
      tb_q        <= tb_now;
      eg_lc_q     <= eg_lc;
      next_phase  <= phase_last + {8'd0, period};
      lateness    <= start_tb0 - 32'(start_frac) - {due, 8'd0} - STAMP_CENTRE;
      meta_push_q <= meta_push;
      sched_wait  <= (sched || phase_init || mode_change || hold_enter) ? 2'd3 :
                     sched_wait - 2'(sched_wait != '0);
      read_wait   <= gnt ? 2'd2 : read_wait - 2'(read_wait != '0);
    end
  end

  // Timestamps, no reset. The setting is taken with each slot's timestamp,
  // but not at the hold's second read of its first slot, which may answer
  // after the hold has ended. So a DELAY write never moves the target of a
  // start-up under way or of a slot already read.
  always_ff @(posedge clk) begin
    if ((resp_meta || resp_stream) && rsp_word == 3'd1)
      ts_low <= rsp_meta;
    if (ts_write)
      slot_ts <= {rsp_meta[TS_BITS-17:0], ts_low};
    if (ts_write && !(meta_push && hold_reread))
      slot_delay <= delay;
  end

  // oscillator and slot position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_init   <= 1'b1;
      next_b0      <= '0;
      slot_pending <= 1'b0;
    end else begin
      if (phase_init || mode_change)
        phase_init <= mode_change;

      if (hold_go) begin
        slot_pending <= 1'b1;
        next_b0      <= (wide ? 6'(start_lane) : 6'd0) + 6'(BLOCKS_PER_PKT) - group_size;
      end else if (play_go) begin
        if (group_b0) begin
          slot_pending <= 1'b1;
          next_b0      <= next_b0 + 6'(BLOCKS_PER_PKT) - group_size;
        end else begin
          next_b0 <= next_b0 - group_size;
        end
      end else if (slot_event || go_idle) begin
        slot_pending <= 1'b0;
      end
    end
  end

  // phase and block 0 start on the timebase, no reset because phase_init loads
  // the phase and start_tb0 is written before it is read
  always_ff @(posedge clk) begin
    if (phase_init || mode_change)
      phase_last <= {start_next, 24'd0};
    else if (sched)
      phase_last <= {start_next, next_phase[23:0]};

    if (hold_go) begin
      start_tb0  <= {steer_tb[31:8] + {{22{step[1]}}, step}, steer_tb[7:0]};
      start_frac <= steer_frac;
    end else if (play_go && group_b0) begin
      start_tb0  <= next_tb;
      start_frac <= eg_frac;
    end
  end

  // counters
  logic late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_data     <= '0;
      cnt_lost     <= '0;
      cnt_late     <= '0;
    end else begin
      if (slot_event && slot_meta_ok && cnt_data != '1)
        cnt_data <= cnt_data + 32'd1;
      if (slot_event && !slot_meta_ok && cnt_lost != '1)
        cnt_lost <= cnt_lost + 32'd1;
      if (late && cnt_late != '1)
        cnt_late <= cnt_late + 16'd1;
    end
  end

  // first-lane mismatches, only the wide client has them
  if (UNIT == 0) begin : gen_lane_err
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        cnt_lane_err <= '0;
      else if (resp_stream && wide && rsp_word == 3'd3 && slot_ok && cnt_lane_err != '1 &&
               rsp_meta[3:0] != lane_add4(lane_add4(resp_lane)))
        cnt_lane_err <= cnt_lane_err + 16'd1;
    end
  end else begin : gen_no_lane_err
    assign cnt_lane_err = '0;
  end

  // Lane control to this unit's lane, or to every lane in wide mode. Records
  // and flushes are registered here before they cross the die, so they reach
  // the lanes one cycle after reads and responses.
  logic        flush_q, sched_q, take_q, first_group_q;
  logic [15:0] start_q;
  logic [3:0]  first_lane_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_q       <= 1'b0;
      sched_q       <= 1'b0;
      take_q        <= 1'b0;
      first_group_q <= 1'b0;
      first_lane_q  <= '0;
    end else begin
      flush_q       <= go_idle;
      sched_q       <= sched;
      take_q        <= hold_go || play_go;
      first_group_q <= state == ST_HOLD;
      first_lane_q  <= wide ? start_lane : 4'd0;
    end
  end

  always_ff @(posedge clk)
    start_q <= start_next;

  always_comb begin
    ctl_out.flush       = flush_q;
    ctl_out.grant       = gnt && (state == ST_HOLD || state == ST_PLAY);
    ctl_out.wr          = resp_stream;
    ctl_out.wr_lost     = rsp_word == 3'd0 ? !rsp_ok : !slot_ok;
    ctl_out.sched       = sched_q;
    ctl_out.sched_take  = take_q;
    ctl_out.sched_start = start_q;
    pos_out.rd_lane     = rd_lane;
    pos_out.wr_lane     = resp_lane;
    pos_out.first_group = first_group_q;
    pos_out.first_lane  = first_lane_q;
  end

  // lane side
  lane_ctl_t  ctl;
  lane_pos_t  pos;
  logic       ctl_wide_mode;
  logic [3:0] lane_offset;
  logic       lane_take, lane_grant, lane_wr, lane_need, lane_dest;
  logic       head_ready, room;

  // The lane's own control register, one cycle after the response data. We
  // choose and decode the control with wide_q, the mode it was made in, so that
  // a word or record still in flight at a MODE change reaches only the lanes of
  // the old mode. ctl_out carries no read or response in the cycle of a change,
  // so wide_q is its mode in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl           <= '0;
      pos           <= '0;
      ctl_wide_mode <= 1'b0;
    end else begin
      ctl           <= (wide_q && UNIT != 0) ? ctl_wide : ctl_out;
      pos           <= (wide_q && UNIT != 0) ? pos_wide : pos_out;
      ctl_wide_mode <= wide_q;
    end
  end
  assign lane_offset = lane_dist(UNIT_LANE, pos.wr_lane);
  assign lane_need   = !(ctl_wide_mode && pos.first_group && UNIT_LANE < pos.first_lane);
  assign lane_take   = ctl.sched_take && lane_need;
  assign lane_dest   = !ctl_wide_mode || lane_dist(UNIT_LANE, pos.rd_lane) < 4'd4;
  assign lane_grant  = ctl.grant && lane_dest;
  assign lane_wr     = ctl.wr && (!ctl_wide_mode || lane_offset < 4'd4);

  assign lane_ready_ok = head_ready || !lane_need;
  assign lane_room_ok  = room || !lane_dest;

  playout_lane lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (ctl.flush),
    .grant      (lane_grant),
    .room       (room),
    .wr         (lane_wr),
    .wr_lost    (ctl.wr_lost),
    .wr_single  (ctl_wide_mode),
    .wr_skip    (ctl_wide_mode ? lane_offset[1:0] : 2'd0),
    .wr_bank    (wr_bank),
    .wr_slot    (wr_slot),
    .fetch_req  (fetch_req),
    .fetch_addr (fetch_addr),
    .fetch_hit  (fetch_valid && fetch_lane == UNIT_LANE),
    .fetch_blk  (fetch_blk),
    .sched      (ctl.sched),
    .sched_take (lane_take),
    .sched_start(ctl.sched_start),
    .head_ready (head_ready),
    .free       (lane_free),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_start   (eg_start),
    .eg_blk     (eg_blk),
    .eg_lc      (eg_lc),
    .late       (late)
  );

`ifndef SYNTHESIS
  logic check_on;
  always_ff @(posedge clk or negedge rst_n)
    check_on <= rst_n ? 1'b1 : 1'b0;

  // record period as scheduled, before the lane can drop a late record
  logic        record_seen;
  logic [15:0] record_start, record_period;

  assign record_period = start_next - record_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      record_seen <= 1'b0;
    else if (phase_init || mode_change)
      record_seen <= 1'b0;
    else if (sched)
      record_seen <= 1'b1;
  end

  always_ff @(posedge clk)
    if (sched)
      record_start <= start_next;

  always @(posedge clk) begin
    if (check_on && !go_idle) begin
      assert (!(meta_push && slot_meta && !meta_pop)) else $error("slot metadata overrun");
      assert (!(resp_use && state == ST_IDLE)) else $error("response without a read");
    end
    if (check_on && sched && record_seen)
      assert (record_period >= 16'(REC_PERIOD_MIN) && record_period <= 16'(REC_PERIOD_MAX))
        else $error("unit %0d: record period %0d lane clocks", UNIT, record_period);
  end
`endif

endmodule
