  // Settings that a run takes at its start: +case=inject_length and +case=trace_settings

  localparam logic [15:0] A_TRACE_POST = 16'h2008;
  localparam logic [15:0] A_TRACE_TPTR = 16'h2014;

  int length_written_after[2];
  int stop_groups[$];

  // poll a register until the masked bits read as expected, or give up
  task automatic poll_until(logic [15:0] addr, logic [31:0] mask, logic [31:0] expected, real timeout_ns,
                            output logic [31:0] value);
    realtime give_up;
    give_up = $realtime + timeout_ns;
    reg_read(addr, value);
    while ((value & mask) != expected && $realtime < give_up) begin
      #500;
      reg_read(addr, value);
    end
  endtask

  task automatic check_length(logic [15:0] base, string name, int expected);
    logic [31:0] value;
    reg_read(base + 16'h04, value);
    if (value != 32'(expected)) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // INJ_*_LENGTH written during a run: the run keeps its length and the next
  // control write takes the new one
  task automatic inject_length_case();
    blk_t entries[$];
    logic [31:0] value;
    realtime give_up;
    int mark;

    reg_write(A_SELECT, SELECT);

    // ingress once over 8 entries, LENGTH 3 written after 5 blocks
    inj_in_repeat = 0;
    inj_in_length = 8;
    entries.delete();
    for (int i = 0; i < inj_in_length; i++) begin
      inj_in[i] = random_block(rng, 0, 0);
      entries.push_back(inj_in[i]);
    end
    load_injection(A_INJ_IN, entries);
    inj_in_armed = 1;
    reg_write(A_INJ_IN, 32'h1);
    give_up = $realtime + 20_000.0;
    while (inj_in_seen < 5 && $realtime < give_up) @(posedge clk);
    reg_write(A_INJ_IN + 16'h04, 32'd3);
    length_written_after[0] = inj_in_seen;
    if (inj_in_seen < 5 || inj_in_seen >= 8)
      fail($sformatf("INJ_IN_LENGTH written after %0d injected blocks, expected 5 to 7", inj_in_seen));
    check_length(A_INJ_IN, "INJ_IN_LENGTH during the run", 3);

    // Wait long enough for the 9-bit count to wrap, which would end a run that
    // took the new length at 515 blocks.
    #180_000;
    if (inj_in_seen != 8)
      fail($sformatf("once run of 8 with INJ_IN_LENGTH written to 3 after %0d blocks played %0d blocks",
                     length_written_after[0], inj_in_seen));
    reg_read(A_INJ_IN, value);
    if (value[7]) fail($sformatf("INJ_IN_CTRL reads %h after the once run, still injecting", value));

    inj_in_length = 3;
    reg_write(A_INJ_IN, 32'h1);
    #30_000;
    if (inj_in_seen != 3) fail($sformatf("once run after INJ_IN_LENGTH 3 played %0d blocks", inj_in_seen));
    inj_in_armed = 0;

    // egress repeat over 7 entries, LENGTH 4 written in the second lap
    inj_eg_length = 7;
    entries.delete();
    for (int i = 0; i < inj_eg_length; i++) begin
      inj_eg[i] = random_block(rng, 0, 0);
      entries.push_back(inj_eg[i]);
    end
    load_injection(A_INJ_EG, entries);
    inj_eg_armed = 1;
    reg_write(A_INJ_EG, 32'h2);
    give_up = $realtime + 20_000.0;
    while (inj_eg_seen < 10 && $realtime < give_up) @(posedge clk);
    reg_write(A_INJ_EG + 16'h04, 32'd4);
    length_written_after[1] = inj_eg_seen;
    check_length(A_INJ_EG, "INJ_EG_LENGTH during the run", 4);
    mark = inj_eg_seen;
    #30_000;
    if (inj_eg_seen < mark + 3 * 7)
      fail($sformatf("repeat run of 7: %0d blocks injected in 30 us after INJ_EG_LENGTH was written",
                     inj_eg_seen - mark));

    // The bench's expected length changes only while the injector is off.
    reg_write(A_INJ_EG, 32'h0);
    #2_000;
    inj_eg_length = 4;
    reg_write(A_INJ_EG, 32'h2);
    #30_000;
    if (inj_eg_seen < 3 * 4) fail($sformatf("repeat run of 4: %0d blocks injected in 30 us", inj_eg_seen));
    reg_write(A_INJ_EG, 32'h0);
    #1_000;
    inj_eg_armed = 0;

    // reads back the length taken
    reg_write(A_INJ_IN + 16'h04, 32'd0);
    check_length(A_INJ_IN, "INJ_IN_LENGTH after a write of 0", 1);
    reg_write(A_INJ_IN + 16'h04, 32'd300);
    check_length(A_INJ_IN, "INJ_IN_LENGTH after a write of 300", 256);
    reg_write(A_INJ_EG + 16'h04, 32'd256);
    check_length(A_INJ_EG, "INJ_EG_LENGTH after a write of 256", 256);

    $display("SUMMARY inject length: LENGTH written after %0d ingress and %0d egress blocks", length_written_after[0],
             length_written_after[1]);
  endtask

  // one ingress injection of 8 entries, which fires trigger 3
  task automatic inject_once();
    blk_t entries[$];
    inj_in_repeat = 0;
    inj_in_length = 8;
    entries.delete();
    for (int i = 0; i < inj_in_length; i++) begin
      inj_in[i] = random_block(rng, 0, 0);
      entries.push_back(inj_in[i]);
    end
    load_injection(A_INJ_IN, entries);
    inj_in_armed = 1;
    reg_write(A_INJ_IN, 32'h1);
  endtask

  // the bench judges injected blocks until the once run is over
  task automatic disarm_after_once();
    realtime give_up;
    give_up = $realtime + 20_000.0;
    while (inj_in_seen < inj_in_length && $realtime < give_up) @(posedge clk);
    #2_000;
    inj_in_armed = 0;
  endtask

  // A recording stopped by TRACE_POST. The stop comes as the last counted group
  // leaves staging, which then still holds up to two groups of each direction,
  // so the write pointer ends 0 to 4 groups beyond the count.
  task automatic check_post_stop(string name, int post);
    logic [31:0] value, write_pointer, trigger_pointer;
    poll_until(A_STATUS, 32'h201, 32'h200, 250_000.0, value);
    if (value[0] || !value[9]) begin
      reg_read(A_WPTR, write_pointer);
      fail($sformatf("%s: status %h, still recording at group %0d, TRACE_POST %0d", name, value, write_pointer, post));
      return;
    end
    poll_until(A_STATUS, 32'h8, 32'h8, 20_000.0, value);
    if (!value[3]) fail($sformatf("%s: status %h 20 us after the stop, not flushed", name, value));
    reg_read(A_WPTR, write_pointer);
    reg_read(A_TRACE_TPTR, trigger_pointer);
    stop_groups.push_back(int'(write_pointer - trigger_pointer));
    if (write_pointer < trigger_pointer + 32'(post) || write_pointer > trigger_pointer + 32'(post + 4))
      fail($sformatf("%s: stopped at group %0d with the trigger at %0d, expected %0d to %0d groups after it", name,
                     write_pointer, trigger_pointer, post, post + 4));
    reg_write(A_STATUS, 32'h200);
  endtask

  // TRACE_CTRL trigger and TRACE_POST written during a recording apply to the
  // next one
  task automatic trace_settings_case();
    logic [31:0] value, write_pointer;
    realtime give_up;
    string summary;

    reg_write(A_SELECT, SELECT);

    // trigger 3 at the start, 0 written during the recording
    reg_write(A_TRACE_POST, 32'd2);
    reg_write(A_CTRL, 32'h31);
    poll_until(A_STATUS, 32'h1, 32'h1, 20_000.0, value);
    if (!value[0]) fail("trigger 3: recording not started after 20 us");
    #20_000;
    reg_write(A_CTRL, 32'h00);
    reg_read(A_CTRL, value);
    if (value[5:4] != 2'd0) fail($sformatf("TRACE_CTRL reads %h after a write of trigger 0", value));
    #20_000;
    reg_read(A_STATUS, value);
    if (value[1] || !value[0])
      fail($sformatf("trigger 3 at the start and 0 written during the recording: status %h with no injection, expected recording and not triggered",
                     value));
    inject_once();
    poll_until(A_STATUS, 32'h2, 32'h2, 20_000.0, value);
    if (!value[1]) fail($sformatf("trigger 3: status %h 20 us after the injection started, not triggered", value));
    check_post_stop("trigger 3, TRACE_POST 2", 2);
    disarm_after_once();

    // TRACE_POST 10 at the start, 3 written after group 5
    reg_write(A_TRACE_POST, 32'd10);
    reg_write(A_CTRL, 32'h01);
    poll_until(A_STATUS, 32'h1, 32'h1, 20_000.0, value);
    give_up = $realtime + 60_000.0;
    write_pointer = 0;
    while (write_pointer < 5 && $realtime < give_up) reg_read(A_WPTR, write_pointer);
    if (write_pointer < 5 || write_pointer > 7)
      fail($sformatf("TRACE_POST written at group %0d, expected 5 to 7", write_pointer));
    reg_write(A_TRACE_POST, 32'd3);
    reg_read(A_TRACE_POST, value);
    if (value != 3) fail($sformatf("TRACE_POST reads %0d after a write of 3", value));
    check_post_stop($sformatf("TRACE_POST 10 at the start, 3 written at group %0d", write_pointer), 10);

    // the next recording takes 3, and a start during it waits with trigger 3
    reg_write(A_CTRL, 32'h01);
    poll_until(A_STATUS, 32'h1, 32'h1, 20_000.0, value);
    reg_write(A_CTRL, 32'h31);
    poll_until(A_STATUS, 32'h200, 32'h200, 30_000.0, value);
    if (!value[9]) fail($sformatf("TRACE_POST 3: status %h 30 us after the start, not stopped", value));
    reg_write(A_STATUS, 32'h200);
    #20_000;
    reg_read(A_STATUS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("start with trigger 3 written during a recording: status %h, expected recording and not triggered",
                     value));
    inject_once();
    poll_until(A_STATUS, 32'h2, 32'h2, 20_000.0, value);
    if (!value[1]) fail($sformatf("trigger 3 after a pending start: status %h, not triggered", value));
    check_post_stop("trigger 3 after a pending start, TRACE_POST 3", 3);
    disarm_after_once();

    reg_read(A_CTRL, value);
    if (value[5:4] != 2'd3) fail($sformatf("TRACE_CTRL reads %h, expected trigger 3", value));
    reg_read(A_TRACE_POST, value);
    if (value != 3) fail($sformatf("TRACE_POST reads %0d, expected 3", value));
    summary = "";
    foreach (stop_groups[i]) summary = {summary, $sformatf(" %0d", stop_groups[i])};
    $display("SUMMARY trace settings: TRACE_POST written at group %0d, groups from the trigger to each stop%s",
             write_pointer, summary);
  endtask

  task automatic settings_case(string name);
    if (name == "inject_length") inject_length_case();
    else if (name == "trace_settings") trace_settings_case();
    else return;
    finish_case();
  endtask
