  // DELAY written in the start-up hold and while the clients play (+delay_write)

  localparam int DELAY_CLIENTS  = 8;
  localparam int DELAY_SETTLED  = 5;
  localparam int SETTLE_RECORDS = 1600;
  localparam int HOLD_LEAD[DELAY_CLIENTS]   = '{1900, 1200, 800, 500, 350, 260, 220, 190};
  localparam int HOLD_CHANGE[DELAY_CLIENTS] = '{-40, 300, 40, -300, 40, 40, 40, 40};
  localparam int PLAY_CHANGE[DELAY_CLIENTS] = '{300, -40, -300, 40, 120, -120, 60, -60};

  bit     delay_run;
  int     first_setting[NUM_CLIENTS];
  int     prior_setting[NUM_CLIENTS];
  longint settled_from[NUM_CLIENTS];
  int     settled_blocks[NUM_CLIENTS];
  int     settled_worst[NUM_CLIENTS];
  int     moving_blocks[NUM_CLIENTS];
  int     hold_writes, play_writes;

  // units in their start-up hold (ST_HOLD)
  logic [NUM_CLIENTS-1:0] unit_holding;

  for (genvar u = 0; u < NUM_CLIENTS; u++) begin : g_hold_probe
    assign unit_holding[u] = 2'(dut.gen_unit[u].unit.state) == 2'd2;
  end

  function automatic int magnitude(int x);
    return x < 0 ? -x : x;
  endfunction

  // DELAY is written on a falling edge, as MODE is in the mode-change run
  task automatic write_delay(int c, int value);
    longint records;
    @(negedge clk);
    prior_setting[c] = setting[c];
    setting[c] = value;
    cfg.delay[c] = DELAY_BITS'(value);
    records = longint'(magnitude(value - prior_setting[c])) + longint'(SETTLE_RECORDS);
    settled_from[c] = tb_int_now() + records * longint'(REC_PERIOD_NOM);
  endtask

  // one write in the hold, aimed at a lead before block 0's due time
  task automatic hold_write(int c);
    longint due_tb;
    due_tb = block_start(c, 0) + longint'(setting[c]);
    while (tb_int_now() < due_tb - 64'(HOLD_LEAD[c])) @(negedge clk);
    if (!unit_holding[c]) begin
      fail($sformatf("client %0d: not in its start-up hold %0d lane clocks before block 0 is due", c,
                     HOLD_LEAD[c]));
      return;
    end
    write_delay(c, setting[c] + HOLD_CHANGE[c]);
    hold_writes++;
  endtask

  task automatic delay_writes();
    realtime released;
    #1;
    @(posedge rst_n);
    released = $realtime;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      first_setting[c] = setting[c];
      prior_setting[c] = setting[c];
      settled_from[c] = 0;
    end
    for (int c = 0; c < DELAY_CLIENTS; c++)
      fork
        automatic int client = c;
        hold_write(client);
      join_none
    wait fork;

    // writes while playing, a few microseconds apart
    #1_000_000;
    for (int c = 0; c < DELAY_CLIENTS; c++) begin
      write_delay(c, setting[c] + PLAY_CHANGE[c]);
      play_writes++;
      #(3_000 + 700 * c);
    end

    // every client judged for a while after settling
    #(released + real'(run_us) * 1000.0 - 20_000.0 - $realtime);
    if (hold_writes != DELAY_CLIENTS || play_writes != DELAY_CLIENTS)
      fail($sformatf("DELAY written %0d times in a hold and %0d times while playing, expected %0d each",
                     hold_writes, play_writes, DELAY_CLIENTS));
    for (int c = 0; c < DELAY_CLIENTS; c++)
      if (settled_blocks[c] < 32 * 20)
        fail($sformatf("client %0d: %0d data blocks after its delay settled", c, settled_blocks[c]));
    $display("SUMMARY playout DELAY writes %0d in a hold, %0d while playing, worst settled error%s", hold_writes,
             play_writes, settled_summary());
  endtask

  function automatic string settled_summary();
    string text;
    text = "";
    for (int c = 0; c < DELAY_CLIENTS; c++)
      text = {text, $sformatf(" c%0d:%0d/%0d/%0d", c, settled_worst[c], moving_blocks[c], settled_blocks[c])};
    return {text, " (lane clocks, blocks moving, blocks settled)"};
  endfunction

  // the delay check of egress_record for this run
  function automatic void delay_block(int c, longint m, longint start_tb);
    int delay_lc, low, high;
    delay_lc = int'(start_tb - block_start(c, m));
    data_blocks[c]++;

    if (m == 0 && magnitude(delay_lc - first_setting[c]) > 1)
      fail($sformatf("client %0d: first data block %0d lane clocks from its due time at setting %0d, DELAY now %0d",
                     c, delay_lc - first_setting[c], first_setting[c], setting[c]));

    if (start_tb >= settled_from[c]) begin
      settled_blocks[c]++;
      if (magnitude(delay_lc - setting[c]) > settled_worst[c]) settled_worst[c] = magnitude(delay_lc - setting[c]);
      worst_error[c] = settled_worst[c];
      if (magnitude(delay_lc - setting[c]) > DELAY_SETTLED)
        fail($sformatf("client %0d: block %0d of packet %0d has a delay of %0d lane clocks, setting %0d (settled)",
                       c, m % 32, m / 32, delay_lc, setting[c]));
      return;
    end

    moving_blocks[c]++;
    low = (setting[c] < prior_setting[c] ? setting[c] : prior_setting[c]) - REC_PERIOD_NOM;
    high = (setting[c] > prior_setting[c] ? setting[c] : prior_setting[c]) + REC_PERIOD_NOM;
    if (delay_lc < low || delay_lc > high)
      fail($sformatf("client %0d: block %0d of packet %0d has a delay of %0d lane clocks, setting %0d moving from %0d",
                     c, m % 32, m / 32, delay_lc, setting[c], prior_setting[c]));
  endfunction

  initial begin
    delay_run = $test$plusargs("delay_write");
    if (delay_run) delay_writes();
  end
