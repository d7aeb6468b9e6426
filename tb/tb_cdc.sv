// Rules of the multi-bit clock crossings, bound into every instance
`timescale 1ns / 1ps

// A gray_sync source count holds, steps by one or clears to zero on every
// source edge. The clear is allowed because the FIFOs clear their pointers only
// inside the reset handshake, while the far side ignores them.
// +cdc_plant=gray makes every step by one look like a step by two.
module tb_cdc_gray #(
  parameter int WIDTH = 4
) (
  input logic             src_clk,
  input logic             src_rst_n,
  input logic [WIDTH-1:0] src_count
);
  import tb_pkg::*;

  logic [WIDTH-1:0] last;
  logic             armed = 1'b0;
  string            plant;
  string            where;

  initial begin
    where = $sformatf("%m");
    if (!$value$plusargs("cdc_plant=%s", plant)) plant = "";
  end

  always @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      armed <= 1'b0;
    end else begin
      logic [WIDTH-1:0] seen;

      seen = src_count;
      if (plant == "gray" && armed && seen == WIDTH'(last + 1'b1)) seen = WIDTH'(seen + 1'b1);
      if (armed && seen != last && seen != WIDTH'(last + 1'b1) && seen != '0)
        fail($sformatf("%s: Gray source count went from %0d to %0d in one source cycle", where, last, seen));
      last  <= seen;
      armed <= 1'b1;
    end
endmodule

// A reset request of the FIFO handshake falls only after its acknowledge has
// come back through the synchronizer, so the far side never misses it.
// +cdc_plant=link hides the acknowledge from the check.
module tb_cdc_link (
  input logic clk,
  input logic rst_n,
  input logic req,
  input logic peer_ack
);
  import tb_pkg::*;

  logic  last_req = 1'b0;
  logic  last_ack = 1'b0;
  string plant;
  string where;

  initial begin
    where = $sformatf("%m");
    if (!$value$plusargs("cdc_plant=%s", plant)) plant = "";
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_req <= 1'b0;
      last_ack <= 1'b0;
    end else begin
      logic ack;

      ack = plant == "link" ? 1'b0 : last_ack;
      if (last_req && !req && !ack)
        fail($sformatf("%s: reset request fell before its acknowledge was seen", where));
      last_req <= req;
      last_ack <= peer_ack;
    end
endmodule

// The egress dividers and serializers leave reset only while both edge
// clocks are stopped, so they start together and no release lands near an edge.
// +cdc_plant=edge shows the check both clocks running.
module tb_cdc_edge (
  input logic rst,
  input logic stopped,
  input logic fwd_stopped
);
  import tb_pkg::*;

  string plant;
  string where;

  initial begin
    where = $sformatf("%m");
    if (!$value$plusargs("cdc_plant=%s", plant)) plant = "";
  end

  always @(negedge rst)
    if (plant == "edge" || !stopped || !fwd_stopped)
      fail($sformatf("%s: serializer reset released with an edge clock running (data %0b, forwarded %0b)",
                     where, !stopped, !fwd_stopped));
endmodule

bind gray_sync tb_cdc_gray #(.WIDTH(WIDTH)) cdc_gray (.src_clk, .src_rst_n, .src_count);

bind async_fifo tb_cdc_link cdc_wr_link (.clk(wr_clk), .rst_n(wr_rst_n), .req(wr_req), .peer_ack(wr_peer_ack));
bind async_fifo tb_cdc_link cdc_rd_link (.clk(rd_clk), .rst_n(rd_rst_n), .req(rd_req), .peer_ack(rd_peer_ack));
bind mac_link tb_cdc_link cdc_link (.clk, .rst_n, .req, .peer_ack(peer_ack_sync));
bind fpga_lane_tx_bridge tb_cdc_edge cdc_edge (.rst, .stopped, .fwd_stopped);
