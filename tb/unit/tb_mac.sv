// Unit bench: eth_mac with its GMII transmit side looped into its receive side
`timescale 1ns / 1ps

module tb_mac;
  import ple_pkg::*;
  import tb_pkg::*;

  localparam int GAP_MIN   = 12;
  localparam int MIN_FRAME = 60;    // without FCS
  localparam int AFTER_RESET_CYCLES = 12;

  typedef enum int {K_GOOD, K_FCS, K_ERROR, K_RUNT} kind_e;
  typedef byte unsigned byte_q_t[$];

  class frame_item;
    byte unsigned data[$];    // destination address to last byte, no FCS
    kind_e        fault;
    realtime      stamp;      // first word taken (transmit) or start on the wire (receive)
    int           number;
  endclass

  // clocks: the receive clock has its own offset and phase
  logic clk_engine, clk_eth_tx, clk_rx;
  real  rx_half;
  initial begin
    clk_engine = 0;
    clk_eth_tx = 0;
    clk_rx = 0;
  end
  always #10 clk_engine = !clk_engine;
  always #4 clk_eth_tx = !clk_eth_tx;

  initial begin
    realtime next_edge;
    rx_half = 4.0 / (1.0 - 100.0e-6);
    next_edge = 3.3;
    forever begin
      next_edge += rx_half;
      #(next_edge - $realtime) clk_rx = !clk_rx;
    end
  end

  // Around a reset, cut frames and short gaps are allowed until the window
  // ends, and frames queued before the release may be lost.
  localparam realtime SETTLE_NS = 5_000.0;
  localparam realtime NEVER = 1.0e15;

  // the bench samples the resets that the MAC takes asynchronously
  // verilator lint_off SYNCASYNCNET
  logic    rst_engine_n, rst_eth_tx_n, rst_rx_n;
  // verilator lint_on SYNCASYNCNET
  realtime tx_window_end, rx_window_end, tx_lost_limit, rx_lost_limit;

  // DUT
  logic [31:0] tx_data, rx_data;
  logic        tx_valid, tx_ready, tx_last, rx_valid, rx_last, rx_good, tx_up, rx_up;
  logic [2:0]  tx_bytes, rx_bytes;
  logic [31:0] tx_frames, rx_frames_good, rx_fcs_errors, rx_errors, rx_length_errors, rx_overruns;
  logic [7:0]  gtx_d, grx_d;
  logic        gtx_en, gtx_er, grx_dv, grx_er;

  eth_mac #(.PORT(2)) dut (
    .clk_engine, .rst_engine_n,
    .tx_data, .tx_valid, .tx_ready, .tx_last, .tx_bytes,
    .rx_data, .rx_valid, .rx_last, .rx_bytes, .rx_good,
    .tx_frames, .rx_frames_good, .rx_fcs_errors, .rx_errors, .rx_length_errors, .rx_overruns,
    .tx_up, .rx_up,
    .clk_eth_tx, .rst_eth_tx_n, .gtx_d, .gtx_en, .gtx_er,
    .clk_rx, .rst_rx_n, .grx_d, .grx_dv, .grx_er
  );

  prng rng;
  int  frames_made;

  // frames carry their number in their first bytes, so a joined frame shows
  function automatic frame_item make_frame(int length);
    frame_item f;
    f = new();
    f.number = frames_made++;
    f.fault = K_GOOD;
    for (int i = 0; i < length; i++) begin
      if (i < 4) f.data.push_back(8'(f.number >> (8 * i)));
      else f.data.push_back(8'(rng.next()));
    end
    return f;
  endfunction

  function automatic string show(const ref byte unsigned data[$]);
    string s;
    s = $sformatf("%0d bytes", data.size());
    if (data.size() >= 4) s = {s, $sformatf(" number %0d", {data[3], data[2], data[1], data[0]})};
    return s;
  endfunction

  function automatic bit same(const ref byte unsigned a[$], const ref byte unsigned b[$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  // engine-side transmit driver
  frame_item to_send[$];
  frame_item tx_expect[$];
  frame_item tx_current;
  int        tx_word;
  bit        engine_first;

  function automatic logic [31:0] word_of(frame_item f, int w);
    logic [31:0] value;
    value = 0;
    for (int b = 0; b < 4; b++)
      if (4 * w + b < f.data.size()) value[8*b +: 8] = f.data[4*w + b];
    return value;
  endfunction

  task automatic present(frame_item f, int w);
    int words;
    words = (f.data.size() + 3) / 4;
    tx_data <= word_of(f, w);
    tx_last <= w == words - 1;
    tx_bytes <= w == words - 1 ? 3'(f.data.size() - 4 * (words - 1)) : 3'd4;
  endtask

  always @(posedge clk_engine) begin
    if (!rst_engine_n) begin
      // the encapsulator is reset too, so it drops a frame it has begun
      if (tx_current != null && tx_word > 0) tx_current = null;
    end else if (tx_valid && tx_ready && tx_current != null) begin
      if (tx_word == 0) tx_current.stamp = $realtime;
      if (tx_last) begin
        tx_expect.push_back(tx_current);
        tx_current = null;
      end else begin
        tx_word++;
      end
    end
    if (tx_current == null && to_send.size() > 0) begin
      tx_current = to_send.pop_front();
      tx_word = 0;
    end
    if (tx_current != null) begin
      present(tx_current, tx_word);
      tx_valid <= rng.range(0, 9) != 0 || !rst_engine_n;
    end else begin
      tx_valid <= 0;
    end
  end

  // no port takes a transfer in reset or in the first cycle after it
  always @(posedge clk_engine) begin
    if (!rst_engine_n && {tx_frames, rx_frames_good, rx_fcs_errors, rx_errors, rx_length_errors} != 0)
      fail("counters not zero in the engine reset");
    if (!rst_engine_n) begin
      if (tx_ready) fail("tx_ready high in the engine reset");
      if (rx_valid) fail("rx_valid high in the engine reset");
    end else if (engine_first) begin
      if (tx_ready) fail("tx_ready high in the first cycle after the engine reset");
      if (rx_valid) fail("rx_valid high in the first cycle after the engine reset");
    end
    engine_first = !rst_engine_n;
  end

  // transmit GMII monitor: preamble, FCS, padding, gap and byte-exact frames
  byte unsigned tx_line[$];
  frame_item    loop_queue[$];
  int           gap_count, gap_after_reset;
  int           tx_good_frames, tx_cut_frames, tx_lost_frames;
  realtime      wire_start;
  bit           tx_first;

  function automatic bit reset_near(realtime t);
    return t <= tx_window_end;
  endfunction

  function automatic void tx_frame_end();
    frame_item seen, want, expected;
    byte unsigned body[$];
    int pre;
    pre = 0;
    while (pre < tx_line.size() && tx_line[pre] == 8'h55) pre++;
    if (pre != 7 || pre >= tx_line.size() || tx_line[pre] != 8'hD5 || tx_line.size() < pre + 5 ||
        !fcs_good_from(tx_line, pre + 1)) begin
      if (!reset_near(wire_start))
        fail($sformatf("transmit frame of %0d wire bytes with preamble %0d, bad SFD or FCS", tx_line.size(), pre));
      tx_cut_frames++;
      return;
    end
    for (int i = pre + 1; i < tx_line.size() - 4; i++) body.push_back(tx_line[i]);
    seen = new();
    seen.data = body;
    seen.fault = K_GOOD;
    if (body.size() < MIN_FRAME) fail($sformatf("transmit frame of %0d bytes, not padded", body.size()));
    expected = new();

    // frames queued before a reset may be lost, later ones never
    forever begin
      if (tx_expect.size() == 0) begin
        fail($sformatf("transmit frame (%s) that the engine never sent", show(body)));
        return;
      end
      want = tx_expect[0];
      expected.data = padded(want.data);
      if (same(body, expected.data)) break;
      if (want.stamp <= tx_lost_limit) begin
        tx_lost_frames++;
        void'(tx_expect.pop_front());
        continue;
      end
      fail($sformatf("transmit frame (%s) where frame %0d (%0d bytes) was due", show(body), want.number,
                     want.data.size()));
      void'(tx_expect.pop_front());
      return;
    end
    void'(tx_expect.pop_front());
    tx_good_frames++;
    seen.number = want.number;
    loop_queue.push_back(seen);
  endfunction

  function automatic bit fcs_good_from(const ref byte unsigned data[$], input int from);
    byte unsigned frame[$];
    for (int i = from; i < data.size(); i++) frame.push_back(data[i]);
    return fcs_good(frame);
  endfunction

  function automatic byte_q_t padded(byte_q_t data);
    byte_q_t out;
    out = data;
    while (out.size() < MIN_FRAME) out.push_back(8'h00);
    return out;
  endfunction

  always @(posedge clk_eth_tx) begin
    if (!rst_eth_tx_n) begin
      if (gtx_en || gtx_er) fail("gtx_en or gtx_er high in the transmit reset");
      gap_after_reset = 0;
    end else begin
      if (tx_first) gap_after_reset = 1;
      if (gap_after_reset > 0) begin
        if (gtx_en) begin
          if (gap_after_reset <= AFTER_RESET_CYCLES)
            fail($sformatf("gtx_en high %0d cycles after the transmit reset", gap_after_reset));
          gap_after_reset = 0;
        end else begin
          gap_after_reset++;
        end
      end
      if (gtx_en) begin
        if (tx_line.size() == 0) begin
          wire_start = $realtime;
          if (gap_count < GAP_MIN && !reset_near($realtime))
            fail($sformatf("transmit gap of %0d bytes", gap_count));
        end
        if (gtx_er && !reset_near($realtime)) fail("gtx_er asserted");
        tx_line.push_back(gtx_d);
        gap_count = 0;
      end else begin
        if (tx_line.size() > 0) begin
          tx_frame_end();
          tx_line.delete();
        end
        gap_count++;
      end
    end
    tx_first = !rst_eth_tx_n;
  end

  // receive GMII driver: the looped frames and the bench's own bad ones
  frame_item rx_inject[$];
  frame_item rx_expect[$];
  byte unsigned rx_wire[$];
  int        rx_pos, rx_idle, rx_error_at;
  frame_item rx_current;
  int        rx_sent[4];

  function automatic void start_rx_frame(frame_item f);
    byte unsigned body[$];
    logic [31:0] fcs;
    body = f.data;
    rx_wire.delete();
    for (int i = 0; i < 7; i++) rx_wire.push_back(8'h55);
    rx_wire.push_back(8'hD5);
    fcs = crc32(body, 0, body.size());
    if (f.fault == K_FCS) fcs ^= 32'h0000_0100;
    foreach (body[i]) rx_wire.push_back(body[i]);
    for (int i = 0; i < 4; i++) rx_wire.push_back(fcs[8*i +: 8]);
    rx_error_at = f.fault == K_ERROR ? 8 + body.size() / 2 : -1;
    rx_pos = 0;
    f.stamp = $realtime;
    rx_current = f;
    rx_expect.push_back(f);
    rx_sent[f.fault]++;
  endfunction

  always @(posedge clk_rx) begin
    if (rx_current == null && rx_idle >= GAP_MIN) begin
      if (rx_inject.size() > 0) start_rx_frame(rx_inject.pop_front());
      else if (loop_queue.size() > 0) start_rx_frame(loop_queue.pop_front());
    end
    if (rx_current != null) begin
      grx_dv <= 1;
      grx_d <= rx_wire[rx_pos];
      grx_er <= rx_pos == rx_error_at;
      rx_pos++;
      if (rx_pos == rx_wire.size()) begin
        rx_current = null;
        rx_idle = 0;
      end
    end else begin
      grx_dv <= 0;
      grx_d <= 8'h00;
      grx_er <= 0;
      rx_idle++;
    end
  end

  // engine-side receive monitor
  byte unsigned got[$];
  int           rx_good_frames, rx_bad_frames, rx_lost_frames, rx_closed_frames;

  function automatic void rx_frame_end(bit good);
    frame_item want;
    // A receive or engine reset closes the frame being read out, marked bad.
    // After the release no frame may be taken part way.
    if (!good && rx_window_end == NEVER) begin
      if (rx_expect.size() > 0 && rx_expect[0].fault == K_GOOD) begin
        void'(rx_expect.pop_front());
        rx_lost_frames++;
      end
      rx_closed_frames++;
      return;
    end
    forever begin
      if (rx_expect.size() == 0) begin
        fail($sformatf("received frame (%s, good %0d) that was never on the wire", show(got), good));
        return;
      end
      want = rx_expect[0];
      if (want.fault != K_GOOD) begin
        void'(rx_expect.pop_front());
        // a bad frame is delivered marked bad or dropped whole
        if (!good) begin
          rx_bad_frames++;
          return;
        end
        continue;
      end
      if (good && same(got, want.data)) begin
        void'(rx_expect.pop_front());
        rx_good_frames++;
        return;
      end
      if (good && want.stamp <= rx_lost_limit) begin
        rx_lost_frames++;
        void'(rx_expect.pop_front());
        continue;
      end
      fail($sformatf("received frame (%s, good %0d) where frame %0d (%0d bytes) was due",
                     show(got), good, want.number, want.data.size()));
      void'(rx_expect.pop_front());
      return;
    end
  endfunction

  always @(posedge clk_engine) begin
    if (rst_engine_n && rx_valid) begin
      for (int b = 0; b < (rx_last ? int'(rx_bytes) : 4); b++) got.push_back(rx_data[8*b +: 8]);
      if (rx_last && (rx_bytes == 0 || rx_bytes > 4)) fail($sformatf("rx_bytes %0d on a last word", rx_bytes));
      if (rx_last) begin
        rx_frame_end(rx_good);
        got.delete();
      end
    end
    if (!rst_engine_n) got.delete();
  end

  function automatic void disturbed(bit tx_side, bit rx_side);
    if (tx_side) tx_window_end = NEVER;
    if (rx_side) rx_window_end = NEVER;
  endfunction

  function automatic void released(bit tx_side, bit rx_side);
    if (tx_side) begin
      tx_window_end = $realtime + SETTLE_NS;
      tx_lost_limit = $realtime;
    end
    if (rx_side) begin
      rx_window_end = $realtime + SETTLE_NS;
      rx_lost_limit = $realtime;
    end
  endfunction

  // stimulus tasks
  task automatic send_frames(int count);
    int length;
    for (int i = 0; i < count; i++) begin
      case (rng.range(0, 9))
        0: length = rng.range(14, 59);
        1: length = 60 + rng.range(0, 4);
        2: length = rng.range(65, 1514);
        default: length = PKT_FRAME_BYTES;
      endcase
      to_send.push_back(make_frame(length));
    end
  endtask

  task automatic inject(kind_e fault, int length);
    frame_item f;
    f = make_frame(length);
    f.fault = fault;
    rx_inject.push_back(f);
  endtask

  function automatic void phase_note(string what);
    $display("NOTE %s: transmit %0d cut, %0d lost; receive %0d lost, %0d closed, %0d bad", what,
             tx_cut_frames, tx_lost_frames, rx_lost_frames, rx_closed_frames, rx_bad_frames);
  endfunction

  task automatic drain();
    realtime give_up;
    give_up = $realtime + 200_000.0;
    while ((to_send.size() > 0 || tx_current != null || tx_expect.size() > 0 || loop_queue.size() > 0 ||
            rx_inject.size() > 0 || rx_current != null || rx_expect.size() > 0) && $realtime < give_up)
      #1_000;
    #5_000;
    if (tx_expect.size() > 0) fail($sformatf("%0d frames never left the transmitter", tx_expect.size()));
    if (rx_expect.size() > 0) fail($sformatf("%0d frames never reached the engine", rx_expect.size()));
  endtask

  // frames queued, one on the transmit line, one half written and one being read out
  task automatic wait_engine_mid_frame();
    while (!(tx_current != null && tx_word >= 20 && rx_valid && tx_expect.size() >= 2 && tx_line.size() > 50))
      @(posedge clk_engine);
  endtask

  task automatic wait_wire_byte(ref byte unsigned q[$], input int at);
    while (q.size() != at) @(posedge clk_eth_tx);
  endtask

  int base_tx, base_good, base_fcs, base_err, base_len;

  task automatic counter_snapshot();
    base_tx = tx_frames;
    base_good = rx_frames_good;
    base_fcs = rx_fcs_errors;
    base_err = rx_errors;
    base_len = rx_length_errors;
    rx_sent = '{0, 0, 0, 0};
    tx_good_frames = 0;
  endtask

  task automatic check_counters(string what);
    #2_000;
    if (tx_frames - base_tx != tx_good_frames)
      fail($sformatf("%s: tx_frames rose by %0d for %0d frames", what, tx_frames - base_tx, tx_good_frames));
    if (rx_frames_good - base_good != rx_sent[K_GOOD])
      fail($sformatf("%s: rx_frames_good rose by %0d for %0d", what, rx_frames_good - base_good, rx_sent[K_GOOD]));
    if (rx_fcs_errors - base_fcs != rx_sent[K_FCS])
      fail($sformatf("%s: rx_fcs_errors rose by %0d for %0d", what, rx_fcs_errors - base_fcs, rx_sent[K_FCS]));
    if (rx_errors - base_err != rx_sent[K_ERROR])
      fail($sformatf("%s: rx_errors rose by %0d for %0d", what, rx_errors - base_err, rx_sent[K_ERROR]));
    if (rx_length_errors - base_len != rx_sent[K_RUNT])
      fail($sformatf("%s: rx_length_errors rose by %0d for %0d", what, rx_length_errors - base_len,
                     rx_sent[K_RUNT]));
    if (rx_overruns != 0) fail($sformatf("%s: %0d receive overruns", what, rx_overruns));
  endtask

  initial begin
    int good_before;
    rng = new(64'd77);
    frames_made = 0;
    tx_valid = 0;
    tx_data = 0;
    tx_last = 0;
    tx_bytes = 0;
    grx_dv = 0;
    grx_d = 0;
    grx_er = 0;
    rx_idle = GAP_MIN;
    gap_count = GAP_MIN;
    disturbed(1, 1);
    rst_engine_n = 0;
    rst_eth_tx_n = 0;
    rst_rx_n = 0;
    #300;
    rst_engine_n = 1;
    rst_eth_tx_n = 1;
    rst_rx_n = 1;
    released(1, 1);
    #2_000;
    if (!tx_up || !rx_up) fail("MAC not up after reset");

    // traffic with bad frames of every kind, and the counters
    counter_snapshot();
    send_frames(30);
    for (int i = 0; i < 3; i++) begin
      inject(K_FCS, PKT_FRAME_BYTES);
      inject(K_ERROR, PKT_FRAME_BYTES);
      inject(K_RUNT, rng.range(20, 59));
      inject(K_GOOD, 60);
    end
    drain();
    check_counters("traffic");
    if (rx_good_frames < 30) fail($sformatf("only %0d good frames received", rx_good_frames));

    // engine reset alone, with frames in flight both ways
    send_frames(40);
    wait_engine_mid_frame();
    #3;
    rst_engine_n = 0;
    disturbed(1, 1);
    #500;
    @(negedge clk_engine);
    rst_engine_n = 1;
    released(1, 1);
    drain();
    phase_note("engine reset");

    // Ethernet transmit reset alone, in the middle of a frame on the wire
    send_frames(30);
    wait_wire_byte(tx_line, 100);
    #2;
    rst_eth_tx_n = 0;
    disturbed(1, 0);
    #300;
    @(negedge clk_eth_tx);
    rst_eth_tx_n = 1;
    released(1, 0);
    drain();
    phase_note("transmit reset");

    // receive reset alone, released in the middle of the next frame
    send_frames(30);
    while (!(rx_current != null && rx_pos > 100 && rx_valid)) @(posedge clk_rx);
    #2;
    rst_rx_n = 0;
    disturbed(0, 1);
    while (!(rx_current != null && rx_pos == 200)) @(posedge clk_rx);
    #1;
    rst_rx_n = 1;
    released(0, 1);
    drain();
    phase_note("receive reset");

    // everything works again afterwards, counters included
    counter_snapshot();
    good_before = rx_good_frames;
    send_frames(20);
    inject(K_FCS, 100);
    inject(K_RUNT, 40);
    drain();
    check_counters("after the resets");
    if (rx_good_frames - good_before != 20)
      fail($sformatf("%0d of 20 frames received after the resets", rx_good_frames - good_before));

    $display("SUMMARY mac tx_good=%0d tx_cut=%0d rx_good=%0d rx_bad=%0d", tx_good_frames, tx_cut_frames,
             rx_good_frames, rx_bad_frames);
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("RESULT FAIL time-out in the bench");
    $finish;
  end

endmodule
