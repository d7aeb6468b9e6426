// SDR SDRAM, 4 banks of 4096 rows by 512 columns of 32 bits, CAS latency 2 or 3
`timescale 1ns / 1ps

module sdram_model
  import tb_pkg::*;
(
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [11:0] a,
  input  logic [1:0]  ba,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  logic [31:0] mem[logic [22:0]];
  logic [11:0] open_row[4];
  bit          row_open[4];
  int          cas_latency;
  bit          mode_set;
  longint      reads, writes, errors;

  // read pipeline, one entry per CAS latency cycle
  logic [31:0] pipe_data[4];
  bit          pipe_valid[4];
  logic [31:0] dq_drive;
  bit          dq_on;

  assign dq = dq_on ? dq_drive : 32'bz;

  initial cas_latency = 2;

  function automatic void protocol_error(string what);
    errors++;
    if (errors <= 3) fail($sformatf("SDRAM: %s", what));
  endfunction

  always @(posedge clk) begin
    logic [22:0] addr;

    // output stage, data valid a little after the edge
    for (int i = 0; i < 3; i++) begin
      pipe_data[i] = pipe_data[i+1];
      pipe_valid[i] = pipe_valid[i+1];
    end
    pipe_valid[3] = 0;
    dq_on <= #2 pipe_valid[0];
    dq_drive <= #2 pipe_data[0];

    if (cke && !cs_n) begin
      case ({ras_n, cas_n, we_n})
        3'b011: begin
          if (row_open[ba]) protocol_error($sformatf("activate of bank %0d with a row open", ba));
          row_open[ba] = 1;
          open_row[ba] = a;
        end
        3'b010: begin
          if (!row_open[ba]) protocol_error($sformatf("write to bank %0d with no row open", ba));
          addr = {ba, open_row[ba], a[8:0]};
          for (int b = 0; b < 4; b++)
            if (!dqm[b]) begin
              logic [31:0] word;
              word = mem.exists(addr) ? mem[addr] : 32'h0;
              word[8*b +: 8] = dq[8*b +: 8];
              mem[addr] = word;
            end
          writes++;
          if (a[10]) row_open[ba] = 0;
        end
        3'b101: begin
          if (!row_open[ba]) protocol_error($sformatf("read from bank %0d with no row open", ba));
          if (!mode_set) protocol_error("read before the mode register was set");
          addr = {ba, open_row[ba], a[8:0]};
          pipe_data[cas_latency - 1] = mem.exists(addr) ? mem[addr] : 32'h0;
          pipe_valid[cas_latency - 1] = 1;
          reads++;
          if (a[10]) row_open[ba] = 0;
        end
        3'b100: begin
          if (a[10]) for (int b = 0; b < 4; b++) row_open[b] = 0;
          else row_open[ba] = 0;
        end
        3'b001: begin
          for (int b = 0; b < 4; b++)
            if (row_open[b]) protocol_error("refresh with a row open");
        end
        3'b000: begin
          cas_latency = int'(a[6:4]);
          mode_set = 1;
          if (cas_latency != 2 && cas_latency != 3) protocol_error($sformatf("CAS latency %0d", cas_latency));
        end
        default: ;
      endcase
    end
  end

endmodule
