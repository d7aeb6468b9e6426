// Per-client packet counters, fed by the events of all four ports
module client_stats
  import ple_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,

  input  logic [NUM_PORTS-1:0]          sent,
  input  logic [NUM_PORTS-1:0][3:0]     sent_client,
  input  logic [NUM_PORTS-1:0]          overrun,
  input  logic [NUM_PORTS-1:0][3:0]     overrun_client,
  input  logic [NUM_PORTS-1:0]          good,
  input  logic [NUM_PORTS-1:0][3:0]     good_client,
  input  logic [NUM_PORTS-1:0]          verdict_valid,
  input  logic [NUM_PORTS-1:0][3:0]     verdict_client,
  input  jverdict_e [NUM_PORTS-1:0]     verdict,

  // per client: 0 sent, 1 overrun, 2 good, 3 accepted, 4 late, 5 duplicate,
  // 6 beyond, 7 reacquired
  output logic [NUM_CLIENTS-1:0][7:0][31:0] count
);

  localparam int KINDS = 8;

  // events of this cycle, registered so the adders see flops only
  logic [NUM_CLIENTS-1:0][KINDS-1:0][2:0] hits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits <= '0;
    end else begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        hits[c][0] <= 3'(count_ports(sent, sent_client, 4'(c)));
        hits[c][1] <= 3'(count_ports(overrun, overrun_client, 4'(c)));
        hits[c][2] <= 3'(count_ports(good, good_client, 4'(c)));
        hits[c][3] <= 3'(count_verdicts(4'(c), JV_ACCEPT));
        hits[c][4] <= 3'(count_verdicts(4'(c), JV_LATE));
        hits[c][5] <= 3'(count_verdicts(4'(c), JV_DUP));
        hits[c][6] <= 3'(count_verdicts(4'(c), JV_BEYOND));
        hits[c][7] <= 3'(count_verdicts(4'(c), JV_REACQ));
      end
    end
  end

  function automatic int count_ports(input logic [NUM_PORTS-1:0] event_valid,
                                     input logic [NUM_PORTS-1:0][3:0] event_client,
                                     input logic [3:0] c);
    int n = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (event_valid[p] && event_client[p] == c)
        n++;
    return n;
  endfunction

  function automatic int count_verdicts(input logic [3:0] c, input jverdict_e kind);
    int n = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (verdict_valid[p] && verdict_client[p] == c && verdict[p] == kind)
        n++;
    return n;
  endfunction

  // saturating counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      for (int c = 0; c < NUM_CLIENTS; c++)
        for (int k = 0; k < KINDS; k++) begin
          logic [32:0] next;
          next = {1'b0, count[c][k]} + 33'(hits[c][k]);
          count[c][k] <= next[32] ? '1 : next[31:0];
        end
    end
  end

endmodule
