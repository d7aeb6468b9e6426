// Unit bench: usb_bridge between an FT245 asynchronous FIFO and a register-bus slave
`timescale 1ns / 1ps

module tb_usb;
  import tb_pkg::*;

  // FIFO timing in ns, the assumed FT245R figures of the I/O timing budget
  localparam real T_RD_VALID  = 50.0;
  localparam real T_RD_PULSE  = 50.0;
  localparam real T_WR_PULSE  = 50.0;
  localparam real T_WR_SETUP  = 20.0;
  localparam real T_FLAG_OLD  = 25.0;
  localparam real T_FLAG_HIGH = 80.0;

  localparam logic [7:0] CMD_WRITE = 8'h57;
  localparam logic [7:0] CMD_READ  = 8'h52;
  localparam logic [7:0] ACK       = 8'h06;
  localparam logic [7:0] NAK       = 8'h15;

  // slave addresses with special answers
  localparam logic [15:0] A_SILENT = 16'hDEA0;
  localparam logic [15:0] A_SLOW   = 16'h0BE0;
  localparam int          SLOW_ACK = 250;
  // usb_bridge abandons a command after this many idle cycles (its default)
  localparam longint      BYTE_TIMEOUT_CYCLES = 1 << 22;

  // verilator lint_off SYNCASYNCNET
  logic clk, rst_n;
  // verilator lint_on SYNCASYNCNET
  initial begin
    clk = 0;
    rst_n = 0;
  end
  always #10 clk = !clk;

  longint cycle;
  always @(posedge clk) cycle++;

  // pins
  logic [7:0] usb_d_in, usb_d_out, fifo_d;
  logic       usb_d_oe, fifo_drive;
  logic       usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_siwu;

  // an undriven bus reads as a pattern that no reply uses
  always_comb usb_d_in = fifo_drive ? fifo_d : usb_d_oe ? usb_d_out : 8'hE7;

  // register bus
  logic [15:0] rb_addr;
  logic        rb_wr, rb_rd, rb_ack;
  logic [31:0] rb_wdata, rb_rdata;

  usb_bridge dut (
    .clk, .rst_n, .usb_d_in, .usb_d_out, .usb_d_oe, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_siwu, .rb_addr, .rb_wr, .rb_rd, .rb_wdata, .rb_rdata, .rb_ack
  );

  // FIFO state
  byte unsigned to_engine[$];
  byte unsigned from_engine[$];
  bit           rx_recover, rx_old_low, tx_recover, tx_old_low, host_full;
  realtime      rd_fall, wr_fall, d_change;
  prng          rng;

  initial begin
    fifo_drive = 0;
    fifo_d = 8'h00;
    rx_recover = 0;
    rx_old_low = 0;
    tx_recover = 0;
    tx_old_low = 0;
    host_full = 0;
    usb_rxf_n = 1;
    usb_txe_n = 1;
    rng = new(64'd2026);
  end

  function automatic void update_flags();
    usb_rxf_n = !(rx_old_low || (!rx_recover && to_engine.size() > 0));
    usb_txe_n = !(tx_old_low || (!tx_recover && !host_full));
  endfunction

  // command parser over the bytes that the bridge has taken, to check that a
  // command is answered in full before the next byte is read
  int  cmd_need;
  bit  cmd_is_read;
  bit  reply_due;
  int  reply_count;
  byte unsigned reply_first;

  function automatic void parser_reset();
    cmd_need = 0;
    reply_due = 0;
    reply_count = 0;
  endfunction

  initial parser_reset();

  function automatic void byte_taken(byte unsigned value);
    if (cmd_need == 0) begin
      cmd_is_read = value == CMD_READ;
      if (value == CMD_WRITE) cmd_need = 6;
      else if (value == CMD_READ) cmd_need = 2;
      else reply_due = 1;
    end else begin
      cmd_need--;
      if (cmd_need == 0) reply_due = 1;
    end
    reply_count = 0;
  endfunction

  function automatic void byte_given(byte unsigned value);
    if (!reply_due) begin
      fail($sformatf("bridge sent %h with no reply due", value));
      return;
    end
    if (reply_count == 0) reply_first = value;
    reply_count++;
    if (reply_count == ((cmd_is_read && reply_first == ACK) ? 5 : 1)) reply_due = 0;
  endfunction

  // engine reads a byte
  always @(negedge usb_rd_n) begin
    rd_fall = $realtime;
    if (rx_recover || to_engine.size() == 0) fail("RD# asserted while RXF# is high");
    if (!usb_wr_n) fail("RD# and WR# both asserted");
    if (usb_d_oe) fail("bridge drives the data pins while RD# is low");
    if (reply_due) fail("next byte read before the previous command was answered in full");
    fifo_d = 8'hC3;
    fifo_drive = 1;
    #(T_RD_VALID);
    // verilator lint_off SYNCASYNCNET
    if (!usb_rd_n && to_engine.size() > 0) fifo_d = to_engine[0];
    // verilator lint_on SYNCASYNCNET
  end

  always @(posedge usb_rd_n) begin
    if (rst_n && $realtime > 0) begin
      if ($realtime - rd_fall < T_RD_PULSE)
        fail($sformatf("RD# low for %0.1f ns", $realtime - rd_fall));
      if (to_engine.size() > 0) byte_taken(to_engine.pop_front());
    end
    fifo_drive = 0;
    rx_recover = 1;
    rx_old_low = !usb_rxf_n;
    update_flags();
    #(T_FLAG_OLD);
    rx_old_low = 0;
    update_flags();
    #(T_FLAG_HIGH);
    rx_recover = 0;
    update_flags();
  end

  // engine writes a byte, taken as WR# rises
  always @(usb_d_out or usb_d_oe) d_change = $realtime;

  always @(negedge usb_wr_n) begin
    wr_fall = $realtime;
    if (tx_recover || host_full) fail("WR# asserted while TXE# is high");
    if (!usb_rd_n) fail("RD# and WR# both asserted");
  end

  always @(posedge usb_wr_n) begin
    if (rst_n && $realtime > 0) begin
      if ($realtime - wr_fall < T_WR_PULSE)
        fail($sformatf("WR# low for %0.1f ns", $realtime - wr_fall));
      if (!usb_d_oe) fail("WR# rose with the data pins not driven");
      else if ($realtime - d_change < T_WR_SETUP)
        fail($sformatf("data set up %0.1f ns before WR# rose", $realtime - d_change));
      from_engine.push_back(usb_d_out);
      byte_given(usb_d_out);
    end
    tx_recover = 1;
    tx_old_low = !usb_txe_n;
    update_flags();
    #(T_FLAG_OLD);
    tx_old_low = 0;
    update_flags();
    #(T_FLAG_HIGH);
    tx_recover = 0;
    update_flags();
  end

  // resets hold the strobes high, and only one side drives the data pins
  always @(posedge clk) begin
    if (!rst_n && (!usb_rd_n || !usb_wr_n)) fail("RD# or WR# low in reset");
    if (fifo_drive && usb_d_oe) fail("bridge and FIFO both drive the data pins");
  end

  // register-bus slave: one access at a time, acknowledged after a delay that
  // depends on the address
  logic [31:0] regs[logic [15:0]];
  bit          busy, silent;
  int          ack_wait;
  logic [15:0] access_addr;
  bit          access_read;
  int          strobes;
  logic [15:0] last_addr;
  logic [31:0] last_wdata;
  bit          last_write;

  function automatic logic [31:0] reg_value(logic [15:0] addr);
    return regs.exists(addr) ? regs[addr] : {addr, ~addr};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      busy = 0;
      rb_ack <= 0;
      rb_rdata <= 32'hBAD0_BAD0;
    end else begin
      rb_ack <= 0;
      rb_rdata <= 32'hBAD0_BAD0 ^ 32'(cycle);
      if (busy) begin
        ack_wait--;
        if (ack_wait == 0 && silent) begin
          busy = 0;
        end else if (ack_wait == 0) begin
          busy = 0;
          rb_ack <= 1;
          rb_rdata <= access_read ? reg_value(access_addr) : 32'h0;
        end
      end
      if (rb_wr || rb_rd) begin
        if (rb_wr && rb_rd) fail("rb_wr and rb_rd together");
        if (busy) fail($sformatf("access to %h while the one to %h is outstanding", rb_addr, access_addr));
        if (rb_addr[1:0] != 0) fail($sformatf("unaligned access to %h", rb_addr));
        strobes++;
        busy = 1;
        access_addr = rb_addr;
        access_read = rb_rd;
        last_addr = rb_addr;
        last_wdata = rb_wdata;
        last_write = rb_wr;
        if (rb_wr) regs[rb_addr] = rb_wdata;
        // a silent access counts as outstanding for the bridge's 256 cycles
        silent = rb_addr == A_SILENT;
        if (silent) ack_wait = 256;
        else if (rb_addr == A_SLOW) ack_wait = SLOW_ACK;
        else ack_wait = rng.range(1, 12);
      end
    end
  end

  // host side
  task automatic send(byte unsigned value);
    to_engine.push_back(value);
    update_flags();
  endtask

  task automatic send_command(bit is_write, logic [15:0] addr, logic [31:0] data);
    send(is_write ? CMD_WRITE : CMD_READ);
    send(addr[15:8]);
    send(addr[7:0]);
    if (is_write) for (int i = 3; i >= 0; i--) send(data[8*i +: 8]);
  endtask

  // the reply must be exactly these bytes, with nothing after them
  task automatic expect_reply(byte unsigned want[$], string what);
    realtime give_up;
    string   got;
    give_up = $realtime + 50_000.0;
    while (from_engine.size() < want.size() && $realtime < give_up) #100;
    #2_000;
    got = "";
    foreach (from_engine[i]) got = {got, $sformatf(" %h", from_engine[i])};
    if (from_engine.size() != want.size()) begin
      fail($sformatf("%s: reply%s, expected %0d bytes", what, got, want.size()));
    end else begin
      foreach (want[i])
        if (from_engine[i] != want[i]) begin
          fail($sformatf("%s: reply%s, byte %0d should be %h", what, got, i, want[i]));
          break;
        end
    end
    from_engine.delete();
  endtask

  task automatic host_write(logic [15:0] addr, logic [31:0] data);
    int strobes_then;
    strobes_then = strobes;
    send_command(1, addr, data);
    expect_reply({ACK}, $sformatf("write %h to %h", data, addr));
    if (strobes != strobes_then + 1) fail($sformatf("write to %h made %0d accesses", addr, strobes - strobes_then));
    else if (!last_write || last_addr != addr || last_wdata != data)
      fail($sformatf("write of %h to %h reached the bus as %s %h to %h", data, addr,
                     last_write ? "write" : "read", last_wdata, last_addr));
  endtask

  task automatic host_read(logic [15:0] addr);
    logic [31:0] value;
    int strobes_then;
    strobes_then = strobes;
    value = reg_value(addr);
    send_command(0, addr, 0);
    expect_reply({ACK, value[31:24], value[23:16], value[15:8], value[7:0]}, $sformatf("read of %h", addr));
    if (strobes != strobes_then + 1) fail($sformatf("read of %h made %0d accesses", addr, strobes - strobes_then));
    else if (last_write || last_addr != addr)
      fail($sformatf("read of %h reached the bus at %h", addr, last_addr));
  endtask

  initial begin
    logic [15:0] addr;
    logic [31:0] data;
    int strobes_then;

    #200;
    rst_n = 1;
    update_flags();
    #200;

    // writes and reads with random acknowledge delays
    for (int i = 0; i < 12; i++) begin
      addr = 16'(rng.range(0, 32'h3FFF) * 4);
      data = 32'(rng.next());
      host_write(addr, data);
      host_read(addr);
    end
    host_read(16'h1234);

    // an unknown byte is refused and the next one starts a command
    send(8'h33);
    send_command(0, 16'h0040, 0);
    data = reg_value(16'h0040);
    expect_reply({NAK, ACK, data[31:24], data[23:16], data[15:8], data[7:0]}, "unknown byte strobes_then a read");
    send(ACK);
    expect_reply({NAK}, "reply code sent as a command");
    for (int i = 0; i < 3; i++) send(8'(rng.range(0, 255)) | 8'h80);
    expect_reply({NAK, NAK, NAK}, "three unknown bytes");
    host_read(16'h0040);

    // an access that is never acknowledged is answered with NAK alone
    strobes_then = strobes;
    send_command(0, A_SILENT, 0);
    expect_reply({NAK}, "read with no acknowledge");
    send_command(1, A_SILENT, 32'h1111_2222);
    expect_reply({NAK}, "write with no acknowledge");
    if (strobes != strobes_then + 2) fail($sformatf("%0d accesses for two commands", strobes - strobes_then));
    host_read(A_SLOW);
    host_write(A_SLOW, 32'h5A5A_0F0F);

    // two commands queued at once are answered in order
    send_command(1, 16'h0200, 32'hCAFE_F00D);
    send_command(0, 16'h0200, 0);
    expect_reply({ACK, ACK, 8'hCA, 8'hFE, 8'hF0, 8'h0D}, "write and read queued together");

    // a full host FIFO holds the reply back
    host_full = 1;
    update_flags();
    send_command(0, 16'h0300, 0);
    #10_000;
    if (from_engine.size() != 0) fail("bridge wrote while TXE# was high");
    host_full = 0;
    update_flags();
    data = reg_value(16'h0300);
    expect_reply({ACK, data[31:24], data[23:16], data[15:8], data[7:0]}, "read held by a full FIFO");

    // bytes that trickle in
    fork
      begin
        send(CMD_WRITE);
        for (int i = 0; i < 6; i++) begin
          #3_000;
          send(i < 2 ? 8'(16'h0404 >> (8 * (1 - i))) : 8'(8'h11 * i));
        end
      end
    join
    expect_reply({ACK}, "write sent a byte every 3 us");
    if (last_addr != 16'h0404 || last_wdata != 32'h2233_4455)
      fail($sformatf("slow write reached the bus as %h to %h", last_wdata, last_addr));

    // a reset in the middle of a command, then a clean start
    send(CMD_WRITE);
    send(8'h00);
    #2_000;
    rst_n = 0;
    #300;
    rst_n = 1;
    parser_reset();
    host_read(16'h0404);

    // a command abandoned part way is dropped after the byte time-out
    send(CMD_WRITE);
    send(8'h05);
    send(8'h00);
    #(20.0 * real'(BYTE_TIMEOUT_CYCLES + 1000));
    if (from_engine.size() != 0) fail("abandoned command answered");
    parser_reset();
    host_read(16'h0500);

    $display("SUMMARY usb strobes=%0d", strobes);
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  end

endmodule
