// RGMII PHY: decodes the engine's transmit pins and drives its receive pins
`timescale 1ns / 1ps

module rgmii_phy
  import ple_pkg::*;
  import tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic       phy_rst_n,
  input  logic       cut_ok,      // a reset of the engine or transmit side is asserted
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl
);

  bit      enable;
  real     ppm;
  lab_net  net;
  tb_listener listener;

  // transmit side
  byte unsigned tx_bytes[$];
  logic [3:0] low_nibble;
  logic       tx_en_rise, tx_err;
  bit         in_frame;
  bit         frame_cut_ok;
  bit         frame_tx_err;
  int         idle_bytes;
  longint     tx_good, tx_bad, tx_cut;
  // tb_top waits on it through the hierarchy
  /* verilator lint_off UNUSEDSIGNAL */
  event       tx_started;
  /* verilator lint_on UNUSEDSIGNAL */

  // A frame on the wire while a reset is asserted may be cut short or ended with
  // TX_ER. It is dropped as the far end would drop it, and counted.
  function automatic bit dropped_cut(int n, string what);
    if (!frame_cut_ok) return 0;
    tx_cut++;
    note($sformatf("port %0d frame of %0d bytes cut by a reset (%s), dropped", PORT, n, what));
    return 1;
  endfunction

  function automatic void end_of_frame();
    byte unsigned frame[$];
    int n = tx_bytes.size();
    int sfd = -1;
    in_frame = 0;
    if (!enable || !phy_rst_n) return;
    for (int i = 0; i < n && i < 8; i++)
      if (tx_bytes[i] == 8'hD5) begin
        sfd = i;
        break;
      end else if (tx_bytes[i] != 8'h55) begin
        break;
      end
    if (frame_tx_err) begin
      tx_bad++;
      void'(dropped_cut(n, "TX_ER"));
      return;
    end
    if (sfd != 7) begin
      tx_bad++;
      if (dropped_cut(n, "no preamble")) return;
      fail($sformatf("port %0d frame of %0d bytes without a 7-byte preamble and SFD", PORT, n));
      return;
    end
    frame = tx_bytes[8 : n - 1];
    if (!fcs_good(frame)) begin
      tx_bad++;
      if (dropped_cut(frame.size(), "bad FCS")) return;
      fail($sformatf("port %0d frame of %0d bytes with a bad FCS", PORT, frame.size()));
      return;
    end
    tx_good++;
    net.from_engine(PORT, frame, $realtime);
  endfunction

  // RGMII: low nibble and TX_EN on the rising edge, high nibble and TX_EN ^ TX_ER on the falling edge
  always @(posedge txc) begin
    low_nibble <= txd;
    tx_en_rise <= tx_ctl;
  end

  always @(negedge txc) begin
    tx_err = tx_en_rise ^ tx_ctl;
    if (tx_en_rise === 1'b1) begin
      if (!in_frame) begin
        if (enable && phy_rst_n && idle_bytes < 12)
          fail($sformatf("port %0d interframe gap of %0d bytes", PORT, idle_bytes));
        in_frame = 1;
        frame_cut_ok = 0;
        frame_tx_err = 0;
        tx_bytes.delete();
        -> tx_started;
      end
      if (cut_ok) frame_cut_ok = 1;
      if (tx_err) begin
        if (enable && !frame_cut_ok && !frame_tx_err) fail($sformatf("port %0d transmit error asserted", PORT));
        frame_tx_err = 1;
      end
      tx_bytes.push_back({txd, low_nibble});
      idle_bytes = 0;
    end else begin
      if (in_frame) end_of_frame();
      if (enable && tx_en_rise !== 1'b0 && phy_rst_n)
        fail($sformatf("port %0d TX_CTL is %b", PORT, tx_en_rise));
      if (idle_bytes < 1000) idle_bytes++;
    end
  end

  // receive side: quarter-period ticks, data centred on both RXC edges
  byte unsigned rx_line[$];
  byte unsigned rx_frame[$];
  int           rx_gap;
  longint       rx_sent;

  // RXC edge k rises at rx_start_time + (k + 1/4) rx_period. While rx_hold is
  // set no frame starts, except one for edge rx_start_rise. tb_top uses them
  // through the hierarchy.
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  realtime      rx_start_time;
  real          rx_period;
  bit           rx_hold;
  /* verilator lint_on UNDRIVEN */
  /* verilator lint_on UNUSEDSIGNAL */
  longint       rx_start_rise = -1;

  initial begin
    idle_bytes = 100;
    rxc = 0;
    rxd = '0;
    rx_ctl = 0;
  end

  initial begin
    longint tick;
    realtime start, t_next;
    real period;
    byte unsigned current;
    bit active;
    wait (enable);
    period = 8.0 / (1.0 + ppm * 1e-6);
    start = $realtime;
    rx_period = period;
    rx_start_time = start;
    tick = 0;
    forever begin
      case (tick % 4)
        0: begin
          active = 0;
          if (rx_line.size() == 0 && rx_gap >= 12 && phy_rst_n && (!rx_hold || tick / 4 == rx_start_rise)) begin
            net_frame f;
            f = net.next_for(PORT, $realtime);
            if (f != null) begin
              for (int i = 0; i < 7; i++) rx_line.push_back(8'h55);
              rx_line.push_back(8'hD5);
              foreach (f.data[i]) rx_line.push_back(f.data[i]);
              rx_frame = f.data;
              rx_sent++;
            end
          end
          if (rx_line.size() > 0) begin
            current = rx_line.pop_front();
            active = 1;
            rx_gap = 0;
            if (rx_line.size() == 0 && listener != null)
              listener.received(PORT, rx_frame, start + real'(tick + 4) * period / 4.0);
          end else if (rx_gap < 1000) begin
            rx_gap++;
          end
          rxd <= active ? current[3:0] : 4'h0;
          rx_ctl <= active;
        end
        1: rxc <= 1'b1;
        2: begin
          rxd <= active ? current[7:4] : 4'h0;
          rx_ctl <= active;
        end
        3: rxc <= 1'b0;
      endcase
      tick++;
      t_next = start + real'(tick) * period / 4.0;
      #(t_next - $realtime);
    end
  end

endmodule
