// SDR SDRAM, 4 banks of 4,096 rows by 512 columns of 32 bits, with timing checks
`timescale 1ns / 1ps

module sdram_unit_model
  import tb_pkg::*;
#(
  // part figures in clock cycles at 100 MHz, and data-out times in ns
  parameter int  T_RCD = 2,
  parameter int  T_RP  = 2,
  parameter int  T_RAS = 5,
  parameter int  T_RC  = 7,
  parameter int  T_RFC = 7,
  parameter int  T_WR  = 2,
  parameter int  T_MRD = 2,
  parameter real T_AC  = 5.4,
  parameter real T_OH  = 2.7,
  parameter real T_BOARD = 0.5,
  parameter real T_POWER_UP_NS = 100_000.0,
  parameter real T_REFRESH_NS  = 15_625.0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  output logic [31:0] dq_out,
  output logic        dq_oe
);

  logic [31:0] mem[logic [22:0]];
  bit          row_open[4];
  logic [11:0] open_row[4];
  longint      activated[4], precharged[4], write_end[4];
  longint      cycle, last_refresh_cycle, last_mode_cycle;
  realtime     last_refresh;
  int          cas_latency, burst_length, init_refreshes;
  bit          mode_set, precharged_all, refreshing_started;
  longint      errors, reads, writes, refreshes;

  // burst in progress: reads put words on the bus CAS latency later
  bit          write_burst, read_burst;
  int          burst_left, burst_bank;
  logic [8:0]  burst_col;
  logic [31:0] out_word[logic [63:0]];

  initial begin
    cycle = 0;
    mode_set = 0;
    precharged_all = 0;
    init_refreshes = 0;
    cas_latency = 0;
    burst_length = 1;
    last_refresh = -1.0;
    dq_oe = 0;
    dq_out = 32'h0;
    for (int b = 0; b < 4; b++) begin
      row_open[b] = 0;
      activated[b] = -100;
      precharged[b] = -100;
      write_end[b] = -100;
    end
  end

  function automatic void protocol_error(string what);
    errors++;
    if (errors <= 5) fail($sformatf("SDRAM: %s", what));
  endfunction

  function automatic logic [22:0] address(int bank, logic [8:0] col);
    return {2'(bank), open_row[bank], col};
  endfunction

  function automatic void end_burst();
    write_burst = 0;
    read_burst = 0;
    burst_left = 0;
  endfunction

  // write data with its byte masks, one word a cycle
  function automatic void write_word();
    logic [22:0] at;
    logic [31:0] word;
    at = address(burst_bank, burst_col);
    word = mem.exists(at) ? mem[at] : 32'h0;
    for (int b = 0; b < 4; b++)
      if (!dqm[b]) word[8*b +: 8] = dq_in[8*b +: 8];
    mem[at] = word;
    writes++;
    write_end[burst_bank] = cycle;
  endfunction

  function automatic void read_word();
    logic [22:0] at;
    at = address(burst_bank, burst_col);
    out_word[cycle + 64'(cas_latency)] = mem.exists(at) ? mem[at] : 32'hDEAD_0000 ^ 32'(at);
    reads++;
  endfunction

  function automatic void command();
    int bank;
    bank = int'(ba);
    case ({ras_n, cas_n, we_n})
      3'b011: begin
        if (!mode_set) protocol_error("ACTIVE before the mode register was set");
        if (row_open[bank]) protocol_error($sformatf("ACTIVE of bank %0d with a row open", bank));
        if (cycle - precharged[bank] < 64'(T_RP)) protocol_error($sformatf("tRP of bank %0d not met", bank));
        if (cycle - activated[bank] < 64'(T_RC)) protocol_error($sformatf("tRC of bank %0d not met", bank));
        if (cycle - last_refresh_cycle < 64'(T_RFC)) protocol_error("ACTIVE within tRFC of a refresh");
        row_open[bank] = 1;
        open_row[bank] = a;
        activated[bank] = cycle;
      end
      3'b100, 3'b101: begin
        if (!row_open[bank]) protocol_error($sformatf("%s with bank %0d closed", we_n ? "READ" : "WRITE", bank));
        if (cycle - activated[bank] < 64'(T_RCD)) protocol_error($sformatf("tRCD of bank %0d not met", bank));
        write_burst = !we_n;
        read_burst = we_n;
        burst_bank = bank;
        burst_col = a[8:0];
        burst_left = burst_length;
        if (a[10]) protocol_error("auto precharge is not modelled");
        if (write_burst) begin
          write_word();
          burst_col[2:0]++;
          burst_left--;
        end else begin
          read_word();
          burst_col[2:0]++;
          burst_left--;
        end
      end
      3'b010: begin
        for (int b = 0; b < 4; b++)
          if (a[10] || b == bank) begin
            if (row_open[b] && cycle - activated[b] < 64'(T_RAS)) protocol_error($sformatf("tRAS of bank %0d not met", b));
            if (row_open[b] && cycle - write_end[b] < 64'(T_WR)) protocol_error($sformatf("tWR of bank %0d not met", b));
            row_open[b] = 0;
            precharged[b] = cycle;
          end
        if (a[10]) precharged_all = 1;
        if (write_burst || (read_burst && (a[10] || bank == burst_bank))) end_burst();
      end
      3'b001: begin
        for (int b = 0; b < 4; b++) begin
          if (row_open[b]) protocol_error("AUTO REFRESH with a row open");
          if (cycle - precharged[b] < 64'(T_RP)) protocol_error("AUTO REFRESH within tRP of a precharge");
        end
        if (cycle - last_refresh_cycle < 64'(T_RFC)) protocol_error("AUTO REFRESH within tRFC of the last");
        if (mode_set && last_refresh >= 0 && $realtime - last_refresh > T_REFRESH_NS)
          protocol_error($sformatf("%0.0f ns between refreshes", $realtime - last_refresh));
        if (!mode_set) init_refreshes++;
        last_refresh = $realtime;
        last_refresh_cycle = cycle;
        refreshes++;
      end
      3'b000: begin
        if ($realtime < T_POWER_UP_NS) protocol_error("mode set before the power-up wait");
        if (!precharged_all || init_refreshes < 2) protocol_error("mode set before PRECHARGE ALL and two refreshes");
        for (int b = 0; b < 4; b++) if (row_open[b]) protocol_error("mode set with a row open");
        cas_latency = int'(a[6:4]);
        burst_length = 1 << int'(a[2:0]);
        if (cas_latency != 2 && cas_latency != 3) protocol_error($sformatf("CAS latency %0d", cas_latency));
        if (a[2:0] > 3 || a[3] || a[9]) protocol_error($sformatf("mode word %h not modelled", a));
        mode_set = 1;
        last_mode_cycle = cycle;
      end
      default: begin
        protocol_error($sformatf("command %b not modelled", {ras_n, cas_n, we_n}));
      end
    endcase
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cke && !cs_n && {ras_n, cas_n, we_n} != 3'b111) begin
      if (!mode_set && $realtime < T_POWER_UP_NS) protocol_error("command during the power-up wait");
      if (mode_set && cycle - last_mode_cycle < 64'(T_MRD)) protocol_error("command within tMRD of the mode set");
      command();
    end else if (burst_left > 0) begin
      if (write_burst) write_word();
      else read_word();
      burst_col[2:0]++;
      burst_left--;
      if (burst_left == 0) end_burst();
    end
    if (mode_set && last_refresh >= 0 && $realtime - last_refresh > T_REFRESH_NS + 100.0 && errors == 0)
      protocol_error("refresh overdue");

    // data out: the old word is held tOH after this edge, the new one valid tAC after it
    fork
      begin
        automatic bit next;
        automatic logic [31:0] value;
        next = out_word.exists(cycle + 1);
        if (next) begin
          value = out_word[cycle + 1];
          out_word.delete(cycle + 1);
        end
        #(T_OH + T_BOARD);
        dq_out = 32'hA5A5_5A5A;
        if (!next) dq_oe = 0;
        #(T_AC - T_OH);
        if (next) begin
          dq_out = value;
          dq_oe = 1;
        end
      end
    join_none
  end

endmodule
