// Clock monitors: edge counts over a window of engine cycles
//
// Every monitored clock runs a small counter in its own domain, which crosses
// to the engine as Gray code. The engine adds up the steps over a window of
// 2^WINDOW_LOG2 cycles, checks the total against the nominal count, and keeps a
// fast activity check so that a stopped clock is seen within IDLE_LIMIT cycles.
module clk_monitor #(
  parameter int                NUM         = 7,
  parameter int                WINDOW_LOG2 = 18,
  parameter int                COUNT_BITS  = 24,
  parameter int                TOL_PPM     = 500,
  parameter int                IDLE_LIMIT  = 64,
  parameter longint            ENGINE_HZ   = 50_000_000,
  // osc, ext_ref, divided lane clock, four RXC
  parameter logic [NUM*32-1:0]  NOMINAL_HZ = {32'd125_000_000, 32'd125_000_000,
                                               32'd125_000_000, 32'd125_000_000,
                                               32'd80_000_000, 32'd10_000_000,
                                               32'd25_000_000}
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [NUM-1:0]                 mon_clk,
  input  logic [NUM-1:0]                 clear,

  output logic                           window_done,
  output logic [NUM-1:0][COUNT_BITS-1:0] count,
  output logic [NUM-1:0]                 present,
  output logic [NUM-1:0]                 in_range,
  output logic [NUM-1:0]                 lost
);

  localparam int SYNC_BITS = 6;
  localparam int IDLE_BITS = $clog2(IDLE_LIMIT + 1);

  // window
  logic [WINDOW_LOG2-1:0] window;
  logic                   window_end;

  assign window_end = &window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window      <= '0;
      window_done <= 1'b0;
    end else begin
      window      <= window + 1'b1;
      window_done <= window_end;
    end
  end

  for (genvar i = 0; i < NUM; i++) begin : gen_clock
    // count bounds: nominal, minus and plus the tolerance and one edge
    localparam longint SCALED  = longint'(NOMINAL_HZ[32*i +: 32]) << WINDOW_LOG2;
    localparam longint NOMINAL = SCALED / ENGINE_HZ;
    localparam longint TOL     = SCALED * TOL_PPM / (ENGINE_HZ * 1_000_000);
    localparam logic [COUNT_BITS-1:0] LOW  = COUNT_BITS'(NOMINAL - TOL - 1);
    localparam int                    SPAN = int'(2 * TOL + 3);
    localparam int                    SPAN_BITS = $clog2(SPAN + 1);

    // counter in the monitored domain
    logic                 mon_rst_n;
    logic [SYNC_BITS-1:0] mon_count;

    reset_sync mon_reset (
      .clk   (mon_clk[i]),
      .arst_n(rst_n),
      .rst_n (mon_rst_n)
    );

    always_ff @(posedge mon_clk[i] or negedge mon_rst_n)
      if (!mon_rst_n) mon_count <= '0;
      else            mon_count <= mon_count + 1'b1;

    logic [SYNC_BITS-1:0] seen, seen_q, step;

    gray_sync #(.WIDTH(SYNC_BITS)) count_sync (
      .src_clk  (mon_clk[i]),
      .src_rst_n(mon_rst_n),
      .src_count(mon_count),
      .dst_clk  (clk),
      .dst_rst_n(rst_n),
      .dst_gray (),
      .dst_count(seen)
    );

    assign step = seen - seen_q;

    // accumulation, activity and range
    logic [COUNT_BITS-1:0] acc, total, above;
    logic [IDLE_BITS-1:0]  idle;
    logic                  alive, steady, range_ok, good_q;

    assign total = acc + COUNT_BITS'(step);
    assign above = total - LOW;
    assign alive = idle < IDLE_BITS'(IDLE_LIMIT);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seen_q   <= '0;
        acc      <= '0;
        idle     <= IDLE_BITS'(IDLE_LIMIT);
        steady   <= 1'b0;
        range_ok <= 1'b0;
        count[i] <= '0;
        good_q   <= 1'b0;
        lost[i]  <= 1'b0;
      end else begin
        seen_q <= seen;

        if (step != '0)
          idle <= '0;
        else if (alive)
          idle <= idle + 1'b1;

        // a window counts only if the clock never stopped during it
        if (window_end) begin
          acc      <= '0;
          count[i] <= total;
          range_ok <= steady && alive && above[COUNT_BITS-1:SPAN_BITS] == '0 &&
                      above[SPAN_BITS-1:0] <= SPAN_BITS'(SPAN);
          steady   <= alive;
        end else begin
          acc <= total;
          if (!alive)
            steady <= 1'b0;
        end

        good_q <= present[i] && in_range[i];
        lost[i] <= (lost[i] && !clear[i]) || (good_q && !(present[i] && in_range[i]));
      end
    end

    assign present[i]  = alive;
    assign in_range[i] = range_ok && alive;
  end

endmodule
