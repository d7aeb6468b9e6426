// EHXPLLL with feedback from CLKOP, and its behavioural model
module fpga_pll #(
  parameter int REF_KHZ       = 25000,
  parameter int CLKI_DIV      = 1,
  parameter int CLKFB_DIV     = 1,
  parameter int CLKOP_DIV     = 8,
  parameter int CLKOS_DIV     = 8,
  parameter int CLKOS2_DIV    = 8,
  parameter int CLKOS3_DIV    = 8,
  parameter int CLKOP_CPHASE  = 0,
  parameter int CLKOS_CPHASE  = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOS_FPHASE  = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0
) (
  input  logic clk_ref,
  input  logic rst,
  output logic clk_op,
  output logic clk_os,
  output logic clk_os2,
  output logic clk_os3,
  output logic locked
);

  localparam int PFD_KHZ = REF_KHZ / CLKI_DIV;
  localparam int OP_KHZ  = PFD_KHZ * CLKFB_DIV;
  localparam int VCO_KHZ = OP_KHZ * CLKOP_DIV;

  // datasheet ranges
  if (PFD_KHZ < 3125 || PFD_KHZ > 400000) begin : g_bad_pfd
    $error("fpga_pll: PFD %0d kHz out of range", PFD_KHZ);
  end
  if (VCO_KHZ < 400000 || VCO_KHZ > 800000) begin : g_bad_vco
    $error("fpga_pll: VCO %0d kHz out of range", VCO_KHZ);
  end

`ifdef SYNTHESIS

  // divider and filter settings as ecppll writes them
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (CLKI_DIV),
    .CLKFB_DIV       (CLKFB_DIV),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (CLKOP_DIV),
    .CLKOP_CPHASE    (CLKOP_CPHASE),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (CLKOS_DIV),
    .CLKOS_CPHASE    (CLKOS_CPHASE),
    .CLKOS_FPHASE    (CLKOS_FPHASE),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (CLKOS2_DIV),
    .CLKOS2_CPHASE   (CLKOS2_CPHASE),
    .CLKOS2_FPHASE   (CLKOS2_FPHASE),
    .CLKOS3_ENABLE   ("ENABLED"),
    .CLKOS3_DIV      (CLKOS3_DIV),
    .CLKOS3_CPHASE   (CLKOS3_CPHASE),
    .CLKOS3_FPHASE   (CLKOS3_FPHASE)
  ) pll (
    .CLKI         (clk_ref),
    .CLKFB        (clk_op),
    .RST          (rst),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_op),
    .CLKOS        (clk_os),
    .CLKOS2       (clk_os2),
    .CLKOS3       (clk_os3),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

`else

  // Output phases in eighths of a VCO period after CLKOP's first rising edge,
  // taking CPHASE = DIV - 1 as zero phase. Every edge time is computed from one
  // measured VCO period and an integer count, so edges that coincide in
  // silicon coincide here too.
  localparam int ZERO_OP   = 8 * (CLKOP_CPHASE - CLKOP_DIV + 1);
  localparam int PHASE_OP  = 0;
  localparam int PHASE_OS  = 8 * (CLKOS_CPHASE  - CLKOS_DIV  + 1) + CLKOS_FPHASE  - ZERO_OP;
  localparam int PHASE_OS2 = 8 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE - ZERO_OP;
  localparam int PHASE_OS3 = 8 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE - ZERO_OP;
  localparam int REF_PERIODS = 16;

  if (PHASE_OS < 0 || PHASE_OS2 < 0 || PHASE_OS3 < 0) begin : g_bad_phase
    $error("fpga_pll: output phase ahead of CLKOP");
  end

  realtime vco_eighth;
  realtime t_start;
  logic    running;

  // reference measurement and lock
  initial begin : lock_model
    realtime t_first;
    running    = 1'b0;
    locked     = 1'b0;
    vco_eighth = 0.0;
    t_start    = 0.0;
    wait (rst === 1'b0);
    @(posedge clk_ref);
    t_first = $realtime;
    repeat (REF_PERIODS) @(posedge clk_ref);
    vco_eighth = ($realtime - t_first) / REF_PERIODS * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV) / 8.0;
    #2us;
    t_start = $realtime;
    running = 1'b1;
    #2us;
    locked = 1'b1;
  end

  function automatic longint half_eighths(input int output_index);
    case (output_index)
      0:       return longint'(4 * CLKOP_DIV);
      1:       return longint'(4 * CLKOS_DIV);
      2:       return longint'(4 * CLKOS2_DIV);
      default: return longint'(4 * CLKOS3_DIV);
    endcase
  endfunction

  function automatic longint phase_eighths(input int output_index);
    case (output_index)
      0:       return longint'(PHASE_OP);
      1:       return longint'(PHASE_OS);
      2:       return longint'(PHASE_OS2);
      default: return longint'(PHASE_OS3);
    endcase
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_output
    logic clk_out = 1'b0;

    initial begin : toggle
      longint count;
      wait (running);
      count = phase_eighths(i);
      forever begin
        #(t_start + count * vco_eighth - $realtime);
        clk_out = 1'b1;
        count += half_eighths(i);
        #(t_start + count * vco_eighth - $realtime);
        clk_out = 1'b0;
        count += half_eighths(i);
      end
    end
  end

  assign clk_op  = g_output[0].clk_out;
  assign clk_os  = g_output[1].clk_out;
  assign clk_os2 = g_output[2].clk_out;
  assign clk_os3 = g_output[3].clk_out;

`endif

endmodule
