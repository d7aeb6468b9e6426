// Unit bench: client counter RAM against a reference count of every event
`timescale 1ns / 1ps

module tb_stats;
  import ple_pkg::*;
  import tb_pkg::*;

  localparam int SOURCES    = 4 * NUM_PORTS;
  localparam int COUNTERS   = 8 * NUM_CLIENTS;
  localparam int MAX_EVENTS = 8192;
  localparam longint SATURATED = 64'hFFFF_FFFF;

  // A packet on a full port is 2,608 bits at 1 Gb/s, 130.4 engine cycles, and
  // each source makes one event a packet. Back-to-back commits of 32 beats
  // bring verdicts every 32 cycles.
  localparam int PACKET_CYCLES = 130;
  localparam int COMMIT_CYCLES = 32;
  localparam int SWEEP_CYCLES  = 80;

  // The documents give no counting latency. We allow 40 cycles, a little over
  // one round of the 16 sources at one count every second cycle, so a read can
  // miss the events of the last 40 cycles and the events of the 40 cycles
  // before a clear can be counted on either side of it.
  localparam int COUNT_LATENCY = 40;

  // "a few cycles" for a read's acknowledge
  localparam int ACK_LIMIT = 16;

  localparam string KIND_NAME[8] = '{"sent", "overrun", "good", "accepted", "late",
                                     "duplicate", "beyond", "reacquired"};

  int     seed;
  prng    rng;
  bit     sweep_reads;
  bit     running;

  logic clk, rst_n;
  initial begin
    clk = 0;
    rst_n = 0;
  end
  always #10 clk = !clk;

  logic                      clear;
  logic [NUM_PORTS-1:0]      sent, overrun, good, verdict_valid;
  logic [NUM_PORTS-1:0][3:0] sent_client, overrun_client, good_client, verdict_client;
  jverdict_e [NUM_PORTS-1:0] verdict;
  logic                      host_rd, host_ack, overflow, overflow_clear;
  logic [6:0]                host_addr;
  logic [31:0]               host_data;

  client_stats dut (
    .clk, .rst_n, .clear,
    .sent, .sent_client, .overrun, .overrun_client, .good, .good_client,
    .verdict_valid, .verdict_client, .verdict,
    .host_rd, .host_addr, .host_data, .host_ack,
    .overflow, .overflow_clear
  );

  // Inputs change 1 ns after a rising edge and outputs are sampled at the
  // falling edge, so nothing depends on Verilator's order within the edge.
  int     cycle;
  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // ----------------------------------------------------------------------
  // reference count

  // Event times of each counter, in order. base is added to the count since
  // the last clear, for counters preloaded near the top.
  int     event_time[COUNTERS][MAX_EVENTS];
  int     event_count[COUNTERS];
  longint base[COUNTERS];
  longint base_before[COUNTERS];
  int     clears[$];
  int     events_total;

  function automatic int first_at_or_after(int k, int at);
    int lo = 0;
    int hi = event_count[k];
    while (lo < hi) begin
      int mid = (lo + hi) / 2;
      if (event_time[k][mid] < at) lo = mid + 1;
      else hi = mid;
    end
    return lo;
  endfunction

  function automatic longint events_between(int k, int from, int to);
    if (to < from) return 0;
    return 64'(first_at_or_after(k, to + 1) - first_at_or_after(k, from));
  endfunction

  function automatic longint saturate(longint value);
    return value > SATURATED ? SATURATED : value;
  endfunction

  function automatic void record(int k);
    if (event_count[k] == MAX_EVENTS) begin
      fail($sformatf("bench: more than %0d events for one counter", MAX_EVENTS));
      return;
    end
    event_time[k][event_count[k]] = cycle;
    event_count[k]++;
    events_total++;
  endfunction

  function automatic string counter_name(int k);
    return $sformatf("client %0d %s", k / 8, KIND_NAME[k % 8]);
  endfunction

  // ----------------------------------------------------------------------
  // drive and sample, one cycle at a time

  // this cycle's events, clear and read, set by the phases between step() and apply()
  bit        fire[SOURCES];
  int        fire_client[SOURCES];
  jverdict_e fire_verdict[NUM_PORTS];
  bit        clear_now;
  bit        read_now;
  int        read_now_addr;

  // read in flight
  bit     reading;
  int     read_addr;
  int     read_issued;
  longint read_value;
  bit     loose_reads;
  bit     loss_allowed;
  string  phase;

  // figures for the summary
  int     reads_done, sweep_reads_done, ack_worst, clears_done, collisions;

  function automatic int verdict_kind(jverdict_e value);
    case (value)
      JV_ACCEPT: return 3;
      JV_LATE:   return 4;
      JV_DUP:    return 5;
      JV_BEYOND: return 6;
      JV_REACQ:  return 7;
      default:   return -1;
    endcase
  endfunction

  function automatic jverdict_e kind_verdict(int event_kind);
    case (event_kind)
      3:       return JV_ACCEPT;
      4:       return JV_LATE;
      5:       return JV_DUP;
      6:       return JV_BEYOND;
      7:       return JV_REACQ;
      default: return JV_IDLE;
    endcase
  endfunction

  // kind 0 to 7 on the source that carries it; verdict kinds share source 3 of a port
  function automatic void post(int port, int event_kind, int client);
    int source = 4 * port + (event_kind < 3 ? event_kind : 3);
    if (fire[source]) fail($sformatf("bench: two events on source %0d in one cycle", source));
    fire[source] = 1;
    fire_client[source] = client;
    if (event_kind >= 3) fire_verdict[port] = kind_verdict(event_kind);
  endfunction

  function automatic void post_idle_verdict(int port, int client);
    fire[4 * port + 3] = 1;
    fire_client[4 * port + 3] = client;
    fire_verdict[port] = JV_IDLE;
  endfunction

  function automatic void post_random(int source);
    int port = source / 4;
    int event_kind = source % 4 < 3 ? source % 4 : rng.range(3, 7);
    post(port, event_kind, rng.range(0, NUM_CLIENTS - 1));
  endfunction

  task automatic apply();
    // events, with junk on the client lines of idle sources
    for (int p = 0; p < NUM_PORTS; p++) begin
      int s = 4 * p;
      sent[p] = fire[s];
      overrun[p] = fire[s + 1];
      good[p] = fire[s + 2];
      verdict_valid[p] = fire[s + 3];
      sent_client[p] = fire[s] ? 4'(fire_client[s]) : 4'(rng.range(0, 15));
      overrun_client[p] = fire[s + 1] ? 4'(fire_client[s + 1]) : 4'(rng.range(0, 15));
      good_client[p] = fire[s + 2] ? 4'(fire_client[s + 2]) : 4'(rng.range(0, 15));
      verdict_client[p] = fire[s + 3] ? 4'(fire_client[s + 3]) : 4'(rng.range(0, 15));
      verdict[p] = fire[s + 3] ? fire_verdict[p] : jverdict_e'(rng.range(0, 5));
      for (int event_kind = 0; event_kind < 3; event_kind++)
        if (fire[s + event_kind]) record(8 * fire_client[s + event_kind] + event_kind);
      if (fire[s + 3] && verdict_kind(fire_verdict[p]) >= 0)
        record(8 * fire_client[s + 3] + verdict_kind(fire_verdict[p]));
    end
    for (int s = 0; s < SOURCES; s++) fire[s] = 0;

    // clear, never with a read in flight
    clear = clear_now;
    if (clear_now) begin
      if (reading) fail("bench: clear with a read in flight");
      clears.push_back(cycle);
      clears_done++;
      for (int k = 0; k < COUNTERS; k++) begin
        base_before[k] = base[k];
        base[k] = 0;
      end
    end
    clear_now = 0;

    // host read, address held until the acknowledge
    host_rd = 0;
    if (read_now) begin
      if (reading) fail("bench: read while another is in flight");
      host_rd = 1;
      host_addr = 7'(read_now_addr);
      reading = 1;
      read_addr = read_now_addr;
      read_issued = cycle;
    end else if (!reading) begin
      host_addr = 7'(rng.range(0, 127));
    end
    read_now = 0;

    @(negedge clk);
    sample();
  endtask

  function automatic void sample();
    if (overflow && !loss_allowed) fail($sformatf("%s: overflow set with no event lost", phase));

    if (host_ack && !reading) fail($sformatf("%s: acknowledge without a read", phase));
    if (host_ack && reading) begin
      reading = 0;
      reads_done++;
      if (cycle - read_issued > ack_worst) ack_worst = cycle - read_issued;
      read_value = longint'(host_data);
      if (!loose_reads) check_read(read_addr, read_issued, cycle, read_value);
    end else if (reading && cycle - read_issued > ACK_LIMIT) begin
      fail($sformatf("%s: read of %s not acknowledged within %0d cycles", phase,
                     counter_name(read_addr), ACK_LIMIT));
      reading = 0;
    end
  endfunction

  // A read issued in cycle issued and acknowledged in cycle acked holds every
  // event since the last clear that is older than the counting latency, and
  // none that is newer than the acknowledge. A read issued within the sweep
  // may still see the counter's value from before the clear.
  function automatic void check_read(int k, int issued, int acked, longint value);
    int     last, previous;
    longint lo, hi, old_lo, old_hi;
    bit     in_sweep, ok;
    int     n = clears.size();
    last = clears[n - 1];
    lo = issued - COUNT_LATENCY >= last + SWEEP_CYCLES
       ? events_between(k, last, issued - COUNT_LATENCY) : 0;
    hi = events_between(k, last - COUNT_LATENCY, acked);
    lo = saturate(base[k] + lo);
    hi = saturate(base[k] + hi);
    ok = value >= lo && value <= hi;

    in_sweep = issued <= last + SWEEP_CYCLES + 4;
    if (in_sweep) sweep_reads_done++;
    if (in_sweep && n > 1) begin
      previous = clears[n - 2];
      old_lo = last - COUNT_LATENCY >= previous + SWEEP_CYCLES
             ? events_between(k, previous, last - COUNT_LATENCY) : 0;
      old_hi = events_between(k, previous - COUNT_LATENCY, last);
      old_lo = saturate(base_before[k] + old_lo);
      old_hi = saturate(base_before[k] + old_hi);
      if (value >= old_lo && value <= old_hi) ok = 1;
      if (!ok)
        fail($sformatf("%s: %s reads %0d during the sweep, expected %0d to %0d or from before the clear %0d to %0d",
                       phase, counter_name(k), value, lo, hi, old_lo, old_hi));
    end else if (!ok) begin
      if (lo == hi)
        fail($sformatf("%s: %s reads %0d, expected %0d", phase, counter_name(k), value, lo));
      else
        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", phase, counter_name(k), value, lo, hi));
    end
  endfunction

  // The block RAM gives undefined data for a read of the address written in
  // the same cycle. The wrapper's model returns X there, which Verilator turns
  // into an ordinary value, so the bench watches the RAM ports instead.
  always @(negedge clk) if (running) begin
    if (dut.counters.rd_en && dut.counters.wr_en && dut.counters.rd_addr == dut.counters.wr_addr) begin
      collisions++;
      fail($sformatf("%s: counter RAM address %0d read and written in one cycle", phase,
                     dut.counters.rd_addr));
    end
  end

  // ----------------------------------------------------------------------
  // host side

  task automatic idle(int n);
    repeat (n) begin
      step();
      apply();
    end
  endtask

  // one read, its value left in read_value
  task automatic read_counter(int k);
    step();
    read_now = 1;
    read_now_addr = k;
    apply();
    while (reading) begin
      step();
      apply();
    end
  endtask

  task automatic read_all();
    for (int k = 0; k < COUNTERS; k++) read_counter(k);
  endtask

  task automatic do_clear();
    step();
    clear_now = 1;
    apply();
  endtask

  // ----------------------------------------------------------------------
  // phases

  // every event of every source on its own, then every counter read back
  task automatic directed();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int event_kind = 0; event_kind < 8; event_kind++)
        for (int c = 0; c < NUM_CLIENTS; c++) begin
          phase = $sformatf("after a %s event of client %0d on port %0d", KIND_NAME[event_kind], c, p);
          if (event_kind >= 3) phase = $sformatf("after a %s verdict of client %0d on port %0d",
                                           KIND_NAME[event_kind], c, p);
          step();
          post(p, event_kind, c);
          apply();
          idle(COUNT_LATENCY);
          read_all();
        end

    // a verdict port showing idle counts nothing
    for (int p = 0; p < NUM_PORTS; p++) begin
      phase = $sformatf("after an idle verdict on port %0d", p);
      step();
      post_idle_verdict(p, p);
      apply();
      idle(COUNT_LATENCY);
      read_all();
    end
  endtask

  // All 16 sources, each no faster than one event a packet. Segments
  // alternate between every source firing in one cycle every packet time and
  // each source firing on its own random gap. Reads go on throughout and
  // clears come every 8,000 to 40,000 cycles.
  task automatic traffic(int cycles);
    int start = cycle;
    int next_fire[SOURCES];
    int lockstep_at, segment_end, next_clear;
    bit lockstep, near_firing;

    lockstep = 1;
    lockstep_at = cycle + 1;
    segment_end = cycle + 20_000;
    next_clear = cycle + rng.range(8_000, 40_000);
    for (int s = 0; s < SOURCES; s++) next_fire[s] = cycle + rng.range(1, PACKET_CYCLES);

    while (cycle - start < cycles) begin
      step();
      phase = "traffic";

      if (cycle >= segment_end) begin
        lockstep = !lockstep;
        segment_end = cycle + rng.range(10_000, 30_000);
        lockstep_at = cycle + PACKET_CYCLES;
        for (int s = 0; s < SOURCES; s++) next_fire[s] = cycle + PACKET_CYCLES + rng.range(0, PACKET_CYCLES);
      end

      if (lockstep && cycle == lockstep_at) begin
        for (int s = 0; s < SOURCES; s++)
          if (rng.chance(950_000)) post_random(s);
        lockstep_at = cycle + PACKET_CYCLES;
      end
      if (!lockstep)
        for (int s = 0; s < SOURCES; s++)
          if (cycle >= next_fire[s]) begin
            post_random(s);
            next_fire[s] = cycle + rng.range(PACKET_CYCLES, 2 * PACKET_CYCLES);
          end

      // in lockstep the clear lands within three cycles of a firing cycle
      near_firing = cycle - (lockstep_at - PACKET_CYCLES) <= 3 || lockstep_at - cycle <= 3;
      if (cycle >= next_clear && !reading && (!lockstep || near_firing)) begin
        clear_now = 1;
        next_clear = cycle + rng.range(8_000, 40_000);
      end

      if (!clear_now && !reading && rng.chance(100_000)) pick_read();
      apply();
    end
  endtask

  // A read within the sweep keeps four counters away from the address being
  // swept, unless the run aims at it (+sweep_reads).
  function automatic void pick_read();
    int last = clears[clears.size() - 1];
    int k = rng.range(0, COUNTERS - 1);
    if (cycle <= last + SWEEP_CYCLES + 4) begin
      int swept = cycle - last;
      if (sweep_reads) begin
        k = swept + rng.range(0, 1);
        if (k >= COUNTERS) return;
      end else if (k >= swept - 4 && k <= swept + 4) begin
        return;
      end
    end
    read_now = 1;
    read_now_addr = k;
  endfunction

  // Verdict spacing of back-to-back commits on every port at once, no clear.
  // One gap of 33 halfway puts the firing cycles on the other phase of the
  // unit's alternate count and read cycles, where the last event of a round
  // is taken in the cycle its source fires again.
  task automatic dense(int cycles);
    int start = cycle;
    int next_at = cycle + 1;
    bit shifted = 0;
    phase = "commit spacing";
    while (cycle - start < cycles) begin
      step();
      if (cycle == next_at) begin
        for (int s = 0; s < SOURCES; s++) post_random(s);
        next_at = cycle + COMMIT_CYCLES;
        if (!shifted && cycle - start >= cycles / 2) begin
          next_at++;
          shifted = 1;
        end
      end
      if (!reading && rng.chance(100_000)) pick_read();
      apply();
    end
  endtask

  // A clear after a quiet spell, with half the sources firing in the clear's
  // own cycle and the rest spread over the sweep, one event each. Every one
  // must be counted after the sweep.
  task automatic clear_with_events();
    int     cleared;
    int     at[SOURCES];
    phase = "clear with events in the sweep";
    idle(PACKET_CYCLES);
    for (int s = 0; s < SOURCES; s++) at[s] = s < SOURCES / 2 ? 0 : rng.range(1, SWEEP_CYCLES);
    at[SOURCES - 1] = SWEEP_CYCLES;
    step();
    clear_now = 1;
    cleared = cycle;
    for (int s = 0; s < SOURCES; s++) if (at[s] == 0) post_random(s);
    apply();
    while (cycle < cleared + SWEEP_CYCLES) begin
      step();
      for (int s = 0; s < SOURCES; s++) if (cycle == cleared + at[s]) post_random(s);
      if (!reading) pick_read();
      apply();
    end
    idle(COUNT_LATENCY);
    read_all();
  endtask

  // Counters are taken to saturate like the status counters. Four are
  // preloaded one below the top through the RAM model, because 2^32 events
  // are out of reach, and must stay at the top after two more events.
  task automatic saturation();
    int picked[4] = '{3, 17, 46, 79};
    phase = "saturation";
    idle(COUNT_LATENCY);
    foreach (picked[i]) begin
      int k = picked[i];
      dut.counters.mem[k] = 32'hFFFF_FFFE;
      base[k] = 64'hFFFF_FFFE - events_between(k, clears[clears.size() - 1], cycle);
    end
    for (int round = 0; round < 2; round++) begin
      foreach (picked[i]) begin
        int k = picked[i];
        step();
        post(i, k % 8, k / 8);
        apply();
        idle(COUNT_LATENCY);
        read_counter(k);
        if (read_value != SATURATED)
          fail($sformatf("saturation: %s reads %0d, expected %0d", counter_name(k), read_value, SATURATED));
      end
    end
  endtask

  // Every source fires in two consecutive cycles, so at least one event is
  // lost and the flag must rise. Each source still counts one event.
  task automatic loss();
    longint expected[COUNTERS];
    longint total, posted;
    phase = "events lost";
    do_clear();
    idle(SWEEP_CYCLES + COUNT_LATENCY);
    if (overflow) fail("events lost: overflow set before any loss");

    loose_reads = 1;
    loss_allowed = 1;
    foreach (expected[k]) expected[k] = 0;
    posted = 0;
    for (int round = 0; round < 2; round++) begin
      step();
      for (int s = 0; s < SOURCES; s++) begin
        int port = s / 4;
        int event_kind = s % 4 < 3 ? s % 4 : 3 + (s / 4 + round) % 5;
        int c = (s + 3 * round) % NUM_CLIENTS;
        post(port, event_kind, c);
        expected[8 * c + event_kind]++;
        posted++;
      end
      apply();
    end
    idle(COUNT_LATENCY);
    if (!overflow) fail("events lost: overflow clear after two events on each source in consecutive cycles");

    total = 0;
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k);
      total += read_value;
      if (read_value > expected[k])
        fail($sformatf("events lost: %s reads %0d, only %0d posted", counter_name(k), read_value, expected[k]));
    end
    if (total >= posted || total < longint'(SOURCES))
      fail($sformatf("events lost: %0d counted of %0d posted, expected %0d to %0d", total, posted,
                     SOURCES, posted - 1));
    $display("SUMMARY loss posted=%0d counted=%0d", posted, total);

    // the flag is sticky and a clear leaves it
    loose_reads = 0;
    for (int k = 0; k < COUNTERS; k++) begin
      base[k] = 0;
      event_count[k] = 0;
    end
    do_clear();
    idle(SWEEP_CYCLES + COUNT_LATENCY);
    phase = "after the loss and a clear";
    if (!overflow) fail("after the loss and a clear: overflow no longer set");
    read_all();

    // a write of one to the status word clears the flag
    step();
    overflow_clear = 1;
    step();
    overflow_clear = 0;
    @(negedge clk);
    if (overflow) fail("overflow still set after its write-one-to-clear");
  endtask

  // ----------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    sweep_reads = $test$plusargs("sweep_reads");
    rng = new(64'(seed));
    running = 0;
    phase = "reset";
    for (int s = 0; s < SOURCES; s++) fire[s] = 0;
    for (int p = 0; p < NUM_PORTS; p++) fire_verdict[p] = JV_IDLE;
    foreach (event_count[k]) begin
      event_count[k] = 0;
      base[k] = 0;
      base_before[k] = 0;
    end
    clear_now = 0;
    read_now = 0;
    reading = 0;
    loose_reads = 0;
    loss_allowed = 0;
    events_total = 0;
    reads_done = 0;
    sweep_reads_done = 0;
    ack_worst = 0;
    clears_done = 0;
    collisions = 0;
    clear = 0;
    sent = '0;
    overrun = '0;
    good = '0;
    verdict_valid = '0;
    sent_client = '0;
    overrun_client = '0;
    good_client = '0;
    verdict_client = '0;
    verdict = {NUM_PORTS{JV_IDLE}};
    host_rd = 0;
    host_addr = '0;
    overflow_clear = 0;

    // The documents imply zero counts after reset without saying so. The unit
    // sweeps on reset as on a clear, and the bench takes the reset as a clear.
    #100;
    step();
    rst_n = 1;
    running = 1;
    clears.push_back(cycle);
    idle(SWEEP_CYCLES + 20);
    phase = "after reset";
    read_all();

    directed();
    traffic(400_000);
    phase = "after traffic";
    idle(COUNT_LATENCY);
    read_all();
    dense(20_000);
    phase = "after commit spacing";
    idle(COUNT_LATENCY);
    read_all();
    clear_with_events();
    saturation();
    loss();

    $display("SUMMARY events=%0d clears=%0d reads=%0d sweep_reads=%0d worst_ack=%0d collisions=%0d",
             events_total, clears_done, reads_done, sweep_reads_done, ack_worst, collisions);
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  end

endmodule
