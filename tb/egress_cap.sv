// Egress lane capture: records with the lane clock of their start
`timescale 1ns / 1ps

module egress_cap
  import ple_pkg::*;
  import tb_pkg::*;
(
  input logic                 eg_clk,
  input logic [NUM_LANES-1:0] eg_data,
  input logic                 cut_ok      // the egress reset is asserted
);

  bit      enable;
  stream_check sink[NUM_CLIENTS];
  tb_listener listener;
  bit      wide;
  longint  group_tolerance;       // lane clocks between the starts of one wide group

  longint  clock_count;
  longint  records[NUM_LANES];
  longint  last_start[NUM_LANES];
  blk_t    last_blk[NUM_LANES];

  // per lane deserializer
  int      zeros[NUM_LANES];
  int      got[NUM_LANES];
  logic [REC_BITS-1:0] word[NUM_LANES];
  realtime rec_time[NUM_LANES];
  longint  rec_clock[NUM_LANES];
  bit      rec_cut[NUM_LANES];
  longint  cut_records;

  // wide groups are collected by start clock and passed on in lane order
  rec_t    group[$];
  longint  group_done;

  // the line is taken as idle before the first clock edge
  initial
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      last_start[lane] = -1;
      zeros[lane] = 8;
    end

  function automatic void flush_group();
    for (int lane = 0; lane < NUM_LANES; lane++)
      foreach (group[i])
        if (group[i].lane == lane && sink[0] != null) sink[0].egress_record(group[i]);
    group.delete();
  endfunction

  function automatic void deliver(rec_t r);
    if (listener != null) listener.egress(r);
    if (!wide) begin
      if (sink[r.lane] != null) sink[r.lane].egress_record(r);
      return;
    end
    if (group.size() > 0 && r.clock - group[0].clock > 2 + group_tolerance) flush_group();
    if (group.size() > 0 && (r.clock > group[0].clock + group_tolerance
                             || r.clock < group[0].clock - group_tolerance))
      fail($sformatf("egress lane %0d starts at lane clock %0d, its group at %0d",
                     r.lane, r.clock, group[0].clock));
    if (group.size() == 0) group_done = clock_count;
    group.push_back(r);
  endfunction

  function automatic void take_bit(int lane, logic b, bit rising, realtime t);
    if (got[lane] == 0) begin
      if (b === 1'b1 && zeros[lane] >= 8) begin
        if (!rising) fail($sformatf("egress lane %0d record starts on a falling edge at %0t", lane, t));
        word[lane] = '0;
        word[lane][0] = 1'b1;
        got[lane] = 1;
        rec_time[lane] = t;
        rec_clock[lane] = clock_count;
        rec_cut[lane] = cut_ok;
      end else if (b === 1'b0) begin
        zeros[lane]++;
      end else begin
        if (enable)
          fail($sformatf("egress lane %0d at %0t has %b within eight bits of the previous record or a gap", lane, t, b));
        zeros[lane] = 0;
      end
      return;
    end
    word[lane][got[lane]] = b;
    got[lane]++;
    if (cut_ok) rec_cut[lane] = 1;
    if (got[lane] == REC_BITS) begin
      rec_t r;
      got[lane] = 0;
      zeros[lane] = 0;
      if (!enable) return;
      // A record on the pins while the egress reset is asserted is cut short and
      // reaches the far end broken. It is counted and left out of every check,
      // and the next record of the lane starts a new period.
      if (rec_cut[lane]) begin
        cut_records++;
        last_start[lane] = -1;
        note($sformatf("egress lane %0d record at %0t cut by the egress reset", lane, rec_time[lane]));
        return;
      end
      if (word[lane][3:0] != REC_MARKER) begin
        fail($sformatf("egress lane %0d record at %0t has marker %b", lane, rec_time[lane], word[lane][3:0]));
        return;
      end
      if ($isunknown(word[lane])) begin
        fail($sformatf("egress lane %0d record at %0t has unknown bits", lane, rec_time[lane]));
        return;
      end
      r.period = last_start[lane] >= 0 ? rec_clock[lane] - last_start[lane] : -1;
      r.after = last_blk[lane];
      last_start[lane] = rec_clock[lane];
      last_blk[lane] = word[lane][REC_BITS-1:4];
      records[lane]++;
      r.blk = word[lane][REC_BITS-1:4];
      r.lane = lane;
      r.t = rec_time[lane];
      r.clock = rec_clock[lane];
      deliver(r);
    end
  endfunction

  always @(posedge eg_clk) begin
    clock_count++;
    for (int lane = 0; lane < NUM_LANES; lane++) take_bit(lane, eg_data[lane], 1, $realtime);
  end

  always @(negedge eg_clk)
    for (int lane = 0; lane < NUM_LANES; lane++) take_bit(lane, eg_data[lane], 0, $realtime);

  // a group closes once its clock has passed
  always @(posedge eg_clk)
    if (wide && group.size() > 0 && clock_count > group_done + 3 + group_tolerance) flush_group();

  function automatic void restart_period_check();
    for (int lane = 0; lane < NUM_LANES; lane++) last_start[lane] = -1;
  endfunction

endmodule
