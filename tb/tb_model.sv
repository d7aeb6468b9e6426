// C interface of the reference model (model/include/ple_model.h)
package tb_model;

  import "DPI-C" function chandle ple_model_new(input int wide);
  import "DPI-C" function void ple_model_free(input chandle model);
  import "DPI-C" function void ple_model_set_client(input chandle model, input int client, input int enable,
                                                    input int port, input int unsigned delay);
  import "DPI-C" function void ple_model_set_mac(input chandle model, input longint unsigned local_mac,
                                                 input longint unsigned peer_mac);
  import "DPI-C" function void ple_model_set_labels(input chandle model, input int unsigned tunnel_label,
                                                    input int unsigned pw_label_base);
  import "DPI-C" function void ple_model_set_loop(input chandle model, input int unsigned kp, input int unsigned ki);
  import "DPI-C" function void ple_model_set_engine_clock(input chandle model, input longint unsigned release_fs,
                                                          input longint unsigned period_fs);
  import "DPI-C" function void ple_model_set_timebase(input chandle model, input longint unsigned value,
                                                      input int unsigned inc);
  import "DPI-C" function void ple_model_follow_bus(input chandle model, input int follow);
  import "DPI-C" function void ple_model_set_idle_first(input chandle model, input longint lane_clock);
  import "DPI-C" function void ple_model_set_holdoff(input chandle model, input longint cycles);
  import "DPI-C" function void ple_model_hold(input chandle model, input longint cycle, input int client);
  import "DPI-C" function void ple_model_push_bus(input chandle model, input longint cycle, input int lane,
                                                  input int unsigned ts, input int unsigned blk_31_0,
                                                  input int unsigned blk_63_32, input int unsigned blk_67_64);
  import "DPI-C" function int ple_model_start(input chandle model);
  import "DPI-C" function void ple_model_push_record(input chandle model, input int lane,
                                                     input longint unsigned lane_clock,
                                                     input longint unsigned start_fs, input int unsigned blk_31_0,
                                                     input int unsigned blk_63_32, input int unsigned blk_67_64);
  import "DPI-C" function void ple_model_frame_byte(input chandle model, input int index, input byte unsigned value);
  import "DPI-C" function void ple_model_push_frame(input chandle model, input int port, input longint commit_cycle,
                                                    input int length, input int good);
  import "DPI-C" function void ple_model_advance(input chandle model, input longint cycle);
  import "DPI-C" function int ple_model_pull_frame(input chandle model, output int port, output longint ready_cycle,
                                                   output int length);
  import "DPI-C" function byte unsigned ple_model_frame_out_byte(input chandle model, input int index);
  import "DPI-C" function int ple_model_pull_record(input chandle model, output int lane, output longint start,
                                                    output longint handover, output int unsigned blk_31_0,
                                                    output int unsigned blk_63_32, output int unsigned blk_67_64,
                                                    output int kind);
  import "DPI-C" function longint unsigned ple_model_counter(input chandle model, input int client, input int which);

  localparam int REC_IDLE = 0;
  localparam int REC_DATA = 1;
  localparam int REC_LOST = 2;
  localparam int LAT_RX_COMMIT = 40;

  localparam int CNT_FILL_BLOCKS  = 11;
  localparam int CNT_BUS_MISMATCH = 13;
  localparam int CNT_STAMP_OFF    = 14;
  localparam int CNT_STAMP_MIN    = 15;
  localparam int CNT_STAMP_MAX    = 16;

  // engine state sampled mid-cycle by tb_model_tap
  typedef struct {
    realtime     at;
    logic [55:0] tb;
    logic [25:0] inc;
    logic [15:0] eg_lc;
    logic        wide;
    logic [9:0]  client_en;
    logic        bus_valid;
    logic [3:0]  bus_lane;
    logic [67:0] bus_blk;
    logic [31:0] bus_ts;
  } tap_t;

  tap_t tap_samples[$];
  bit   tap_present;        // the design is there to be followed

  // playout units entering their start-up hold
  typedef struct {
    realtime at;
    int      unit;
  } hold_t;

  hold_t hold_samples[$];

endpackage

// The reference model run beside the design on the same inputs. Its frames are
// compared with the frames at the transmit pins, and its egress records with the
// captured ones, start lane clock and block, from each lane's first data record on.
package tb_model_check;
  import ple_pkg::*;
  import tb_pkg::*;
  import tb_model::*;

  class expect_rec;
    longint start;
    blk_t   blk;
    int     record_kind;
  endclass

  class lane_expect;
    expect_rec recs[$];
    bit        started;      // first data record seen
  endclass

  class model_check extends tb_listener;
    chandle     model;
    realtime    release_time;
    real        engine_ns;
    real        lane_ns;
    longint     cycle;
    longint     lane_clock_base;
    bit         running;
    lane_expect lanes[NUM_LANES];
    net_frame   frames[NUM_PORTS][$];
    longint     frame_ready[NUM_PORTS][$];
    longint     records_matched, records_skipped, frames_matched, mismatches;
    bit         wide_mode;
    logic [9:0] enables;
    bit         waiting;
    longint     eg_lc_errors, tb_errors;
    longint     tb_at_zero;
    int unsigned tb_inc;
    longint     idle_first = 228;
    logic       wide_seen;
    bytes_t     rx_frames[$];
    longint     rx_commit[$];
    int         rx_port[$];

    function new(bit wide, real osc_ppm);
      model = ple_model_new(int'(wide));
      wide_mode = wide;
      engine_ns = 20.0 / (1.0 + osc_ppm * 1e-6);
      lane_ns = LANE_NS / (1.0 + osc_ppm * 1e-6);
      for (int lane = 0; lane < NUM_LANES; lane++) lanes[lane] = new;
    endfunction

    function void set_client(int client, bit enable, int port, longint delay_lc);
      ple_model_set_client(model, client, int'(enable), port, 32'(delay_lc));
      enables[client] = enable;
    endfunction

    // engine cycles after the release in which the encapsulators take no block
    function void set_holdoff(longint cycles);
      ple_model_set_holdoff(model, cycles);
    endfunction

    // Beside the design, the model starts on the cycle that the engine takes
    // the enables, with the engine's own timebase, because the timebase runs
    // from the host reset and not from the engine's. Without a design it starts
    // at once with the timebase given.
    function void start(frame_cfg_t cfg, realtime release_at, longint timebase_at_release);
      release_time = release_at;
      ple_model_set_mac(model, 64'(cfg.mac_local), 64'(cfg.mac_peer));
      ple_model_set_labels(model, 32'(cfg.tunnel), 32'(cfg.pw_base));
      ple_model_set_engine_clock(model, longint'(release_at * 1e6), longint'(engine_ns * 1e6));
      tap_samples.delete();
      hold_samples.delete();
      wide_seen = 1'b0;
      if (tap_present) begin
        ple_model_follow_bus(model, 1);
        waiting = 1;
        return;
      end
      ple_model_set_timebase(model, timebase_at_release, 32'(TB_INC_NOM));
      if (ple_model_start(model) != 0) fail("model refused its configuration");
      running = 1;
    endfunction

    // engine cycle since the common-phase release of a mid-cycle sample
    function longint sample_cycle(realtime at);
      return longint'($floor((at - release_time) / engine_ns));
    endfunction

    function void take_samples();
      tap_t   sample;
      hold_t  hold;
      longint at;
      while (tap_samples.size() > 0) begin
        sample = tap_samples.pop_front();
        at = sample_cycle(sample.at);
        if (at < 0) continue;
        // a mode change restarts the idle grid of the playout units
        if (sample.wide != wide_seen) idle_first = 16 * at / 5 + 228;
        wide_seen = sample.wide;
        if (waiting && sample.client_en == enables && sample.wide == wide_mode) begin
          ple_model_set_idle_first(model, idle_first);
          tb_inc = 32'(sample.inc);
          tb_at_zero = longint'(sample.tb) - at * longint'(tb_inc);
          ple_model_set_timebase(model, 64'(tb_at_zero) & 64'hFF_FFFF_FFFF_FFFF, tb_inc);
          if (ple_model_start(model) != 0) fail("model refused its configuration");
          waiting = 0;
          running = 1;
        end
        if (!running) continue;
        // the model's time axis must be the engine's
        if (sample.eg_lc != 16'((16 * at) / 5)) begin
          if (eg_lc_errors == 0)
            mismatch($sformatf("eg_lc is %0d at engine cycle %0d, the model has %0d", sample.eg_lc, at, 16'((16 * at) / 5)));
          eg_lc_errors++;
        end
        if (sample.inc != 26'(tb_inc) || sample.tb != 56'(tb_at_zero + at * longint'(tb_inc))) begin
          if (tb_errors == 0) mismatch($sformatf("timebase %h at engine cycle %0d, the model has %h", sample.tb, at,
                                                 56'(tb_at_zero + at * longint'(tb_inc))));
          tb_errors++;
        end
        if (sample.bus_valid)
          ple_model_push_bus(model, at, int'(sample.bus_lane), sample.bus_ts, sample.bus_blk[31:0],
                             sample.bus_blk[63:32], 32'(sample.bus_blk[67:64]));
      end
      // the buffer's read arbitration is not modelled, so the hold starts where the design's does
      while (hold_samples.size() > 0) begin
        hold = hold_samples.pop_front();
        if (running && (!wide_mode || hold.unit == 0))
          ple_model_hold(model, sample_cycle(hold.at), hold.unit);
      end
    endfunction

    // ingress record at the pins
    virtual function void record(int lane, longint clock, realtime t_pin, blk_t b);
      if (!running) return;
      ple_model_push_record(model, lane, clock - lane_clock_base, longint'(t_pin * 1e6),
                            b[31:0], b[63:32], 32'(b[67:64]));
    endfunction

    // A frame that has fully arrived at a receive pin is held until its commit
    // cycle, so that the model never runs its playout ahead of the samples
    // taken from the design.
    virtual function void received(int port, const ref bytes_t frame, input realtime t_last);
      longint at = longint'((t_last - release_time) / engine_ns);
      if (!running || frame.size() - 4 != PKT_FRAME_BYTES) return;
      rx_frames.push_back(frame);
      rx_commit.push_back(at + longint'(LAT_RX_COMMIT));
      rx_port.push_back(port);
    endfunction

    function void commit_frames();
      bytes_t frame;
      longint at;
      int     port;
      while (rx_commit.size() > 0 && rx_commit[0] <= cycle) begin
        frame = rx_frames.pop_front();
        at = rx_commit.pop_front();
        port = rx_port.pop_front();
        for (int i = 0; i < PKT_FRAME_BYTES; i++) ple_model_frame_byte(model, i, frame[i]);
        ple_model_push_frame(model, port, at, PKT_FRAME_BYTES, int'(fcs_good(frame)));
      end
    endfunction

    // once per engine cycle
    function void step();
      int port, length, lane, rec_kind;
      longint ready, start_clock, handover;
      int unsigned w0, w1, w2;
      take_samples();
      if (!running) begin
        cycle++;
        return;
      end
      commit_frames();
      ple_model_advance(model, cycle);
      // outputs of a call in a loop condition are not reliably copied back, so it is called alone
      forever begin
        net_frame f;
        if (ple_model_pull_frame(model, port, ready, length) == 0) break;
        f = new;
        for (int i = 0; i < length; i++) f.data.push_back(ple_model_frame_out_byte(model, i));
        f.from_port = port;
        frames[port].push_back(f);
        frame_ready[port].push_back(ready);
      end
      forever begin
        expect_rec e;
        lane_expect q;
        if (ple_model_pull_record(model, lane, start_clock, handover, w0, w1, w2, rec_kind) == 0) break;
        e = new;
        e.start = start_clock;
        e.blk = {w2[3:0], w1, w0};
        e.record_kind = rec_kind;
        // through a handle: a queue in an element of an array of objects loses pushes here
        q = lanes[lane];
        q.recs.push_back(e);
      end
      cycle++;
    endfunction

    // a frame at a transmit pin, FCS removed
    virtual function void transmitted(int port, const ref bytes_t frame);
      net_frame want;
      int at;
      if (!running) return;
      if (frames[port].size() == 0) begin
        mismatch($sformatf("port %0d sent a frame that the model did not", port));
        return;
      end
      want = frames[port].pop_front();
      void'(frame_ready[port].pop_front());
      at = 0;
      while (at < want.data.size() && at < frame.size() && want.data[at] == frame[at]) at++;
      if (at != want.data.size() || at != frame.size())
        mismatch($sformatf("port %0d frame differs from the model's at byte %0d", port, at));
      else
        frames_matched++;
    endfunction

    // a captured egress record
    virtual function void egress(rec_t r);
      lane_expect q;
      longint k;
      expect_rec e;
      if (!running) return;
      q = lanes[r.lane];
      k = longint'((r.t - lane_ns / 4.0 - release_time) / lane_ns);   // the cast rounds
      // records of the model that should have left before this one
      while (q.recs.size() > 0 && q.recs[0].start < k) begin
        e = q.recs.pop_front();
        if (e.record_kind == REC_DATA) q.started = 1;
        if (q.started) mismatch($sformatf("lane %0d: model record at lane clock %0d (%h) never left", r.lane, e.start, e.blk));
      end
      if (q.recs.size() == 0 || q.recs[0].start != k) begin
        if (q.started) mismatch($sformatf("lane %0d: record at lane clock %0d (%h) that the model does not have", r.lane, k, r.blk));
        else records_skipped++;
        return;
      end
      e = q.recs.pop_front();
      if (e.record_kind == REC_DATA) q.started = 1;
      if (!q.started) begin
        records_skipped++;
        return;
      end
      if (e.blk != r.blk) mismatch($sformatf("lane %0d lane clock %0d carries %h, the model %h", r.lane, k, r.blk, e.blk));
      else records_matched++;
    endfunction

    function void mismatch(string what);
      mismatches++;
      fail($sformatf("model compare: %s", what));
    endfunction

    function void summary();
      // A port carries three narrow clients, so a frame may wait for two others
      // and its own time on the wire (131 engine cycles each) when the run ends.
      for (int port = 0; port < NUM_PORTS; port++)
        if (running && frames[port].size() > 0 && frame_ready[port][0] < cycle - 3 * 131)
          mismatch($sformatf("the model sent %0d frames on port %0d that the design did not, the first ready at cycle %0d",
                             frames[port].size(), port, frame_ready[port][0]));
      // stamps against the timebase at the first marker bit: the integer part at
      // the sampling edge a quarter lane clock later, with the filter's 0.25
      if (running) begin
        longint bus_errors, off, fill, low, high, c_low, c_high;
        low = longint'(64'h7FFF_FFFF_FFFF_FFFF);
        high = -low;
        for (int c = 0; c < NUM_CLIENTS; c++) begin
          bus_errors += longint'(ple_model_counter(model, c, CNT_BUS_MISMATCH));
          off        += longint'(ple_model_counter(model, c, CNT_STAMP_OFF));
          fill       += longint'(ple_model_counter(model, c, CNT_FILL_BLOCKS));
          c_low  = longint'(ple_model_counter(model, c, CNT_STAMP_MIN));
          c_high = longint'(ple_model_counter(model, c, CNT_STAMP_MAX));
          if (c_low < low) low = c_low;
          if (c_high > high) high = c_high;
        end
        $display("SUMMARY model bus: %0d record blocks out of order or missing, %0d fill blocks, stamps %0.3f to %0.3f lane clocks after the pin, %0d outside -1 to +0.5",
                 bus_errors, fill, real'(low) / 16777216.0, real'(high) / 16777216.0, off);
        if (bus_errors != 0)
          mismatch($sformatf("%0d record blocks on the block bus that the lane side does not deliver in that order", bus_errors));
        if (off != 0)
          mismatch($sformatf("%0d of the design's stamps are outside -1 to +0.5 lane clocks of the timebase at the pin", off));
      end
      $display("SUMMARY model compare: %0d records matched, %0d before the first data record, %0d frames matched, %0d mismatches",
               records_matched, records_skipped, frames_matched, mismatches);
      if (running && records_matched == 0) fail("model compare: no egress record was compared");
    endfunction
  endclass

endpackage

// Samples the engine's timebase, eg_lc, enables and block bus in the middle of
// every engine cycle, so that the model never races the clock edge.
module tb_model_tap
  import ple_pkg::*;
(
  input logic                   clk_engine,
  input logic [TB_BITS-1:0]     tb,
  input logic [TB_INC_BITS-1:0] tb_inc,
  input logic [15:0]            eg_lc,
  input cfg_t                   cfg,
  input logic                   bb_valid,
  input logic [3:0]             bb_lane,
  input blk_t                   bb_blk_enc,
  input ts_t                    bb_ts
);
  initial tb_model::tap_present = 1;

  always @(negedge clk_engine) begin
    tb_model::tap_t sample;
    sample.at        = $realtime;
    sample.tb        = tb;
    sample.inc       = tb_inc;
    sample.eg_lc     = eg_lc;
    sample.wide      = cfg.wide;
    sample.client_en = cfg.client_en;
    sample.bus_valid = bb_valid;
    sample.bus_lane  = bb_lane;
    sample.bus_blk   = bb_blk_enc;
    sample.bus_ts    = bb_ts;
    tb_model::tap_samples.push_back(sample);
  end
endmodule

bind ple_core tb_model_tap model_tap (
  .clk_engine, .tb, .tb_inc, .eg_lc, .cfg, .bb_valid, .bb_lane, .bb_blk_enc, .bb_ts
);

// Reports the cycle on which a playout unit enters its start-up hold.
module tb_model_hold_tap (
  input logic clk,
  input logic hold_enter,
  input int   unit
);
  always @(negedge clk)
    if (hold_enter) begin
      tb_model::hold_t hold;
      hold.at = $realtime;
      hold.unit = unit;
      tb_model::hold_samples.push_back(hold);
    end
endmodule

bind playout_unit tb_model_hold_tap model_hold_tap (.clk, .hold_enter, .unit(UNIT));
