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

  // An event made up to 40 cycles before a clear may count on either side of
  // it. The documents give no latency for a read, so we allow the same 40
  // cycles there: a read can miss the events of the 40 cycles before it.
  localparam int COUNT_LATENCY = 40;

  // "a few cycles" for a read's acknowledge
  localparam int ACK_LIMIT = 16;

  // reads issued this long after a clear count as reads right after it
  localparam int AFTER_CLEAR = 80;

  // The planted fault hands each clear to the unit this many cycles late.
  localparam int LATE_CLEAR = 48;

  localparam string KIND_NAME[8] = '{"sent", "overrun", "good", "accepted", "late",
                                     "duplicate", "beyond", "reacquired"};

  int     seed;
  prng    rng;
  bit     hot_reads;
  string  plant;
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

  // Event times of each counter, in order. base is added to the count of the
  // epoch base_epoch, for counters preloaded near the top.
  int     event_time[COUNTERS][MAX_EVENTS];
  int     event_count[COUNTERS];
  longint base[COUNTERS];
  int     base_epoch[COUNTERS];
  int     clears[$];
  int     events_total;

  // the last few events, for reads aimed at counters being counted
  int     recent_addr[16];
  int     recent_at[16];
  int     recent_next;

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
    recent_addr[recent_next] = k;
    recent_at[recent_next] = cycle;
    recent_next = (recent_next + 1) % 16;
  endfunction

  function automatic string counter_name(int k);
    return $sformatf("client %0d %s", k / 8, KIND_NAME[k % 8]);
  endfunction

  function automatic string span(longint lo, longint hi);
    return lo == hi ? $sformatf("%0d", lo) : $sformatf("%0d to %0d", lo, hi);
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

  // clears on their way to the unit, delayed only by the planted fault
  int     clear_due[$];

  // read in flight
  bit     reading;
  int     read_addr;
  int     read_issued;
  longint read_value;
  bit     loose_reads;
  bit     loss_allowed;
  bit     overflow_seen;
  string  phase;

  // figures for the summary
  int     reads_done, reads_after_clear, reads_across_clear, ack_worst, clears_done, collisions;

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

  function automatic int source_of(int port, int event_kind);
    return 4 * port + (event_kind < 3 ? event_kind : 3);
  endfunction

  // kind 0 to 7 on the source that carries it; verdict kinds share source 3 of a port
  function automatic void post(int port, int event_kind, int client);
    int source = source_of(port, event_kind);
    if (fire[source]) fail($sformatf("bench: two events on source %0d in one cycle", source));
    fire[source] = 1;
    fire_client[source] = client;
    if (event_kind >= 3) fire_verdict[port] = kind_verdict(event_kind);
  endfunction

  function automatic void post_counter(int port, int k);
    post(port, k % 8, k / 8);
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

    // clear, taken by the reference in this cycle
    if (clear_now) begin
      clears.push_back(cycle);
      clears_done++;
      clear_due.push_back(plant == "late_clear" ? cycle + LATE_CLEAR : cycle);
    end
    clear_now = 0;
    clear = 0;
    if (clear_due.size() > 0 && clear_due[0] <= cycle) begin
      clear = 1;
      void'(clear_due.pop_front());
    end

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

    // An unexpected overflow is reported once and then written back as one,
    // so that a later loss is reported again.
    overflow_clear = overflow_seen && !loss_allowed;

    @(negedge clk);
    sample();
  endtask

  function automatic void sample();
    if (overflow && !loss_allowed && !overflow_seen)
      fail($sformatf("%s: overflow set with no event lost", phase));
    overflow_seen = overflow;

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

  // A read may return the counter as it stood in any cycle from its issue to
  // its acknowledge. Between two clears (epoch e) a counter holds every event
  // made after the first clear and older than the counting latency, may hold
  // those of the 40 cycles before that clear, and holds nothing older. A
  // clear written in cycle c starts its epoch in cycle c + 1.
  function automatic void check_read(int k, int issued, int acked, longint value);
    string  expected = "";
    int     epochs = 0;
    bit     ok = 0;
    for (int e = clears.size() - 1; e >= 0; e--) begin
      int     from, upto;
      longint lo, hi;
      if (clears[e] >= acked) continue;
      from = issued > clears[e] ? issued : clears[e] + 1;
      upto = e + 1 < clears.size() && clears[e + 1] < acked ? clears[e + 1] : acked;
      if (from > upto) break;
      lo = events_between(k, clears[e] + 1, from - COUNT_LATENCY);
      hi = events_between(k, clears[e] - COUNT_LATENCY, upto);
      if (base_epoch[k] == e) begin
        lo = saturate(base[k] + lo);
        hi = saturate(base[k] + hi);
      end
      if (value >= lo && value <= hi) ok = 1;
      if (epochs == 0) expected = span(lo, hi);
      else expected = {expected, $sformatf(", or %s before the clear of cycle %0d", span(lo, hi), clears[e + 1])};
      epochs++;
    end

    if (issued - clears[clears.size() - 1] <= AFTER_CLEAR) reads_after_clear++;
    if (epochs > 1) reads_across_clear++;
    if (!ok) fail($sformatf("%s: %s reads %0d, expected %s", phase, counter_name(k), value, expected));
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

  // A random counter, or with +hot_reads one that had an event in the last
  // two commit times, which is where a count's write can meet the read.
  function automatic void pick_read();
    int k = rng.range(0, COUNTERS - 1);
    if (hot_reads) begin
      int i = rng.range(0, 15);
      if (cycle - recent_at[i] <= 2 * COMMIT_CYCLES) k = recent_addr[i];
    end
    read_now = 1;
    read_now_addr = k;
  endfunction

  // One event on every counter, each source firing once a commit time. The
  // clients take turns on the ports.
  task automatic fill();
    int plan[SOURCES][16];
    int planned[SOURCES];
    int turn;
    turn = rng.range(0, NUM_PORTS - 1);
    for (int s = 0; s < SOURCES; s++) planned[s] = 0;
    for (int k = 0; k < COUNTERS; k++) begin
      int s;
      s = source_of((k / 8 + turn) % NUM_PORTS, k % 8);
      plan[s][planned[s]] = k;
      planned[s]++;
    end

    for (int round = 0; round < 16; round++) begin
      step();
      for (int s = 0; s < SOURCES; s++)
        if (round < planned[s]) post_counter(s / 4, plan[s][round]);
      apply();
      idle(COMMIT_CYCLES - 1);
    end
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

  // Each source fires every 32 to 64 cycles from 160 cycles before a clear to
  // 120 after it, with one event on an offset near the edges of the 40-cycle
  // window. Reads go on throughout, and every counter is read afterwards.
  task automatic clear_fates(int rounds);
    int offsets[12] = '{-80, -42, -41, -40, -39, -20, -1, 0, 1, 2, 31, 32};
    int times[SOURCES][16];
    int count[SOURCES];
    int next[SOURCES];
    int cleared, last;
    phase = "events around a clear";

    for (int round = 0; round < rounds; round++) begin
      cleared = cycle + 240;
      for (int s = 0; s < SOURCES; s++) begin
        int anchor, t, n;
        anchor = cleared + offsets[(round + s) % 12];

        // earlier events, latest first, then put in order
        n = 0;
        t = anchor - rng.range(COMMIT_CYCLES, 2 * COMMIT_CYCLES);
        while (t >= cleared - 160) begin
          times[s][n] = t;
          n++;
          t -= rng.range(COMMIT_CYCLES, 2 * COMMIT_CYCLES);
        end
        for (int i = 0; i < n / 2; i++) begin
          t = times[s][i];
          times[s][i] = times[s][n - 1 - i];
          times[s][n - 1 - i] = t;
        end

        // the anchor and the later events
        t = anchor;
        while (t <= cleared + 120) begin
          times[s][n] = t;
          n++;
          t += rng.range(COMMIT_CYCLES, 2 * COMMIT_CYCLES);
        end
        count[s] = n;
        next[s] = 0;
      end

      last = cleared + 120;
      while (cycle < last) begin
        step();
        for (int s = 0; s < SOURCES; s++)
          if (next[s] < count[s] && times[s][next[s]] == cycle) begin
            post_random(s);
            next[s]++;
          end
        if (cycle == cleared) clear_now = 1;
        if (!reading && rng.chance(300_000)) pick_read();
        apply();
      end
      idle(COUNT_LATENCY);
      read_all();
    end
  endtask

  // Every counter holds at least one event and nothing is pending when the
  // clear is written. From the next cycle on, reads follow each other for 80
  // cycles, the first aimed at a different counter each round. In odd rounds
  // that counter has an event in the first cycle after the clear, and every
  // fourth round each source makes one event, four cycles apart.
  task automatic clear_reads();
    int cleared, k;
    bit first;
    phase = "reads right after a clear";
    for (int round = 0; round < COUNTERS; round++) begin
      fill();
      idle(COUNT_LATENCY + 8);
      k = (79 + 47 * round) % COUNTERS;
      do_clear();
      cleared = cycle;
      first = 1;
      while (cycle < cleared + AFTER_CLEAR) begin
        step();
        if (round % 2 == 1 && cycle == cleared + 1) post_counter(k / 8 % NUM_PORTS, k);
        if (round % 4 == 2 && (cycle - cleared) % 4 == 1 && cycle - cleared < 4 * SOURCES)
          post_random((cycle - cleared) / 4);
        if (!reading) begin
          read_now = 1;
          read_now_addr = first ? k : rng.range(0, COUNTERS - 1);
          first = 0;
        end
        apply();
      end
      idle(COUNT_LATENCY);
      read_counter(k);
    end
  endtask

  // A read of a counter with a known value, and a clear written from three
  // cycles before the read's issue to six after it. The read returns the value
  // before the clear or after it, and never anything else. In odd rounds the
  // counter has an event in the cycle after the clear.
  task automatic clear_meets_read(int rounds);
    int k, offset, issued, cleared;
    phase = "a clear meeting a read";
    for (int round = 0; round < rounds; round++) begin
      fill();
      if (round % 3 == 0) fill();
      idle(COUNT_LATENCY + 8);
      k = rng.range(0, COUNTERS - 1);
      offset = round % 10 - 3;
      issued = cycle + 5;
      cleared = issued + offset;
      while (cycle < issued || cycle < cleared + 2 || reading) begin
        step();
        if (cycle == issued) begin
          read_now = 1;
          read_now_addr = k;
        end
        if (cycle == cleared) clear_now = 1;
        if (round % 2 == 1 && cycle == cleared + 1) post_counter(k / 8 % NUM_PORTS, k);
        apply();
      end
      read_counter(k);
      idle(COUNT_LATENCY);
      read_counter(k);
    end
  endtask

  // Two to four clears one to eight cycles apart, with one event on each
  // source somewhere from 40 cycles before the first to 40 after the last,
  // and reads one after the other throughout.
  task automatic repeated_clears(int rounds);
    int at[4];
    int fire_at[SOURCES];
    int n, last;
    phase = "repeated clears";
    for (int round = 0; round < rounds; round++) begin
      fill();
      idle(rng.range(0, 60));
      n = rng.range(2, 4);
      at[0] = cycle + 50;
      for (int i = 1; i < n; i++) at[i] = at[i - 1] + rng.range(1, 8);
      last = at[n - 1];
      for (int s = 0; s < SOURCES; s++) fire_at[s] = rng.range(at[0] - COUNT_LATENCY, last + COUNT_LATENCY);

      while (cycle < last + AFTER_CLEAR) begin
        step();
        for (int i = 0; i < n; i++) if (cycle == at[i]) clear_now = 1;
        for (int s = 0; s < SOURCES; s++) if (cycle == fire_at[s]) post_random(s);
        if (!reading) pick_read();
        apply();
      end
      idle(COUNT_LATENCY);
      read_all();
    end
  endtask

  // Every source fires every 32 cycles, and clears land 3 to 6 commit times
  // apart, each at a different offset from the firing cycle. Every eighth
  // clear is followed by a second one 1 to 8 cycles later, and every
  // sixteenth moves the firing cycles by one onto the other phase of the
  // unit's count and read cycles. The overflow flag must stay low.
  task automatic clear_commits(int wanted);
    int  next_at, last_fire, next_clear, second, done, finish;
    bit  shift;
    phase = "clears during commit spacing";
    next_at = cycle + 1;
    last_fire = next_at;
    next_clear = next_at + 4 * COMMIT_CYCLES;
    second = -1;
    done = 0;
    finish = -1;
    shift = 0;

    while (finish < 0 || cycle < finish) begin
      step();
      if (cycle == next_at) begin
        for (int s = 0; s < SOURCES; s++) post_random(s);
        last_fire = cycle;
        next_at = cycle + COMMIT_CYCLES + (shift ? 1 : 0);
        shift = 0;
      end
      if (cycle == second) clear_now = 1;
      if (cycle == next_clear) begin
        clear_now = 1;
        done++;
        if (done % 8 == 0) second = cycle + rng.range(1, 8);
        if (done % 16 == 0) shift = 1;
        next_clear = last_fire + rng.range(3, 6) * COMMIT_CYCLES + done % COMMIT_CYCLES;
        if (done == wanted) begin
          next_clear = -1;
          finish = cycle + 4 * COMMIT_CYCLES;
        end
      end
      if (!reading && rng.chance(300_000)) pick_read();
      apply();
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
      if (cycle >= next_clear && (!lockstep || near_firing)) begin
        clear_now = 1;
        next_clear = cycle + rng.range(8_000, 40_000);
      end

      if (!reading && rng.chance(100_000)) pick_read();
      apply();
    end
  endtask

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

  // Counters are taken to saturate like the status counters. Four are
  // preloaded one below the top through the RAM model, because 2^32 events
  // are out of reach, and must stay at the top after two more events. Each
  // counts one event after a clear before it is preloaded, so that the unit
  // holds it in the RAM and not as cleared.
  task automatic saturation();
    int picked[4] = '{3, 17, 46, 79};
    phase = "saturation";
    do_clear();
    idle(2 * COUNT_LATENCY);
    foreach (picked[i]) begin
      step();
      post_counter(i, picked[i]);
      apply();
    end
    idle(COUNT_LATENCY);
    foreach (picked[i]) begin
      int k = picked[i];
      dut.counters.mem[k] = 32'hFFFF_FFFE;
      base[k] = 64'hFFFF_FFFE - events_between(k, clears[clears.size() - 1] + 1, cycle);
      base_epoch[k] = clears.size() - 1;
    end
    for (int round = 0; round < 2; round++) begin
      foreach (picked[i]) begin
        int k = picked[i];
        step();
        post_counter(i, k);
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
    idle(2 * COUNT_LATENCY);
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
    idle(2 * COUNT_LATENCY);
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
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    hot_reads = $test$plusargs("hot_reads");
    rng = new(64'(seed));
    running = 0;
    phase = "reset";
    for (int s = 0; s < SOURCES; s++) fire[s] = 0;
    for (int p = 0; p < NUM_PORTS; p++) fire_verdict[p] = JV_IDLE;
    foreach (event_count[k]) begin
      event_count[k] = 0;
      base[k] = 0;
      base_epoch[k] = -1;
    end
    foreach (recent_at[i]) begin
      recent_addr[i] = 0;
      recent_at[i] = -1_000_000;
    end
    recent_next = 0;
    clear_now = 0;
    read_now = 0;
    reading = 0;
    loose_reads = 0;
    loss_allowed = 0;
    overflow_seen = 0;
    events_total = 0;
    reads_done = 0;
    reads_after_clear = 0;
    reads_across_clear = 0;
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

    // The documents imply zero counts after reset without saying when. The
    // bench takes the reset as a clear and reads 100 cycles after it.
    #100;
    step();
    rst_n = 1;
    running = 1;
    clears.push_back(cycle);
    idle(100);
    phase = "after reset";
    read_all();

    directed();
    clear_fates(48);
    clear_reads();
    clear_meets_read(40);
    repeated_clears(40);
    clear_commits(64);
    phase = "after clears during commit spacing";
    idle(COUNT_LATENCY);
    read_all();
    traffic(400_000);
    phase = "after traffic";
    idle(COUNT_LATENCY);
    read_all();
    dense(20_000);
    phase = "after commit spacing";
    idle(COUNT_LATENCY);
    read_all();
    saturation();
    loss();

    $display("SUMMARY events=%0d clears=%0d reads=%0d reads_after_clear=%0d reads_across_clear=%0d worst_ack=%0d collisions=%0d",
             events_total, clears_done, reads_done, reads_after_clear, reads_across_clear, ack_worst, collisions);
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  end

endmodule
