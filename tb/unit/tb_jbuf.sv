// Unit bench: jitter buffer verdicts, slot addressing and slot reads, against the
// specification's rules kept in a small reference here
`timescale 1ns / 1ps

module tb_jbuf;
  import ple_pkg::*;
  import tb_pkg::*;

  string  plant;
  bit     wide;
  longint seed;
  prng    rng;

  logic clk, rst_n;
  initial begin
    clk = 0;
    rst_n = 0;
  end
  always #10 clk = !clk;

  cfg_t cfg;
  logic [NUM_PORTS-1:0]       jw_valid, jw_ready, jw_sop, jw_eop, jv_valid;
  logic [NUM_PORTS-1:0][3:0]  jw_client;
  logic [NUM_PORTS-1:0][15:0] jw_seq;
  jword_t [NUM_PORTS-1:0]     jw_data;
  jverdict_e [NUM_PORTS-1:0]  jv_verdict;
  logic [NUM_CLIENTS-1:0]      rd_req, rd_last, rd_gnt, client_acq, client_restart;
  logic [NUM_CLIENTS-1:0][2:0] rd_word;
  logic        rsp_valid, rsp_ok;
  logic [3:0]  rsp_unit;
  logic [2:0]  rsp_word;
  jword_t      rsp_data;

  jbuf dut (
    .clk, .rst_n, .cfg,
    .jw_valid, .jw_ready, .jw_sop, .jw_eop, .jw_client, .jw_seq, .jw_data,
    .jv_valid, .jv_verdict,
    .rd_req, .rd_word, .rd_last, .rd_gnt,
    .rsp_valid, .rsp_unit, .rsp_word, .rsp_data, .rsp_ok,
    .client_acq, .client_restart
  );

  // reference: per client pointer, per slot full bit and stored sequence number
  bit          acquired[NUM_CLIENTS];
  logic [15:0] due_seq[NUM_CLIENTS];
  int          play_slot[NUM_CLIENTS];
  bit          full[SLOTS];
  logic [15:0] stored[SLOTS];
  int          strikes[NUM_CLIENTS];
  logic [15:0] strike_seq[NUM_CLIENTS];
  longint      verdicts[8];

  function automatic int region();
    return wide ? SLOTS : REGION_NARROW;
  endfunction

  function automatic int base(int c);
    return wide ? 0 : REGION_NARROW * c;
  endfunction

  function automatic int slot_of(int c, logic [15:0] seq);
    int d = int'(16'(seq - due_seq[c]));
    return base(c) + (play_slot[c] - base(c) + d) % region();
  endfunction

  function automatic void flush(int c);
    for (int s = base(c); s < base(c) + region(); s++) full[s] = 0;
    acquired[c] = 0;
    strikes[c] = 0;
  endfunction

  // verdict for a packet, and the reference updated as the buffer must be
  function automatic jverdict_e judge(int c, logic [15:0] seq);
    int d;
    int slot;
    jverdict_e v;
    if (!acquired[c]) begin
      acquired[c] = 1;
      due_seq[c] = seq;
      play_slot[c] = base(c) + (wide ? int'(seq[1:0]) : 0);
      strikes[c] = 0;
    end
    d = int'(16'(seq - due_seq[c]));
    slot = slot_of(c, seq);
    if (d >= 32768) v = JV_LATE;
    else if (d >= region()) v = JV_BEYOND;
    else if (full[slot]) v = JV_DUP;
    else v = JV_ACCEPT;
    if (v == JV_LATE || v == JV_BEYOND) begin
      if (strikes[c] > 0 && (int'(16'(seq - strike_seq[c])) <= 32 || int'(16'(strike_seq[c] - seq)) <= 32))
        strikes[c]++;
      else
        strikes[c] = 1;
      strike_seq[c] = seq;
      if (strikes[c] == 4) begin
        flush(c);
        v = JV_REACQ;
        acquired[c] = 1;
        due_seq[c] = seq;
        play_slot[c] = base(c) + (wide ? int'(seq[1:0]) : 0);
        slot = slot_of(c, seq);
      end
    end else begin
      // an accepted or duplicate packet ends a run of dropped ones
      strikes[c] = 0;
    end
    if (v == JV_ACCEPT || v == JV_REACQ) begin
      full[slot] = 1;
      stored[slot] = seq;
    end
    return v;
  endfunction

  // packet contents: blocks drawn from the sequence number, metadata nibbles in place
  function automatic jword_t packet_word(int c, logic [15:0] seq, int w);
    logic [127:0] meta = {76'd0, 4'(c), 32'(seq) * 32'd7 + 32'd11, seq};
    jword_t word;
    for (int b = 0; b < BLOCKS_PER_WORD; b++) begin
      int i = BLOCKS_PER_WORD * w + b;
      blk_t blk = {4'(c), 16'(seq), 16'(i), 32'hA5C3_0000 | 32'(i)};
      word[72*b +: 72] = {meta[4*i +: 4], blk};
    end
    return word;
  endfunction

  // write one packet on a port and check its verdict
  task automatic write_packet(int port, int c, logic [15:0] seq);
    jverdict_e want = judge(c, seq);
    bit got_verdict;
    for (int w = 0; w < WORDS_PER_SLOT; w++) begin
      jw_valid[port] <= 1;
      jw_sop[port] <= w == 0;
      jw_eop[port] <= w == WORDS_PER_SLOT - 1;
      jw_client[port] <= 4'(c);
      jw_seq[port] <= seq;
      jw_data[port] <= packet_word(c, seq, w);
      @(posedge clk);
      while (!jw_ready[port]) @(posedge clk);
      if (jv_valid[port]) check_verdict(port, c, seq, want, got_verdict);
    end
    jw_valid[port] <= 0;
    for (int k = 0; k < 64 && !got_verdict; k++) begin
      @(posedge clk);
      if (jv_valid[port]) check_verdict(port, c, seq, want, got_verdict);
    end
    if (!got_verdict) fail($sformatf("no verdict for client %0d sequence %0d on port %0d", c, seq, port));
  endtask

  function automatic void check_verdict(int port, int c, logic [15:0] seq, jverdict_e want, ref bit got);
    jverdict_e expected = want;
    if (plant == "verdict" && want == JV_LATE) expected = JV_BEYOND;
    got = 1;
    verdicts[int'(jv_verdict[port])]++;
    if (jv_verdict[port] != expected)
      fail($sformatf("client %0d sequence %0d on port %0d: verdict %s, expected %s",
                     c, seq, port, jv_verdict[port].name(), expected.name()));
  endfunction

  // play one slot of a client as its playout unit would, and check what comes back
  task automatic play_slot_of(int c);
    int slot = play_slot[c];
    bit want_ok = full[slot] && stored[slot] == due_seq[c];
    for (int w = 0; w < WORDS_PER_SLOT; w++) begin
      rd_req[c] <= 1;
      rd_word[c] <= 3'(w);
      rd_last[c] <= w == WORDS_PER_SLOT - 1;
      @(posedge clk);
      while (!rd_gnt[c]) @(posedge clk);
      rd_req[c] <= 0;
      rd_last[c] <= 0;
      while (!(rsp_valid && int'(rsp_unit) == c)) @(posedge clk);
      if (rsp_word != 3'(w)) fail($sformatf("client %0d read word %0d, got word %0d", c, w, rsp_word));
      if (rsp_ok != want_ok)
        fail($sformatf("client %0d slot %0d due %0d: rsp_ok %0d, expected %0d", c, slot, due_seq[c], rsp_ok, want_ok));
      else if (want_ok && rsp_data != packet_word(c, due_seq[c], w))
        fail($sformatf("client %0d sequence %0d word %0d data differs", c, due_seq[c], w));
    end
    full[slot] = 0;
    due_seq[c]++;
    play_slot[c] = base(c) + (slot - base(c) + 1) % region();
  endtask

  // wide packet n arrives on port n mod 4
  function automatic int port_of(logic [15:0] seq);
    return int'(seq[1:0]);
  endfunction

  task automatic narrow_run();
    logic [15:0] seq;
    int c = 2;
    int port = 1;
    // acquire, fill a few slots with gaps, duplicates, late and beyond packets
    seq = 16'd65530;
    write_packet(port, c, seq);
    for (int k = 1; k < 40; k++)
      if (k % 7 != 3) write_packet(port, c, seq + 16'(k));
    write_packet(port, c, seq + 16'd5);          // duplicate
    write_packet(port, c, seq + 16'd200);        // beyond
    for (int k = 0; k < 12; k++) play_slot_of(c);
    write_packet(port, c, seq + 16'd2);          // late
    write_packet(port, c, seq + 16'd3);          // late, its slot never filled
    for (int k = 0; k < 40; k++) play_slot_of(c);
    // four late packets within 32 of each other make the fourth a reacquisition
    for (int k = 0; k < 4; k++) write_packet(port, c, seq + 16'd10 + 16'(k));
    if (!client_acq[c]) fail("client not acquired after a reacquisition");
    for (int k = 1; k < 20; k++) write_packet(port, c, seq + 16'd13 + 16'(k));
    for (int k = 0; k < 20; k++) play_slot_of(c);
    // another client's region is separate
    write_packet(0, 7, 16'd100);
    write_packet(0, 7, 16'd101);
    play_slot_of(7);
    play_slot_of(7);
  endtask

  // wide: four ports, the sequence crossing the wrap with the buffer nearly full
  task automatic wide_run();
    logic [15:0] seq = 16'(65536 - 700);
    for (int k = 0; k < 760; k++) write_packet(port_of(seq + 16'(k)), 0, seq + 16'(k));
    for (int k = 0; k < 700; k++) begin
      play_slot_of(0);
      write_packet(port_of(seq + 16'(k + 760)), 0, seq + 16'(k + 760));
    end
    for (int k = 0; k < 60; k++) play_slot_of(0);
  endtask

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 9;
    wide = $test$plusargs("wide");
    rng = new(seed);
    cfg = '0;
    cfg.wide = wide;
    cfg.client_en = wide ? 10'h1 : 10'h3FF;
    jw_valid = '0;
    rd_req = '0;
    rd_last = '0;
    #100;
    @(posedge clk);
    rst_n <= 1;
    repeat (20) @(posedge clk);
    if (wide) wide_run();
    else narrow_run();
    $display("SUMMARY verdicts accept=%0d late=%0d dup=%0d beyond=%0d reacquire=%0d",
             verdicts[0], verdicts[1], verdicts[2], verdicts[3], verdicts[4]);
    if (!wide && (verdicts[1] == 0 || verdicts[2] == 0 || verdicts[3] == 0 || verdicts[4] == 0))
      fail("not every verdict was seen");
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  end

endmodule
