// Clause 22 management slave for the four PHYs on one MDIO line
`timescale 1ns / 1ps

module mdio_phy (
  input  logic mdc,
  inout  wire  mdio
);

  logic [15:0] regs[4][32];
  int          writes, reads, errors;

  logic        drive, drive_bit;
  assign mdio = drive ? drive_bit : 1'bz;

  // bit counter from the end of the preamble, -1 while in the preamble
  int          ones, position;
  logic [13:0] header;
  logic [17:0] write_bits;
  logic [15:0] read_word;

  initial begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 32; r++) regs[p][r] = 16'(32 * p + r);
      regs[p][2] = 16'h0022;
      regs[p][3] = 16'h1620 | 16'(p);
    end
    drive = 0;
    drive_bit = 1;
    ones = 0;
    position = -1;
  end

  // The PHY samples on the rising edge and, in a read, changes the line just
  // after it, so the master sees each bit for a whole period.
  always @(posedge mdc) begin
    logic line;
    line = mdio === 1'b0 ? 1'b0 : 1'b1;
    if (position < 0) begin
      if (line) ones++;
      else if (ones >= 32) begin
        position = 0;
        header = '0;
      end else ones = 0;
    end

    if (position >= 0) begin
      if (position < 14) header = {header[12:0], line};
      if (position == 13) begin
        if (header[13:12] != 2'b01 || header[10] == header[11] || header[9:7] != 0) begin
          errors++;
          position = -2;
        end
      end
      if (position >= 14 && header[11:10] == 2'b01) begin
        write_bits = {write_bits[16:0], line};
        if (position == 31) begin
          if (write_bits[17:16] != 2'b10) errors++;
          else regs[header[6:5]][header[4:0]] = write_bits[15:0];
          writes++;
          position = -2;
        end
      end
      if (header[11:10] == 2'b10) begin
        if (position == 14) begin
          drive = 1;
          drive_bit = 0;
          read_word = regs[header[6:5]][header[4:0]];
        end else if (position >= 15 && position < 31) begin
          drive_bit = read_word[15];
          read_word = read_word << 1;
        end else if (position == 31) begin
          drive = 0;
          reads++;
          position = -2;
        end
      end
      position++;
      if (position < 0) ones = 0;
    end
  end

endmodule
