// Event counts from a MAC clock domain, carried by 4-bit Gray counters into
// saturating 32-bit counters in the engine domain
module mac_stats #(
  parameter int N = 1
) (
  input  logic                src_clk,
  input  logic                src_clear,
  input  logic [N-1:0]        src_event,

  input  logic                dst_clk,
  input  logic                dst_rst_n,
  input  logic                dst_run,
  output logic [N-1:0][31:0]  count
);

  // The source counters are cleared only under the FIFO handshake, like the
  // FIFO pointers, and the engine side takes no difference while it is not
  // running, so a reset on either side is never counted as events.
  logic [N-1:0][3:0] source, now, seen, gray;

  always_ff @(posedge src_clk) begin
    for (int i = 0; i < N; i++)
      source[i] <= src_clear ? 4'd0 : source[i] + 4'(src_event[i]);
  end

  for (genvar i = 0; i < N; i++) begin : crossing
    gray_sync #(.WIDTH(4)) count_sync (
      .src_clk, .src_rst_n(1'b1), .src_count(source[i]),
      .dst_clk, .dst_rst_n, .dst_gray(gray[i]), .dst_count(now[i])
    );
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      seen  <= '0;
      count <= '0;
    end else begin
      seen <= now;
      if (dst_run)
        for (int i = 0; i < N; i++)
          count[i] <= saturate(count[i], now[i] - seen[i]);
    end
  end

  logic unused;
  assign unused = ^gray;

  function automatic logic [31:0] saturate(logic [31:0] value, logic [3:0] delta);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(delta);
    return sum[32] ? '1 : sum[31:0];
  endfunction

endmodule
