  // Host reads in an engine reset and an MDIO write while busy, included into tb_top

  event access_meet_start;
  bit   access_meet_done;

  localparam int  MEET_CLIENT = 4;
  localparam int  PLAYOUT_DATA = 0;
  localparam real MEET_QUIET_NS = 2_000.0;

  function automatic void setup_access_meet();
    if (scenario == "meet_counter_reset") run_ns = 800_000;
    if (scenario == "meet_mdio_busy") traffic_off = 1;
  endfunction

  // raw host commands
  task automatic meet_send(const ref byte unsigned bytes[$]);
    u_host.from_engine.delete();
    foreach (bytes[i]) u_host.send_raw(bytes[i]);
  endtask

  // Reply bytes follow one another within a few hundred ns, so the reply is
  // taken as complete once the port has been quiet for MEET_QUIET_NS.
  task automatic meet_reply(output byte unsigned reply[$]);
    bit ok;
    int seen;
    reply.delete();
    u_host.wait_bytes(1, ok);
    if (!ok) return;
    do begin
      seen = u_host.from_engine.size();
      #(MEET_QUIET_NS);
    end while (u_host.from_engine.size() != seen);
    reply = u_host.from_engine;
    u_host.from_engine.delete();
  endtask

  function automatic string reply_text(const ref byte unsigned reply[$]);
    string text;
    if (reply.size() == 0) return "nothing";
    foreach (reply[i]) text = i == 0 ? $sformatf("%h", reply[i]) : $sformatf("%s %h", text, reply[i]);
    return text;
  endfunction

  function automatic bit read_acked(const ref byte unsigned reply[$], output logic [31:0] data);
    data = 'x;
    if (reply.size() != 5 || reply[0] != 8'h06) return 0;
    data = {reply[1], reply[2], reply[3], reply[4]};
    return 1;
  endfunction

  task automatic meet_read(logic [15:0] addr, output byte unsigned reply[$]);
    byte unsigned bytes[$];
    bytes.push_back(8'h52);
    bytes.push_back(addr[15:8]);
    bytes.push_back(addr[7:0]);
    meet_send(bytes);
    meet_reply(reply);
  endtask

  task automatic meet_write(logic [15:0] addr, logic [31:0] data, output byte unsigned reply[$]);
    byte unsigned bytes[$];
    bytes.push_back(8'h57);
    bytes.push_back(addr[15:8]);
    bytes.push_back(addr[7:0]);
    for (int i = 3; i >= 0; i--) bytes.push_back(data[8*i +: 8]);
    meet_send(bytes);
    meet_reply(reply);
  endtask

`ifndef TB_NETLIST

  // ------------------------------------------------------------------
  // host reads in an engine reset
  // ------------------------------------------------------------------

  // An engine reset from RST_REQ lasts 17 to 22 engine cycles, and the bridge
  // takes about 40 cycles from a write's access to the next command's access.
  // So the bench puts the RST_REQ write on the register bus itself, while the
  // bridge reads the first address byte of the host's read and ignores the bus.
  // The bridge shifts the whole address in after the force is released.
  localparam logic [2:0] BRIDGE_COMMAND   = 3'd0;
  localparam logic [2:0] BRIDGE_ARGUMENTS = 3'd1;
  localparam logic [2:0] BRIDGE_READ_LOW  = 3'd1;

  bit          access_meet_armed;
  bit          meet_watch;
  logic [15:0] meet_addr;
  longint      meet_request;
  longint      meet_asserted;
  longint      meet_released;
  longint      meet_access;
  int          meet_counter_acks;

  // The planted fault writes RST_REQ as soon as the read is queued, which
  // puts the read's access after the release.
  bit meet_early;

  always @(posedge dut.clk_engine)
    if (access_meet_armed && (meet_early ? dut.core.host_port.cmd_state == BRIDGE_COMMAND
                                  : dut.core.host_port.cmd_state == BRIDGE_ARGUMENTS
                                    && dut.core.host_port.args_taken == 3'd0
                                    && dut.core.host_port.pin_state == BRIDGE_READ_LOW
                                    && dut.core.host_port.timer == 4'd1)) begin
      access_meet_armed = 0;
      #1;
      force dut.core.rb_addr = R_RST_REQ;
      force dut.core.rb_wdata = 32'(1) << RST_ENGINE;
      force dut.core.rb_wr = 1'b1;
      @(posedge dut.clk_engine);
      meet_request = first_engine_cycle;
      #1;
      release dut.core.rb_addr;
      release dut.core.rb_wdata;
      force dut.core.rb_wr = 1'b0;
      @(posedge dut.clk_engine);
      #1;
      release dut.core.rb_wr;
    end

  always @(negedge dut.rst_engine_n) if (meet_watch) meet_asserted = first_engine_cycle;

  always @(posedge dut.rst_engine_n) if (meet_watch) meet_released = first_engine_cycle;

  always @(posedge dut.clk_engine) begin
    if (meet_watch && meet_access < 0 && dut.core.rb_rd && dut.core.rb_addr == meet_addr)
      meet_access = first_engine_cycle;
    if (meet_watch && dut.core.stats_ack) meet_counter_acks++;
  end

  // The read's access must reach the bus while the engine is in reset, and a
  // status word is loaded one cycle after its access, so the release must
  // come at least two cycles after it.
  task automatic meet_read_in_reset(logic [15:0] addr, string what, output byte unsigned reply[$], output bit placed);
    realtime t0 = $realtime;
    foreach (check[c]) if (check[c] != null) check[c].disturb(t0 - 12_000.0, t0 + 20_000.0);
    meet_addr = addr;
    meet_request = -1;
    meet_asserted = -1;
    meet_released = -1;
    meet_access = -1;
    meet_counter_acks = 0;
    meet_watch = 1;
    access_meet_armed = 1;
    meet_read(addr, reply);
    meet_watch = 0;
    placed = 0;
    if (access_meet_armed) begin
      access_meet_armed = 0;
      fail($sformatf("%s: the bridge never took the read's arguments, no RST_REQ write placed", what));
    end else if (meet_asserted < 0 || meet_released < 0) begin
      fail($sformatf("%s: RST_REQ bit 0 written in engine cycle %0d, engine reset asserted in %0d and released in %0d",
                     what, meet_request, meet_asserted, meet_released));
    end else if (meet_access < 0) begin
      fail($sformatf("%s: the read never reached the register bus", what));
    end else if (meet_access <= meet_asserted || meet_released < meet_access + 2) begin
      fail($sformatf("%s: read on the register bus in engine cycle %0d, outside the engine reset from %0d to %0d",
                     what, meet_access, meet_asserted, meet_released));
    end else begin
      placed = 1;
    end
    note($sformatf("%s: RST_REQ in engine cycle %0d, reset from %0d to %0d, read on the bus in %0d, reply %s",
                   what, meet_request, meet_asserted, meet_released, meet_access, reply_text(reply)));
  endtask

  task automatic meet_counter_reset();
    byte unsigned reply[$];
    logic [31:0]  sent_before, played_before, value;
    logic [15:0]  counter = counter_addr(MEET_CLIENT, CNT_SENT);
    logic [15:0]  played = playout_addr(MEET_CLIENT, PLAYOUT_DATA);
    string        counter_name = $sformatf("client %0d sent counter", MEET_CLIENT);
    string        played_name = $sformatf("client %0d PLAYOUT +0", MEET_CLIENT);
    int           resumed_before;
    realtime      deadline;
    longint       since;
    bit           placed;
    bit           ack_expected = plant_name == "counter_ack";

    meet_early = plant_name == "early";

    // both words hold a count that the reset must clear
    #250_000;
    host_read(counter, sent_before);
    host_read(played, played_before);
    note($sformatf("before the resets: %s %0d, %s %0d", counter_name, sent_before, played_name, played_before));
    if (sent_before == 0 || played_before == 0) begin
      fail($sformatf("%s reads %0d and %s %0d before the reset, nothing for it to clear", counter_name, sent_before,
                     played_name, played_before));
      return;
    end

    // status word in the first reset
    resumed_before = resumed;
    meet_read_in_reset(played, $sformatf("%s read in an engine reset", played_name), reply, placed);
    if (!placed) return;
    if (!read_acked(reply, value))
      fail($sformatf("%s read in the engine reset answered %s, expected 06 and four data bytes", played_name,
                     reply_text(reply)));
    else if (value != 0)
      fail($sformatf("%s reads %0d in the engine reset, expected its reset value 0", played_name, value));

    // the second reset waits until every client has sent again
    deadline = engine_release + 200_000.0;
    while (resumed == resumed_before && $realtime < deadline) #1000;
    if (resumed == resumed_before) begin
      fail("clients not judged as resumed within 200 us of the first reset's release");
      return;
    end
    #150_000;

    // client counter in the second reset
    meet_read_in_reset(counter, $sformatf("%s read in an engine reset", counter_name), reply, placed);
    if (!placed) return;
    if (ack_expected ? reply.size() == 0 || reply[0] != 8'h06 : reply.size() != 1 || reply[0] != 8'h15)
      fail($sformatf("client counter read in the engine reset answered %s, expected %s", reply_text(reply),
                     ack_expected ? "06 and the count" : "15 alone"));
    if (!ack_expected && meet_counter_acks != 0)
      fail($sformatf("client counter read in the engine reset acknowledged %0d times by the counters", meet_counter_acks));

    // the same counter after the release, inside the hold-off
    meet_read(counter, reply);
    if ($realtime >= holdoff_end) begin
      fail($sformatf("%s read after the release answered at %0t, after the hold-off's end at %0t, so no count is known",
                     counter_name, $realtime, holdoff_end));
      return;
    end
    if (!read_acked(reply, value))
      fail($sformatf("%s read after the engine reset answered %s, expected 06 and four data bytes", counter_name,
                     reply_text(reply)));
    else if (value != 0)
      fail($sformatf("%s reads %0d after the engine reset and before any packet, expected 0", counter_name, value));
    else
      note($sformatf("%s reads 0 after the release, %0.1f us before the hold-off's end", counter_name,
                     (holdoff_end - $realtime) / 1000.0));

    // counting again from zero
    wait_until(traffic_start + run_ns);
    expect_release(engine_resets, 3, "engine");
    since = check[MEET_CLIENT].packets_tx - sent_at_release[MEET_CLIENT];
    host_read(counter, value);
    if (longint'(value) < since || longint'(value) > since + 3)
      fail($sformatf("%s reads %0d at the end, %0d packets left the pins since the release", counter_name, value, since));
    else
      note($sformatf("%s reads %0d at the end, %0d packets left the pins since the release", counter_name, value, since));
  endtask

`else

  task automatic meet_counter_reset();
    fail("the reads in an engine reset are placed by probing the host port, which a netlist build does not have");
  endtask

`endif

  // ------------------------------------------------------------------
  // MDIO write while busy
  // ------------------------------------------------------------------

  // 32 preamble and 32 frame bits of 24 engine cycles each
  localparam real MDIO_FRAME_NS = 64 * 24 * 20.0;

  function automatic logic [31:0] mdio_write_frame(logic [4:0] phy, logic [4:0] register, logic [15:0] data);
    return {2'b01, 2'b01, phy, register, 2'b10, data};
  endfunction

  task automatic meet_mdio_busy();
    byte unsigned reply[$];
    logic [31:0]  word;
    logic [15:0]  value;
    logic [15:0]  first_data = 16'h1A2B;
    logic [15:0]  second_data = 16'h3C4D;
    logic [15:0]  third_data = 16'h5E6F;
    logic [15:0]  second_before = u_mdio.regs[2][10];
    bit           taken_expected = plant_name == "taken";
    realtime      first_answered, idle_seen;

    // the first write starts a frame
    host_write(R_MDIO, mdio_write_frame(1, 9, first_data));
    first_answered = $realtime;
    host_read(status_addr(ST_MDIO), word);
    if (!word[MDIO_BUSY_BIT]) begin
      fail($sformatf("MDIO reads %h right after a write, expected busy", word));
      return;
    end

    // a second write to another PHY and register while it shifts
    meet_write(R_MDIO, mdio_write_frame(2, 10, second_data), reply);
    host_read(status_addr(ST_MDIO), word);
    note($sformatf("MDIO write while busy answered %s %0.2f us after the first write, MDIO then reads %h",
                   reply_text(reply), ($realtime - first_answered) / 1000.0, word));
    if (!word[MDIO_BUSY_BIT] || $realtime - first_answered > MDIO_FRAME_NS - 5_000.0) begin
      fail($sformatf("the second MDIO write ended %0.2f us after the first, MDIO reads %h, so it did not meet a busy interface",
                     ($realtime - first_answered) / 1000.0, word));
      return;
    end
    if (reply.size() != 1 || reply[0] != 8'h06)
      fail($sformatf("MDIO write while busy answered %s, expected 06 alone", reply_text(reply)));

    // Busy must fall at the end of the first frame. A frame taken after it
    // would keep it up, and would have its own time to shift.
    wait_status(status_addr(ST_MDIO), MDIO_BUSY_BIT, 0, 2 * MDIO_FRAME_NS, "MDIO after a write while busy");
    idle_seen = $realtime;
    note($sformatf("MDIO idle %0.2f us after the first write", (idle_seen - first_answered) / 1000.0));
    if (idle_seen - first_answered > MDIO_FRAME_NS + 5_000.0)
      fail($sformatf("MDIO busy for %0.2f us after the first write, one frame takes %0.2f us",
                     (idle_seen - first_answered) / 1000.0, MDIO_FRAME_NS / 1000.0));
    #(MDIO_FRAME_NS);
    host_read(status_addr(ST_MDIO), word);
    if (word[MDIO_BUSY_BIT]) fail($sformatf("MDIO busy again (%h) after the first frame, with no write since", word));
    if (u_mdio.writes != (taken_expected ? 2 : 1))
      fail($sformatf("PHY model saw %0d MDIO write frames after a write while busy, expected %0d",
                     u_mdio.writes, taken_expected ? 2 : 1));
    if (u_mdio.regs[1][9] != first_data)
      fail($sformatf("PHY 1 register 9 holds %h after the first write, expected %h", u_mdio.regs[1][9], first_data));
    if (u_mdio.regs[2][10] != (taken_expected ? second_data : second_before))
      fail($sformatf("PHY 2 register 10 holds %h after the write while busy, expected %h", u_mdio.regs[2][10],
                     taken_expected ? second_data : second_before));

    // the interface works as usual afterwards
    mdio_frame(2'b01, 3, 11, third_data, value);
    if (u_mdio.writes != 2 || u_mdio.regs[3][11] != third_data)
      fail($sformatf("MDIO write after the busy period left PHY 3 register 11 at %h (%0d write frames seen)",
                     u_mdio.regs[3][11], u_mdio.writes));
    mdio_frame(2'b10, 3, 11, 16'hFFFF, value);
    if (value != third_data) fail($sformatf("MDIO read of PHY 3 register 11 gave %h, expected %h", value, third_data));
    if (u_mdio.errors != 0 || u_mdio.reads != 1 || u_mdio.writes != 2)
      fail($sformatf("PHY saw %0d reads, %0d writes and %0d bad frames, expected 1, 2 and 0", u_mdio.reads,
                     u_mdio.writes, u_mdio.errors));
  endtask

  initial begin
    @(access_meet_start);
    case (scenario)
      "meet_counter_reset": meet_counter_reset();
      "meet_mdio_busy": meet_mdio_busy();
      default: ;
    endcase
    access_meet_done = 1;
  end
