// RGMII port MAC at 1000 Mb/s, GMII side towards the pin bridge.
// Frames cross between the engine and the port through two store-and-forward
// frame FIFOs, so the transmitter never underruns and the engine only sees
// whole frames (or, after a reset of the receive side, a frame closed with a
// bad last word). Statistics are counted where the events happen and carried
// into saturating counters in the engine domain.
//
// Ports during and after a reset of one domain. Each FIFO handshake takes a
// few cycles of both clocks, so no port takes or gives a frame in the first
// cycle after any of these resets ends.
//
//   Reset        During the reset                      After it ends
//   clk_engine   tx_ready, rx_* and counters are       tx_ready and rx_valid stay
//                zero. The transmitter ends a frame    low until the handshake is
//                in flight with an error byte, frames  done, and the counters
//                queued either way are lost, and       start from zero
//                received frames are dropped
//   clk_eth_tx   gtx_* are zero, so a frame in flight  gtx_en stays low for at
//                is cut short. tx_ready falls a few    least 12 cycles. The rest
//                engine cycles later and queued        of a frame the engine had
//                frames are lost                       begun is taken and dropped
//   clk_rx       The frame on the wire is lost, and    The receiver waits for the
//                a frame being read out is closed at   next SFD. Events in the
//                once with rx_last high and rx_good    handshake are not counted
//                low. Queued frames are lost
module eth_mac #(
  parameter int PORT      = 0,
  parameter int ADDR_BITS = 9
) (
  input  logic        clk_engine,
  input  logic        rst_engine_n,

  // frames from the encapsulator
  input  logic [31:0] tx_data,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic        tx_last,
  input  logic [2:0]  tx_bytes,

  // frames to the decapsulator
  output logic [31:0] rx_data,
  output logic        rx_valid,
  output logic        rx_last,
  output logic [2:0]  rx_bytes,
  output logic        rx_good,

  // statistics, engine domain
  output logic [31:0] tx_frames,
  output logic [31:0] rx_frames_good,
  output logic [31:0] rx_fcs_errors,
  output logic [31:0] rx_errors,
  output logic [31:0] rx_length_errors,
  output logic [31:0] rx_overruns,
  output logic        tx_up,
  output logic        rx_up,

  // GMII transmit
  input  logic        clk_eth_tx,
  input  logic        rst_eth_tx_n,
  output logic [7:0]  gtx_d,
  output logic        gtx_en,
  output logic        gtx_er,

  // GMII receive
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [7:0]  grx_d,
  input  logic        grx_dv,
  input  logic        grx_er
);

  if (PORT < 0 || PORT > 3) begin : bad_port
    $error("eth_mac: PORT must be 0 to 3");
  end

  // One synchronizer drives the transmit reset of all four ports, which lie
  // across the die, and its fan-out through the FIFO's clear missed 125 MHz.
  // Each port therefore releases its own copy two cycles later.
  logic rst_tx_n;

  reset_sync tx_reset (.clk(clk_eth_tx), .arst_n(rst_eth_tx_n), .rst_n(rst_tx_n));

  // transmit
  logic tx_sent, tx_clear;

  mac_tx #(
    .ADDR_BITS(ADDR_BITS)
  ) transmit (
    .clk_engine, .rst_engine_n, .tx_data, .tx_valid, .tx_ready, .tx_last, .tx_bytes,
    .engine_run(tx_up),
    .clk_eth_tx, .rst_eth_tx_n(rst_tx_n), .gtx_d, .gtx_en, .gtx_er,
    .frame_sent(tx_sent), .eth_clear(tx_clear)
  );

  mac_stats #(
    .N(1)
  ) transmit_stats (
    .src_clk(clk_eth_tx), .src_clear(tx_clear), .src_event(tx_sent),
    .dst_clk(clk_engine), .dst_rst_n(rst_engine_n), .dst_run(tx_up),
    .count(tx_frames)
  );

  // receive
  logic [4:0]        rx_event;
  logic              rx_clear;
  logic [4:0][31:0]  rx_count;

  mac_rx #(
    .ADDR_BITS(ADDR_BITS)
  ) receive (
    .clk_rx, .rst_rx_n, .grx_d, .grx_dv, .grx_er, .rx_event, .rx_clear,
    .clk_engine, .rst_engine_n, .rx_data, .rx_valid, .rx_last, .rx_bytes, .rx_good,
    .engine_run(rx_up)
  );

  mac_stats #(
    .N(5)
  ) receive_stats (
    .src_clk(clk_rx), .src_clear(rx_clear), .src_event(rx_event),
    .dst_clk(clk_engine), .dst_rst_n(rst_engine_n), .dst_run(rx_up),
    .count(rx_count)
  );

  assign rx_frames_good   = rx_count[0];
  assign rx_fcs_errors    = rx_count[1];
  assign rx_errors        = rx_count[2];
  assign rx_length_errors = rx_count[3];
  assign rx_overruns      = rx_count[4];

endmodule
