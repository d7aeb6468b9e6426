// Clause 22 MDIO master, shared by the four PHYs.
// A write of the command register sends 32 preamble bits and then the 32-bit
// frame in the command, MSB first (ST, OP, PHYAD, REGAD, TA, data). For a read
// (OP = 2'b10) the line is released from the turnaround on and the 16 data
// bits are sampled on the rising edges of MDC. A command taken while busy is
// ignored.
module mdio_master #(
  parameter int HALF_PERIOD = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cmd,
  input  logic        cmd_valid,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int PHASE_BITS = $clog2(2 * HALF_PERIOD);

  logic [PHASE_BITS-1:0] phase;
  logic [5:0]            slot;
  logic [31:0]           frame;
  logic                  read_op, line_in;

  // MDIO is driven by the PHY during a read, so it is synchronized
  sync_bit #(.RESET_VALUE(1'b1)) sync_mdio (.clk, .rst_n, .d(mdio_in), .q(line_in));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      read_data <= '0;
      phase     <= '0;
      slot      <= '0;
      frame     <= '0;
      read_op   <= 1'b0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (cmd_valid) begin
        busy    <= 1'b1;
        frame   <= cmd;
        read_op <= cmd[29:28] == 2'b10;
        phase   <= '0;
        slot    <= '0;
      end
    end else begin
      phase <= phase + 1'b1;

      // falling edge: next bit out
      if (phase == '0) begin
        mdc      <= 1'b0;
        mdio_out <= slot[5] ? frame[31] : 1'b1;
        mdio_oe  <= !(read_op && slot >= 6'd46);
        if (slot[5]) frame <= frame << 1;
      end

      // rising edge: PHY data in
      if (phase == PHASE_BITS'(HALF_PERIOD)) begin
        mdc <= 1'b1;
        if (read_op && slot >= 6'd48) read_data <= {read_data[14:0], line_in};
      end

      if (phase == PHASE_BITS'(2 * HALF_PERIOD - 1)) begin
        phase <= '0;
        slot  <= slot + 1'b1;
        if (slot == 6'd63) begin
          busy    <= 1'b0;
          mdc     <= 1'b0;
          mdio_oe <= 1'b0;
        end
      end
    end
  end

endmodule
