// Reset handshake for one side of a MAC clock crossing
module mac_link #(
  parameter int SETTLE = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_req,
  input  logic peer_ack,
  output logic req,
  output logic ack,
  output logic run,
  output logic clear
);

  logic                      peer_req_sync;
  logic                      peer_ack_sync;
  logic [$clog2(SETTLE)-1:0] settle;

  sync_bit sync_req (.clk, .rst_n, .d(peer_req), .q(peer_req_sync));
  sync_bit sync_ack (.clk, .rst_n, .d(peer_ack), .q(peer_ack_sync));

  // After its own reset a side keeps req high until the peer acknowledges,
  // then clears its pointers and holds req for SETTLE more cycles, so the
  // peer samples the cleared pointers before it can see req fall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req    <= 1'b1;
      ack    <= 1'b0;
      settle <= '0;
    end else begin
      ack <= peer_req_sync;
      if (req && peer_ack_sync) begin
        settle <= settle + 1'b1;
        if (settle == $bits(settle)'(SETTLE - 1)) req <= 1'b0;
      end else begin
        settle <= '0;
      end
    end
  end

  assign clear = (req && peer_ack_sync) || ack;
  assign run   = !req && !ack;

endmodule
