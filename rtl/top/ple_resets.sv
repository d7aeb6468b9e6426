// Domain resets of the device, with the engine and egress resets released
// together on the 100 ns boundary that their clocks share (5 engine cycles, 8
// divided egress cycles). A 10 MHz frame clock from PLL A marks the boundary.
// Each side counts its phase from where it sees the frame toggle, and the egress
// side slips its clock divider until its rising edges fall on the boundary.
module ple_resets
  import ple_pkg::*;
(
  input  logic                 button_n,
  input  logic                 pll_a_locked,
  input  logic                 pll_b_locked,

  input  logic                 clk_engine,
  input  logic                 clk_frame,
  input  logic                 clk_egress,
  input  logic                 clk_lane,
  input  logic                 clk_eth_tx,
  input  logic [NUM_PORTS-1:0] clk_rx,
  input  logic                 clk_sdram,

  input  logic [8:0]           rst_req,

  output logic                 rst_host_n,
  output logic                 rst_engine_n,
  output logic                 rst_egress_n,
  output logic                 rst_lane_n,
  output logic                 rst_eth_tx_n,
  output logic [NUM_PORTS-1:0] rst_rx_n,
  output logic                 rst_sdram_n,

  output logic                 egress_div_rst,
  output logic                 egress_stop,
  output logic                 egress_align,
  output logic                 phase_locked
);

  localparam int HOLD_CYCLES = 16;
  localparam int DOMAINS = 5 + NUM_PORTS;

  // base resets
  logic a_base_n;
  logic b_base_n;
  logic egress_base_n;

  logic frame_base_n;

  reset_sync host_sync (.clk(clk_engine), .arst_n(button_n && pll_a_locked), .rst_n(a_base_n));
  reset_sync frame_sync (.clk(clk_frame), .arst_n(button_n && pll_a_locked), .rst_n(frame_base_n));
  reset_sync egress_sync (.clk(clk_egress), .arst_n(button_n && pll_a_locked), .rst_n(egress_base_n));
  reset_sync pll_b_sync (.clk(clk_engine), .arst_n(button_n && pll_b_locked), .rst_n(b_base_n));

  assign rst_host_n = a_base_n;

  // edge-clock start
  // The egress dividers and serializers leave reset while ECLKSYNCB holds
  // both edge clocks stopped, so all of them start on the same edge-clock edge
  // and no release lands near one. Each stage lasts eight engine cycles
  // (160 ns, 25.6 edge-clock cycles).
  logic [4:0] start_step;

  always_ff @(posedge clk_engine or negedge a_base_n) begin
    if (!a_base_n) begin
      start_step     <= '0;
      egress_stop    <= 1'b0;
      egress_div_rst <= 1'b1;
    end else if (start_step != 5'd24) begin
      start_step     <= start_step + 5'd1;
      egress_stop    <= start_step >= 5'd7 && start_step < 5'd23;
      egress_div_rst <= start_step < 5'd15;
    end
  end

  // request stretchers, engine domain
  logic [DOMAINS-1:0]      hold;
  logic [DOMAINS-1:0][4:0] hold_count;

  always_ff @(posedge clk_engine or negedge a_base_n) begin
    if (!a_base_n) begin
      hold       <= '0;
      hold_count <= '0;
    end else begin
      for (int d = 0; d < DOMAINS; d++) begin
        if (rst_req[d]) begin
          hold[d]       <= 1'b1;
          hold_count[d] <= 5'(HOLD_CYCLES);
        end else if (hold_count[d] != 0) begin
          hold_count[d] <= hold_count[d] - 5'd1;
        end else begin
          hold[d] <= 1'b0;
        end
      end
    end
  end

  // Frame clock: 10 MHz from PLL A, rising 3.125 ns after each shared
  // boundary, halfway between two edges of either egress divider phase.
  logic frame_toggle;

  always_ff @(posedge clk_frame or negedge frame_base_n) begin
    if (!frame_base_n) frame_toggle <= 1'b0;
    else           frame_toggle <= !frame_toggle;
  end

  // engine phase, 0 in the cycle that starts on a boundary
  logic [2:0] engine_phase;
  logic       frame_sample;
  logic       frame_sample_last;
  logic       engine_aligned;
  logic       locked_in_engine;
  logic       engine_hold;
  logic       egress_hold;
  logic       frame_in_engine;

  assign frame_in_engine = frame_sample != frame_sample_last;

  sync_bit locked_sync (.clk(clk_engine), .rst_n(a_base_n), .d(phase_locked), .q(locked_in_engine));

  always_ff @(posedge clk_engine or negedge a_base_n) begin
    if (!a_base_n) begin
      engine_phase      <= '0;
      frame_sample      <= 1'b0;
      frame_sample_last <= 1'b0;
      engine_aligned    <= 1'b0;
      engine_hold       <= 1'b1;
      egress_hold       <= 1'b1;
    end else begin
      frame_sample      <= frame_toggle;
      frame_sample_last <= frame_sample;
      engine_phase      <= engine_phase == 3'd4 ? 3'd0 : engine_phase + 3'd1;

      // a frame edge seen two samples back puts the boundary two cycles back
      if (frame_in_engine) begin
        engine_phase   <= 3'd2;
        engine_aligned <= engine_phase == 3'd1;
      end

      // The egress side synchronizes both holds, so they change only 60 ns
      // after a boundary and are settled there before the next one.
      if (engine_phase == 3'd2) begin
        engine_hold <= !(engine_aligned && locked_in_engine) || hold[0];
        egress_hold <= !(engine_aligned && locked_in_engine) || hold[1];
      end
    end
  end

  always_ff @(posedge clk_engine or negedge a_base_n) begin
    if (!a_base_n)                   rst_engine_n <= 1'b0;
    else if (engine_hold || hold[0]) rst_engine_n <= 1'b0;
    else if (engine_phase == 3'd4)   rst_engine_n <= 1'b1;
  end

  // egress samples the frame on both divided edges
  logic toggle_rise;
  logic toggle_rise_last;
  logic toggle_fall;
  logic toggle_fall_last;
  logic hold_in_egress;

  always_ff @(posedge clk_egress or negedge egress_base_n) begin
    if (!egress_base_n) begin
      toggle_rise      <= 1'b0;
      toggle_rise_last <= 1'b0;
      toggle_fall_last <= 1'b0;
    end else begin
      toggle_rise      <= frame_toggle;
      toggle_rise_last <= toggle_rise;
      toggle_fall_last <= toggle_fall;
    end
  end

  always_ff @(negedge clk_egress or negedge egress_base_n) begin
    if (!egress_base_n) toggle_fall <= 1'b0;
    else                toggle_fall <= frame_toggle;
  end

  sync_bit #(.RESET_VALUE(1'b1)) hold_sync (
    .clk(clk_egress), .rst_n(egress_base_n), .d(egress_hold), .q(hold_in_egress)
  );

  // A frame edge first seen on a falling edge means that the rising divided
  // edges sit on the boundaries, and the last one was a boundary. One first
  // seen on a rising edge means the divider is one edge-clock cycle off.
  logic       seen_on_rise;
  logic       seen_on_fall;
  logic [2:0] egress_phase;
  logic [3:0] settle;

  assign seen_on_fall = toggle_fall != toggle_rise;
  assign seen_on_rise = toggle_rise != toggle_rise_last && toggle_fall_last == toggle_rise_last;

  always_ff @(posedge clk_egress or negedge egress_base_n) begin
    if (!egress_base_n) begin
      egress_phase <= '0;
      phase_locked <= 1'b0;
      egress_align <= 1'b0;
      settle       <= '1;
    end else begin
      egress_phase <= egress_phase + 3'd1;
      egress_align <= 1'b0;

      if (settle != 0) begin
        settle <= settle - 4'd1;
      end else if (seen_on_rise) begin
        phase_locked <= 1'b0;
        egress_align <= 1'b1;
        settle       <= '1;
      end else if (seen_on_fall) begin
        egress_phase <= 3'd1;
        phase_locked <= egress_phase == 3'd0 || !phase_locked;
      end
    end
  end

  always_ff @(posedge clk_egress or negedge egress_base_n) begin
    if (!egress_base_n)                     rst_egress_n <= 1'b0;
    else if (hold_in_egress || !phase_locked) rst_egress_n <= 1'b0;
    else if (egress_phase == 3'd7)          rst_egress_n <= 1'b1;
  end

  // other domains
  reset_sync lane_sync (.clk(clk_lane), .arst_n(button_n && !hold[2]), .rst_n(rst_lane_n));
  reset_sync eth_tx_sync (.clk(clk_eth_tx), .arst_n(b_base_n && !hold[3]), .rst_n(rst_eth_tx_n));
  reset_sync sdram_sync (.clk(clk_sdram), .arst_n(b_base_n && !hold[8]), .rst_n(rst_sdram_n));

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx
    reset_sync rx_sync (.clk(clk_rx[p]), .arst_n(button_n && !hold[4+p]), .rst_n(rst_rx_n[p]));
  end

endmodule
