// Timestamp reference selection with the fall-back to the oscillator
module ref_select (
  input  logic       clk,
  input  logic       rst_n,

  // host request: 0 oscillator, 1 external input, 2 forwarded lane clock
  input  logic [1:0] ref_req,
  input  logic       ref_req_valid,

  // monitor status per source, same order
  input  logic [2:0] src_present,
  input  logic [2:0] src_in_range,

  input  logic       clear_fail,
  input  logic       clear_lost,

  output logic [1:0] ref_sel,
  output logic       fail,
  output logic       lost
);

  logic [2:0] usable;
  logic       req_ok, sel_ok;

  assign usable = src_present & src_in_range;
  assign req_ok = ref_req == 2'd0 || (ref_req != 2'd3 && usable[ref_req]);
  assign sel_ok = ref_sel == 2'd0 || usable[ref_sel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_sel <= 2'd0;
      fail    <= 1'b0;
      lost    <= 1'b0;
    end else begin
      // a failed request keeps the old source, a lost one reverts
      if (ref_req_valid && req_ok)
        ref_sel <= ref_req;
      else if (!sel_ok)
        ref_sel <= 2'd0;

      // a new event wins over a clear in the same cycle
      if (ref_req_valid && !req_ok)
        fail <= 1'b1;
      else if (clear_fail)
        fail <= 1'b0;

      if (!sel_ok && !(ref_req_valid && req_ok))
        lost <= 1'b1;
      else if (clear_lost)
        lost <= 1'b0;
    end
  end

endmodule
