// Client emulator board: ten LVDS lanes on a forwarded 160 MHz clock
`timescale 1ns / 1ps

module client_emu
  import ple_pkg::*;
  import tb_pkg::*;
(
  output logic                 lane_clk,
  output logic [NUM_LANES-1:0] lane_data
);

  // board setup: the clock runs from clock_on, records from enable
  bit      clock_on;
  bit      enable;
  bit      started;
  bit      wide;
  real     board_ppm;
  real     client_ppm[NUM_CLIENTS];
  int      skew_max;          // wide group skew, lane clocks
  bit      skew_fixed;        // one skew per lane instead of one per group
  int      invalid_ppm = 20_000;
  int      lcf_ppm = 10_000;
  longint  seed = 1;
  real     live_ns = 8 * REC_PERIOD_NOM * LANE_NS;   // records that may be dropped after a start

  // lane faults: 0 normal, 1 framing garbage, 2 silent
  int      lane_fault[NUM_LANES];
  realtime lane_restored[NUM_LANES];

  stream_check sink[NUM_CLIENTS];
  tb_listener listener;

  prng     rng;
  longint  clock_count;
  realtime start_time;
  real     period_ns;

  // per lane serializer
  logic [REC_BITS-1:0] shift[NUM_LANES];
  int      bits_left[NUM_LANES];
  logic [REC_BITS-1:0] pending[NUM_LANES];
  bit      pending_valid[NUM_LANES];
  real     next_start[NUM_LANES];     // lane clock of the next record start
  int      group_skew[NUM_LANES];
  real     group_next;
  real     last_group_start;
  longint  group_count;
  longint  sent[NUM_LANES];

  initial begin
    lane_clk = 0;
    lane_data = '0;
  end

  function automatic real record_period(int client);
    return real'(REC_PERIOD_NOM) * (1.0 + board_ppm * 1e-6) / (1.0 + client_ppm[client] * 1e-6);
  endfunction

  function automatic logic [REC_BITS-1:0] make_record(blk_t b);
    return {b, REC_MARKER};
  endfunction

  // a record that fails framing: a start bit followed by a wrong marker
  function automatic logic [REC_BITS-1:0] garbage_record();
    logic [REC_BITS-1:0] r = {rng.next(), 8'h00};
    r[3:0] = 4'b0101;
    return r;
  endfunction

  // draw the record of a lane; its block is logged at once, in stream order
  function automatic void draw_record(int lane, int client, realtime t_start, longint start_clock);
    blk_t b;
    bit may;
    pending_valid[lane] = 1;
    if (lane_fault[lane] == 2) begin
      pending_valid[lane] = 0;
      return;
    end
    if (lane_fault[lane] == 1) begin
      pending[lane] = garbage_record();
      return;
    end
    b = random_block(rng, invalid_ppm, lcf_ppm);
    pending[lane] = make_record(b);
    // a lane needs four good periods before it is live, and the scenario can widen this
    may = (t_start - lane_restored[lane]) < live_ns;
    sent[lane]++;
    if (sink[client] != null) sink[client].add_ingress(b, lane, t_start, may);
    if (listener != null) listener.record(lane, start_clock, t_start - period_ns / 4.0, b);
  endfunction

  function automatic void start_record(int lane);
    if (!pending_valid[lane]) return;
    shift[lane] = pending[lane];
    bits_left[lane] = REC_BITS;
    pending_valid[lane] = 0;
  endfunction

  // rising edge k: decide which lanes start a record on it
  function automatic void rising_edge(realtime t_edge);
    real now = real'(clock_count);
    if (!enable) return;
    if (!started) begin
      started = 1;
      rng = new(seed);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        next_start[lane] = wide ? -1 : now + 8 + lane * 3;
        lane_restored[lane] = t_edge;
      end
      group_next = now + 8;
      last_group_start = now;
    end
    if (!wide) begin
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (now >= next_start[lane]) begin
          draw_record(lane, lane, t_edge, clock_count);
          start_record(lane);
          next_start[lane] += record_period(lane);
        end
    end else begin
      if (now >= group_next) begin
        int group_period = int'(now - last_group_start);
        last_group_start = now;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          // A lane's skew wanders by one lane clock at most, and only across a group
          // period of 50, so that every lane keeps its own period within 49 to 51.
          if (group_count == 0) group_skew[lane] = skew_max > 0 ? rng.range(0, skew_max) : 0;
          else if (!skew_fixed && group_period == REC_PERIOD_NOM && rng.chance(100_000))
            group_skew[lane] = group_skew[lane] == 0 ? 1
                             : group_skew[lane] == skew_max ? skew_max - 1
                             : group_skew[lane] + (rng.range(0, 1) != 0 ? 1 : -1);
          next_start[lane] = now + group_skew[lane];
          draw_record(lane, 0, t_edge + group_skew[lane] * period_ns, clock_count + longint'(group_skew[lane]));
        end
        group_next += record_period(0);
        group_count++;
      end
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (next_start[lane] >= 0 && now >= next_start[lane]) begin
          start_record(lane);
          next_start[lane] = -1;
        end
    end
  endfunction

  function automatic void drive_bit();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (bits_left[lane] > 0) begin
        lane_data[lane] <= shift[lane][0];
        shift[lane] = shift[lane] >> 1;
        bits_left[lane]--;
      end else begin
        lane_data[lane] <= 1'b0;
      end
    end
  endfunction

  // Quarter-period ticks: data changes a quarter period ahead of each clock edge,
  // so every bit is centred on the edge that samples it. Edge times are computed
  // from the start, so the ppm offset never accumulates rounding.
  initial begin
    longint tick;
    realtime t_next;
    wait (clock_on || enable);
    period_ns = LANE_NS / (1.0 + board_ppm * 1e-6);
    start_time = $realtime;
    tick = 0;
    forever begin
      case (tick % 4)
        0: begin
          rising_edge(start_time + real'(tick + 1) * period_ns / 4.0);
          drive_bit();
        end
        1: begin
          lane_clk <= 1'b1;
          clock_count++;
        end
        2: drive_bit();
        3: lane_clk <= 1'b0;
      endcase
      tick++;
      t_next = start_time + real'(tick) * period_ns / 4.0;
      #(t_next - $realtime);
    end
  end

  // scenario controls
  function automatic void drop_lane(int lane, int how);
    lane_fault[lane] = how;
  endfunction

  function automatic void restore_lane(int lane);
    lane_fault[lane] = 0;
    lane_restored[lane] = $realtime;
  endfunction

  // From narrow to wide on a running board. The first group starts a record
  // period from now, once every record in flight has ended. Its start is a jump
  // in every lane's record period, so the lanes count as restored from here.
  function automatic void enter_wide();
    foreach (next_start[lane]) begin
      next_start[lane] = -1;
      lane_restored[lane] = $realtime;
    end
    group_next = real'(clock_count) + REC_PERIOD_NOM;
    last_group_start = real'(clock_count);
    group_count = 0;
    wide = 1;
  endfunction

  // From wide to narrow on a running board. The switch waits until every drawn
  // record has started, and each lane's first narrow record starts where its
  // next wide one would have, so no lane sees a period outside 49 to 51.
  task automatic leave_wide();
    bit drawn;
    do begin
      drawn = 0;
      foreach (pending_valid[lane]) drawn |= pending_valid[lane];
      if (drawn) #1;
    end while (drawn);
    foreach (next_start[lane]) next_start[lane] = group_next + real'(group_skew[lane]);
    wide = 0;
  endtask

endmodule
