// Unit bench: playout_store against a reference block store and ten modelled lanes
`timescale 1ns / 1ps

module tb_pstore;
  import ple_pkg::*;
  import tb_pkg::*;

  localparam int WORD_SLOTS    = 4;
  localparam int RETURN_CYCLES = 3;
  localparam int ENTRY         = BLK_BITS + 4;
  localparam int HISTORY       = 8;

  // A lane that requests at most once in 30 cycles waits at most for the nine
  // lanes below it and the return, 9 + 3 cycles after the cycle of its request.
  localparam int PACE       = 30;
  localparam int PACED_WAIT = NUM_LANES - 1 + RETURN_CYCLES;

  // The reset falls at 1 ns so that the store's asynchronous reset sees an edge.
  // verilator lint_off SYNCASYNCNET
  logic clk, rst_n;
  // verilator lint_on SYNCASYNCNET
  initial begin
    clk = 0;
    rst_n = 1;
    #1 rst_n = 0;
  end
  always #10 clk = !clk;

  // DUT
  jword_t                    wr_data;
  logic [NUM_LANES-1:0][3:0] wr_bank;
  logic [NUM_LANES-1:0][1:0] wr_slot;
  logic [NUM_LANES-1:0]      fetch_req;
  logic [NUM_LANES-1:0][3:0] fetch_addr;
  logic                      fetch_valid;
  logic [3:0]                fetch_lane;
  blk_t                      fetch_blk;

  playout_store dut (
    .clk, .rst_n, .wr_data, .wr_bank, .wr_slot,
    .fetch_req, .fetch_addr, .fetch_valid, .fetch_lane, .fetch_blk
  );

  logic       seen_valid;
  logic [3:0] seen_lane;
  blk_t       seen_blk;

  longint seed;
  prng    rng;
  int     cycle;

  // reference store, with the cycle and kind of the last write of each block
  blk_t ref_blk         [NUM_LANES][WORD_SLOTS][BLOCKS_PER_WORD];
  bit   ref_written     [NUM_LANES][WORD_SLOTS][BLOCKS_PER_WORD];
  bit   ref_wide        [NUM_LANES][WORD_SLOTS][BLOCKS_PER_WORD];
  int   ref_write_cycle [NUM_LANES][WORD_SLOTS][BLOCKS_PER_WORD];

  // returns due, by cycle
  typedef struct {
    bit   valid;
    int   cycle;
    int   lane;
    int   slot;
    int   block;
    blk_t data;
    bit   withdrawn;
    int   since;
    bit   after_write;
    bit   wide;
  } return_t;
  return_t due [HISTORY];

  // fetches in flight: last cycle in flight (the return cycle) and slot
  int flight_until [NUM_LANES];
  int flight_slot  [NUM_LANES];

  // requests, fetches in flight and grants of recent cycles
  bit [NUM_LANES-1:0] req_seen    [HISTORY];
  bit [NUM_LANES-1:0] flight_seen [HISTORY];
  int                 grant_seen  [HISTORY];

  // lanes: a request is held until its block arrives or the lane withdraws it
  bit lane_req     [NUM_LANES];
  int lane_slot    [NUM_LANES];
  int lane_block   [NUM_LANES];
  bit lane_granted [NUM_LANES];
  int lane_due     [NUM_LANES];
  int lane_since   [NUM_LANES];

  // last write of each lane
  int         last_write_cycle [NUM_LANES];
  int         last_write_slot  [NUM_LANES];
  logic [3:0] last_write_banks [NUM_LANES];

  // writes planned for the next cycle
  logic [NUM_LANES-1:0][3:0] plan_bank;
  logic [NUM_LANES-1:0][1:0] plan_slot;
  jword_t                    plan_data;

  // inputs applied in the current cycle
  bit [NUM_LANES-1:0]        cur_req;
  int                        cur_slot  [NUM_LANES];
  int                        cur_block [NUM_LANES];
  logic [NUM_LANES-1:0][3:0] cur_bank;
  logic [NUM_LANES-1:0][1:0] cur_wslot;
  jword_t                    cur_data;

  // traffic settings
  bit [NUM_LANES-1:0] start_mask;
  int p_start, p_drop, p_follow, pace;
  int pct_idle, pct_narrow, pct_wide;

  // coverage
  int returns, lane_returns [NUM_LANES], withdrawn_returns, wide_returns;
  int tight_grants, tight_wide_grants, next_cycle_regrants, held_in_flight, new_in_flight;
  int wide_cycles, all_ten_cycles, drops, max_wait, max_paced_wait;

  // a lane's write slot must not be one that it requests or has in flight
  function automatic bit slot_in_use(int lane, int slot, int at);
    return (lane_req[lane] && lane_slot[lane] == slot) ||
           (flight_until[lane] >= at && flight_slot[lane] == slot);
  endfunction

  // which rule an unexpected return breaks
  function automatic void unexpected_return(int lane);
    int h;
    if (lane >= NUM_LANES) begin
      fail($sformatf("block at cycle %0d tagged with lane %0d", cycle, lane));
      return;
    end
    if (cycle < RETURN_CYCLES) begin
      fail($sformatf("lane %0d: block at cycle %0d, before any grant", lane, cycle));
      return;
    end
    h = (cycle - RETURN_CYCLES) % HISTORY;
    if (!req_seen[h][lane])
      fail($sformatf("lane %0d: block at cycle %0d, but no request at cycle %0d", lane, cycle,
                     cycle - RETURN_CYCLES));
    else if (flight_seen[h][lane])
      fail($sformatf("lane %0d granted again at cycle %0d with its fetch in flight", lane,
                     cycle - RETURN_CYCLES));
    else
      fail($sformatf("lane %0d served for cycle %0d instead of lane %0d", lane,
                     cycle - RETURN_CYCLES, grant_seen[h]));
  endfunction

  // checks and reference model for the cycle that has just ended
  function automatic void observe();
    int      h = cycle % HISTORY;
    return_t e = due[h];
    bit      expected = e.valid && e.cycle == cycle;
    int      grant;

    // block returned in this cycle
    if (seen_valid) begin
      if (expected && int'(seen_lane) == e.lane) begin
        if (seen_blk !== e.data)
          fail($sformatf("lane %0d slot %0d block %0d at cycle %0d: fetched %h, expected %h%s",
                         e.lane, e.slot, e.block, cycle, seen_blk, e.data,
                         e.after_write ? ", written the cycle before the grant" : ""));
        returns++;
        lane_returns[e.lane]++;
        if (e.withdrawn) withdrawn_returns++;
        if (e.wide) wide_returns++;
        if (pace > 0) begin
          if (cycle - e.since > PACED_WAIT)
            fail($sformatf("lane %0d: block at cycle %0d, %0d cycles after its request, limit %0d", e.lane,
                           cycle, cycle - e.since, PACED_WAIT));
          if (cycle - e.since > max_paced_wait) max_paced_wait = cycle - e.since;
        end
      end else
        unexpected_return(int'(seen_lane));
    end
    if (expected && !(seen_valid && int'(seen_lane) == e.lane))
      fail($sformatf("lane %0d: no block at cycle %0d, three cycles after its grant", e.lane, cycle));
    due[h].valid = 0;

    // grant: lowest requesting lane without a fetch in flight
    grant = -1;
    for (int l = NUM_LANES - 1; l >= 0; l--)
      if (cur_req[l] && flight_until[l] < cycle) grant = l;
    req_seen[h] = cur_req;
    grant_seen[h] = grant;
    for (int l = 0; l < NUM_LANES; l++) begin
      flight_seen[h][l] = flight_until[l] >= cycle;
      if (cur_req[l] && flight_seen[h][l]) held_in_flight++;
      if (cur_req[l] && flight_seen[h][l] && !lane_granted[l]) new_in_flight++;
    end
    if (cur_req == '1) all_ten_cycles++;

    if (grant >= 0) begin
      int      s = cur_slot[grant];
      int      b = cur_block[grant];
      int      r = (cycle + RETURN_CYCLES) % HISTORY;
      return_t n;
      if (!ref_written[grant][s][b])
        fail($sformatf("testbench: lane %0d fetched slot %0d block %0d before writing it", grant, s, b));
      n.valid = 1;
      n.cycle = cycle + RETURN_CYCLES;
      n.lane = grant;
      n.slot = s;
      n.block = b;
      n.data = ref_blk[grant][s][b];
      n.withdrawn = 0;
      n.since = lane_since[grant];
      n.after_write = ref_write_cycle[grant][s][b] == cycle - 1;
      n.wide = ref_wide[grant][s][b];
      due[r] = n;
      if (n.after_write) tight_grants++;
      if (n.after_write && n.wide) tight_wide_grants++;
      if (flight_until[grant] == cycle - 1) next_cycle_regrants++;
      if (cycle - lane_since[grant] > max_wait) max_wait = cycle - lane_since[grant];
      flight_until[grant] = cycle + RETURN_CYCLES;
      flight_slot[grant] = s;
      lane_granted[grant] = 1;
      lane_due[grant] = cycle + RETURN_CYCLES;
    end

    // writes of this cycle
    begin
      int writers [BLOCKS_PER_WORD];
      bit wide = 1;
      for (int b = 0; b < BLOCKS_PER_WORD; b++) begin
        writers[b] = -1;
        for (int l = 0; l < NUM_LANES; l++)
          if (cur_bank[l][b]) writers[b] = l;
        if (writers[b] < 0) wide = 0;
        for (int a = 0; a < b; a++)
          if (writers[a] == writers[b]) wide = 0;
      end
      if (wide) wide_cycles++;
      for (int l = 0; l < NUM_LANES; l++)
        if (cur_bank[l] != 0) begin
          int s = int'(cur_wslot[l]);
          if (slot_in_use(l, s, cycle))
            fail($sformatf("testbench: lane %0d slot %0d written while it is fetched", l, s));
          for (int b = 0; b < BLOCKS_PER_WORD; b++)
            if (cur_bank[l][b]) begin
              ref_blk[l][s][b] = cur_data[b*ENTRY +: BLK_BITS];
              ref_written[l][s][b] = 1;
              ref_wide[l][s][b] = wide;
              ref_write_cycle[l][s][b] = cycle;
            end
          last_write_cycle[l] = cycle;
          last_write_slot[l] = s;
          last_write_banks[l] = cur_bank[l];
        end
    end

    // blocks that arrive end their requests
    for (int l = 0; l < NUM_LANES; l++)
      if (lane_req[l] && lane_granted[l] && lane_due[l] == cycle) begin
        lane_req[l] = 0;
        lane_granted[l] = 0;
      end
  endfunction

  // Outputs are read at the falling edge and inputs change 1 ns after the rising
  // edge, both clear of the store's own updates.
  task automatic tick();
    @(negedge clk);
    seen_valid = fetch_valid;
    seen_lane = fetch_lane;
    seen_blk = fetch_blk;
    @(posedge clk);
    #1;
    observe();
    cycle++;
  endtask

  // lane actions for the next cycle
  function automatic void start_fetch(int lane, int slot, int block);
    lane_req[lane] = 1;
    lane_slot[lane] = slot;
    lane_block[lane] = block;
    lane_granted[lane] = 0;
    lane_since[lane] = cycle;
  endfunction

  function automatic void withdraw(int lane);
    if (lane_granted[lane]) due[lane_due[lane] % HISTORY].withdrawn = 1;
    lane_req[lane] = 0;
    lane_granted[lane] = 0;
    drops++;
  endfunction

  function automatic void plan_lanes();
    for (int l = 0; l < NUM_LANES; l++)
      if (lane_req[l]) begin
        if (rng.chance(p_drop)) withdraw(l);
      end else if (start_mask[l] && cycle - lane_since[l] >= pace && rng.chance(p_start)) begin
        int s, b;
        if (last_write_cycle[l] == cycle - 1 && rng.chance(p_follow)) begin
          s = last_write_slot[l];
          do b = rng.range(0, BLOCKS_PER_WORD - 1); while (!last_write_banks[l][b]);
        end else begin
          s = rng.range(0, WORD_SLOTS - 1);
          b = rng.range(0, BLOCKS_PER_WORD - 1);
        end
        if (ref_written[l][s][b]) start_fetch(l, s, b);
      end
  endfunction

  // writes for the next cycle
  function automatic int free_slot(int lane);
    int first = rng.range(0, WORD_SLOTS - 1);
    for (int i = 0; i < WORD_SLOTS; i++) begin
      int s = (first + i) % WORD_SLOTS;
      if (!slot_in_use(lane, s, cycle)) return s;
    end
    return -1;
  endfunction

  function automatic void plan_write(int lane, logic [3:0] banks);
    int s = free_slot(lane);
    if (s < 0) return;
    plan_bank[lane] = banks;
    plan_slot[lane] = 2'(s);
  endfunction

  function automatic void plan_writes();
    int mode = rng.range(0, 99);
    if (mode < pct_idle) begin
    end else if (mode < pct_idle + pct_narrow) begin
      plan_write(rng.range(0, NUM_LANES - 1), 4'hF);
    end else if (mode < pct_idle + pct_narrow + pct_wide) begin
      int order [NUM_LANES];
      for (int l = 0; l < NUM_LANES; l++) order[l] = l;
      for (int l = NUM_LANES - 1; l > 0; l--) begin
        int k = rng.range(0, l);
        int t = order[l];
        order[l] = order[k];
        order[k] = t;
      end
      for (int b = 0; b < BLOCKS_PER_WORD; b++) plan_write(order[b], 4'(1 << b));
    end else begin
      logic [NUM_LANES-1:0][3:0] banks = '0;
      for (int b = 0; b < BLOCKS_PER_WORD; b++)
        if (rng.chance(700_000)) banks[rng.range(0, NUM_LANES - 1)][b] = 1'b1;
      for (int l = 0; l < NUM_LANES; l++)
        if (banks[l] != 0) plan_write(l, banks[l]);
    end
  endfunction

  task automatic apply();
    for (int w = 0; w < WORD_BITS / 32; w++) begin
      logic [63:0] r = rng.next();
      plan_data[32*w +: 32] = r[31:0];
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      logic [63:0] r = rng.next();
      cur_req[l] = lane_req[l];
      cur_slot[l] = lane_slot[l];
      cur_block[l] = lane_block[l];
      cur_bank[l] = plan_bank[l];
      cur_wslot[l] = plan_bank[l] != 0 ? plan_slot[l] : r[5:4];
      fetch_addr[l] = lane_req[l] ? {2'(lane_slot[l]), 2'(lane_block[l])} : r[3:0];
    end
    cur_data = plan_data;
    fetch_req = cur_req;
    wr_bank = cur_bank;
    wr_slot = cur_wslot;
    wr_data = cur_data;
    plan_bank = '0;
  endtask

  task automatic step();
    apply();
    tick();
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      plan_lanes();
      plan_writes();
      step();
    end
  endtask

  function automatic bit busy();
    for (int l = 0; l < NUM_LANES; l++)
      if (lane_req[l] || flight_until[l] >= cycle) return 1;
    return 0;
  endfunction

  task automatic traffic(bit [NUM_LANES-1:0] mask, int start, int drop, int idle, int narrow, int wide);
    start_mask = mask;
    p_start = start;
    p_drop = drop;
    pct_idle = idle;
    pct_narrow = narrow;
    pct_wide = wide;
  endtask

  // let every fetch return, with no new requests or writes
  task automatic drain();
    int left = 64;
    traffic('0, 0, 0, 100, 0, 0);
    while (busy() && left > 0) begin
      run(1);
      left--;
    end
    if (busy()) fail($sformatf("fetches still open at cycle %0d", cycle));
    run(1);
  endtask

  // lanes and slots of a wide word
  int lanes [BLOCKS_PER_WORD];
  int slots [BLOCKS_PER_WORD];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 11;
    rng = new(seed);

    // reset state
    fetch_req = '0;
    fetch_addr = '0;
    wr_bank = '0;
    wr_slot = '0;
    wr_data = '0;
    plan_bank = '0;
    plan_slot = '0;
    plan_data = '0;
    for (int h = 0; h < HISTORY; h++) begin
      due[h].valid = 0;
      req_seen[h] = '0;
      flight_seen[h] = '0;
      grant_seen[h] = -1;
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_req[l] = 0;
      lane_granted[l] = 0;
      flight_until[l] = -100;
      last_write_cycle[l] = -100;
      lane_returns[l] = 0;
      lane_since[l] = -100;
      for (int s = 0; s < WORD_SLOTS; s++)
        for (int b = 0; b < BLOCKS_PER_WORD; b++) begin
          ref_written[l][s][b] = 0;
          ref_write_cycle[l][s][b] = -100;
        end
    end
    returns = 0;
    withdrawn_returns = 0;
    wide_returns = 0;
    tight_grants = 0;
    tight_wide_grants = 0;
    next_cycle_regrants = 0;
    held_in_flight = 0;
    new_in_flight = 0;
    wide_cycles = 0;
    all_ten_cycles = 0;
    drops = 0;
    max_wait = 0;
    max_paced_wait = 0;
    p_follow = 500_000;
    pace = 0;
    cycle = 0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1;

    // quiet after reset
    traffic('0, 0, 0, 100, 0, 0);
    run(8);

    // fill every slot, whole words and then one block per lane
    for (int s = 0; s < WORD_SLOTS; s++)
      for (int l = 0; l < NUM_LANES; l++) begin
        plan_write(l, 4'hF);
        step();
      end
    for (int s = 0; s < WORD_SLOTS; s++)
      for (int r = 0; r < NUM_LANES; r++) begin
        for (int b = 0; b < BLOCKS_PER_WORD; b++) begin
          plan_bank[(r + b) % NUM_LANES] = 4'(1 << b);
          plan_slot[(r + b) % NUM_LANES] = 2'(s);
        end
        step();
      end

    // one lane at a time, each fetch requested as soon as the last arrives
    for (int l = NUM_LANES - 1; l >= 0; l--) begin
      traffic(NUM_LANES'(1) << l, 1_000_000, 0, 100, 0, 0);
      run(25);
      drain();
    end

    // fetch in the cycle after the write: a whole word, then four lanes of one word
    for (int n = 0; n < 40; n++) begin
      automatic int l = n % NUM_LANES;
      automatic int s = rng.range(0, WORD_SLOTS - 1);
      plan_bank[l] = 4'hF;
      plan_slot[l] = 2'(s);
      step();
      start_fetch(l, s, n / NUM_LANES);
      step();
      drain();
    end
    for (int n = 0; n < 40; n++) begin
      for (int b = 0; b < BLOCKS_PER_WORD; b++) begin
        automatic bit again;
        do begin
          lanes[b] = rng.range(0, NUM_LANES - 1);
          again = 0;
          for (int a = 0; a < b; a++) if (lanes[a] == lanes[b]) again = 1;
        end while (again);
        slots[b] = rng.range(0, WORD_SLOTS - 1);
        plan_bank[lanes[b]] = 4'(1 << b);
        plan_slot[lanes[b]] = 2'(slots[b]);
      end
      step();
      for (int b = 0; b < BLOCKS_PER_WORD; b++) start_fetch(lanes[b], slots[b], b);
      step();
      drain();
    end

    // random traffic: all lanes back to back, then lighter with more withdrawals
    traffic('1, 1_000_000, 20_000, 0, 35, 45);
    run(60_000);
    traffic('1, 300_000, 50_000, 10, 35, 35);
    run(40_000);
    traffic('1, 500_000, 200_000, 5, 30, 45);
    run(20_000);
    drain();

    // paced lanes as in playout, at random and then all ten in step
    pace = PACE;
    traffic('1, 200_000, 0, 0, 35, 45);
    run(20_000);
    drain();
    run(PACE);
    traffic('1, 1_000_000, 0, 0, 35, 45);
    run(3_000);
    drain();
    pace = 0;

    $display("SUMMARY pstore seed %0d: %0d blocks, %0d granted the cycle after their write (%0d wide), %0d wide words",
             seed, returns, tight_grants, tight_wide_grants, wide_cycles);
    $display("SUMMARY pstore: %0d withdrawals, %0d of them in flight, %0d requests while in flight (%0d new)",
             drops, withdrawn_returns, held_in_flight, new_in_flight);
    $display("SUMMARY pstore: %0d grants the cycle after a return, %0d cycles with all ten requesting, longest wait %0d (paced %0d)",
             next_cycle_regrants, all_ten_cycles, max_wait, max_paced_wait);

    // coverage of the checks
    for (int l = 0; l < NUM_LANES; l++)
      if (lane_returns[l] < 100) fail($sformatf("lane %0d fetched only %0d blocks", l, lane_returns[l]));
    if (tight_grants < 100 || tight_wide_grants < 40)
      fail($sformatf("only %0d fetches granted the cycle after their write, %0d of them wide", tight_grants,
                     tight_wide_grants));
    if (wide_returns < 1000) fail($sformatf("only %0d blocks fetched from wide writes", wide_returns));
    if (withdrawn_returns < 100) fail($sformatf("only %0d returns of withdrawn fetches", withdrawn_returns));
    if (held_in_flight < 1000 || new_in_flight < 100 || next_cycle_regrants < 100)
      fail($sformatf("only %0d requests in flight (%0d new) and %0d grants the cycle after a return", held_in_flight,
                     new_in_flight, next_cycle_regrants));
    if (max_paced_wait != PACED_WAIT)
      fail($sformatf("paced lanes waited at most %0d cycles, never the worst case of %0d", max_paced_wait,
                     PACED_WAIT));
    if (all_ten_cycles < 1000) fail($sformatf("all ten lanes requested in only %0d cycles", all_ten_cycles));

    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  end

endmodule
