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
    longint     records_matched, records_skipped, frames_matched, mismatches;

    function new(bit wide, real osc_ppm);
      model = ple_model_new(int'(wide));
      engine_ns = 20.0 / (1.0 + osc_ppm * 1e-6);
      lane_ns = LANE_NS / (1.0 + osc_ppm * 1e-6);
      for (int lane = 0; lane < NUM_LANES; lane++) lanes[lane] = new;
    endfunction

    function void set_client(int client, bit enable, int port, longint delay_lc);
      ple_model_set_client(model, client, int'(enable), port, 32'(delay_lc));
    endfunction

    function void start(frame_cfg_t cfg, realtime release_at, longint timebase_at_release);
      release_time = release_at;
      ple_model_set_mac(model, 64'(cfg.mac_local), 64'(cfg.mac_peer));
      ple_model_set_labels(model, 32'(cfg.tunnel), 32'(cfg.pw_base));
      ple_model_set_engine_clock(model, longint'(release_at * 1e6), longint'(engine_ns * 1e6));
      ple_model_set_timebase(model, timebase_at_release, 32'(TB_INC_NOM));
      if (ple_model_start(model) != 0) fail("model refused its configuration");
      running = 1;
    endfunction

    // ingress record at the pins
    virtual function void record(int lane, longint clock, realtime t_pin, blk_t b);
      if (!running) return;
      ple_model_push_record(model, lane, clock - lane_clock_base, longint'(t_pin * 1e6),
                            b[31:0], b[63:32], 32'(b[67:64]));
    endfunction

    // a frame that has fully arrived at a receive pin
    virtual function void received(int port, const ref bytes_t frame, input realtime t_last);
      int length = frame.size() - 4;
      longint at = longint'((t_last - release_time) / engine_ns);
      if (!running || length != PKT_FRAME_BYTES) return;
      for (int i = 0; i < length; i++) ple_model_frame_byte(model, i, frame[i]);
      ple_model_push_frame(model, port, at + longint'(LAT_RX_COMMIT), length, int'(fcs_good(frame)));
    endfunction

    // once per engine cycle
    function void step();
      int port, length, lane, rec_kind;
      longint ready, start_clock, handover;
      int unsigned w0, w1, w2;
      if (!running) return;
      ple_model_advance(model, cycle);
      // outputs of a call in a loop condition are not reliably copied back, so it is called alone
      forever begin
        net_frame f;
        if (ple_model_pull_frame(model, port, ready, length) == 0) break;
        f = new;
        for (int i = 0; i < length; i++) f.data.push_back(ple_model_frame_out_byte(model, i));
        f.from_port = port;
        frames[port].push_back(f);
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
      for (int port = 0; port < NUM_PORTS; port++)
        if (running && frames[port].size() > 2)
          mismatch($sformatf("the model sent %0d frames on port %0d that the design did not", frames[port].size(), port));
      $display("SUMMARY model compare: %0d records matched, %0d before the first data record, %0d frames matched, %0d mismatches",
               records_matched, records_skipped, frames_matched, mismatches);
      if (running && records_matched == 0) fail("model compare: no egress record was compared");
    endfunction
  endclass

endpackage
