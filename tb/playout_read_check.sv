// Playout reads against acquisition, bound into every playout_array
`timescale 1ns / 1ps

// A unit whose client has no pointer in the buffer (client_acq low) must not
// request a read. We judge every unit on every engine cycle out of reset, with
// no allowance at acquisition or at a flush. The planted fault judges the
// requests against client_acq three cycles late, so the first requests after
// each acquisition must fail.
module playout_read_check
  import ple_pkg::*;
  import tb_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic [NUM_CLIENTS-1:0] client_acq,
  input logic [NUM_CLIENTS-1:0] rd_req
);

  string                  plant;
  logic [NUM_CLIENTS-1:0] acq_late [3];
  logic [NUM_CLIENTS-1:0] acq_judged;
  logic [NUM_CLIENTS-1:0] reported;

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    reported = '0;
    foreach (acq_late[i]) acq_late[i] = '0;
  end

  always_comb acq_judged = plant == "acq_late" ? acq_late[2] : client_acq;

  always @(posedge clk) begin
    acq_late[2] <= acq_late[1];
    acq_late[1] <= acq_late[0];
    acq_late[0] <= rst_n ? client_acq : '0;
  end

  // one failure per unit and unacquired spell
  always @(posedge clk) begin
    if (rst_n) begin
      read_check_cycles++;
      read_check_requests += longint'($countones(rd_req));
      if (rd_req != '0 && acq_judged != '1) read_check_mixed++;
      for (int u = 0; u < NUM_CLIENTS; u++) begin
        if (rd_req[u] && !acq_judged[u]) begin
          read_check_unacquired++;
          if (!reported[u])
            fail($sformatf("playout unit %0d requests a buffer read while its client is unacquired", u));
          reported[u] = 1'b1;
        end
        if (acq_judged[u]) reported[u] = 1'b0;
      end
    end
  end

endmodule

bind playout_array playout_read_check read_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .client_acq (client_acq),
  .rd_req     (rd_req)
);
