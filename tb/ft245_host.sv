// USB host behind an FT245-style asynchronous FIFO
`timescale 1ns / 1ps

module ft245_host
  import tb_pkg::*;
(
  inout  wire  [7:0] d,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n
);

  // FIFO chip timing, ns
  localparam real T_RD_DATA  = 14.0;
  localparam real T_RD_FLOAT = 8.0;
  localparam real T_RECOVER  = 50.0;
  localparam real T_REPLY    = 40_000.0;

  byte unsigned to_engine[$];
  byte unsigned from_engine[$];
  bit           rx_recover, tx_recover;
  logic [7:0]   drive_value;
  bit           driving;
  bit           enable;
  bit           rd_active, wr_active;
  longint       accesses;

  assign d = driving ? drive_value : 8'bz;

  always_comb rxf_n = !(to_engine.size() > 0 && !rx_recover);
  always_comb txe_n = tx_recover;

  initial begin
    driving = 0;
    rx_recover = 0;
    tx_recover = 0;
  end

  // engine reads a byte
  always @(negedge rd_n) begin
    rd_active = enable;
    if (rd_active) begin
      if (!wr_n) fail("USB FIFO: RD# and WR# both asserted");
      if (rxf_n) fail("USB FIFO: RD# asserted while RXF# is high");
      #(T_RD_DATA);
      if (!rd_n && to_engine.size() > 0) begin
        drive_value = to_engine[0];
        driving = 1;
      end
    end
  end

  always @(posedge rd_n) begin
    if (rd_active) begin
      rd_active = 0;
      if (driving) void'(to_engine.pop_front());
      rx_recover = 1;
      #(T_RD_FLOAT);
      driving = 0;
      #(T_RECOVER - T_RD_FLOAT);
      rx_recover = 0;
    end
  end

  // engine writes a byte, taken as WR# is released
  always @(negedge wr_n) wr_active = enable;

  always @(posedge wr_n) begin
    if (wr_active) begin
      wr_active = 0;
      if (txe_n && !tx_recover) fail("USB FIFO: WR# asserted while TXE# is high");
      if ($isunknown(d)) fail($sformatf("USB FIFO: engine wrote %b", d));
      from_engine.push_back(d);
      tx_recover = 1;
      #(T_RECOVER);
      tx_recover = 0;
    end
  end

  task automatic wait_bytes(int count, output bit ok);
    realtime give_up = $realtime + T_REPLY;
    ok = 1;
    while (from_engine.size() < count) begin
      if ($realtime > give_up) begin
        ok = 0;
        return;
      end
      #(20.0);
    end
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, output bit ok);
    byte unsigned reply;
    from_engine.delete();
    to_engine.push_back(8'h57);
    to_engine.push_back(addr[15:8]);
    to_engine.push_back(addr[7:0]);
    for (int i = 3; i >= 0; i--) to_engine.push_back(data[8*i +: 8]);
    wait_bytes(1, ok);
    accesses++;
    if (!ok) return;
    reply = from_engine.pop_front();
    ok = reply == 8'h06;
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data, output bit ok);
    byte unsigned reply;
    from_engine.delete();
    to_engine.push_back(8'h52);
    to_engine.push_back(addr[15:8]);
    to_engine.push_back(addr[7:0]);
    data = 'x;
    wait_bytes(1, ok);
    accesses++;
    if (!ok) return;
    reply = from_engine[0];
    if (reply != 8'h06) begin
      ok = 0;
      return;
    end
    wait_bytes(5, ok);
    if (!ok) return;
    data = {from_engine[1], from_engine[2], from_engine[3], from_engine[4]};
    from_engine.delete();
  endtask

  // raw bytes, for the protocol's error case
  task automatic send_raw(byte unsigned value);
    to_engine.push_back(value);
  endtask

endmodule
