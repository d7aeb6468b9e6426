// Per-client packet counters in one block RAM, fed by the events of all ports.
// Each event source holds one pending event, and a round-robin picks one every
// second cycle for a read-modify-write of its counter. The read port serves the
// host in the other cycles. A clear sweeps zeros through all 80 counters and
// keeps the pending events, which are counted after the sweep.
module client_stats
  import ple_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,

  input  logic [NUM_PORTS-1:0]          sent,
  input  logic [NUM_PORTS-1:0][3:0]     sent_client,
  input  logic [NUM_PORTS-1:0]          overrun,
  input  logic [NUM_PORTS-1:0][3:0]     overrun_client,
  input  logic [NUM_PORTS-1:0]          good,
  input  logic [NUM_PORTS-1:0][3:0]     good_client,
  input  logic [NUM_PORTS-1:0]          verdict_valid,
  input  logic [NUM_PORTS-1:0][3:0]     verdict_client,
  input  jverdict_e [NUM_PORTS-1:0]     verdict,

  // host read of counter 8 client + kind: 0 sent, 1 overrun, 2 good,
  // 3 accepted, 4 late, 5 duplicate, 6 beyond, 7 reacquired
  input  logic                          host_rd,
  input  logic [6:0]                    host_addr,
  output logic [31:0]                   host_data,
  output logic                          host_ack,

  output logic                          overflow,
  input  logic                          overflow_clear
);

  localparam int SOURCES  = 4 * NUM_PORTS;
  localparam int COUNTERS = 8 * NUM_CLIENTS;

  // events to counter addresses
  logic [SOURCES-1:0]      event_valid;
  logic [SOURCES-1:0][6:0] event_addr;

  function automatic logic [2:0] verdict_kind(input jverdict_e value);
    unique case (value)
      JV_ACCEPT: return 3'd3;
      JV_LATE:   return 3'd4;
      JV_DUP:    return 3'd5;
      JV_BEYOND: return 3'd6;
      default:   return 3'd7;
    endcase
  endfunction

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      event_valid[4*p + 0] = sent[p];
      event_addr[4*p + 0]  = {sent_client[p], 3'd0};
      event_valid[4*p + 1] = overrun[p];
      event_addr[4*p + 1]  = {overrun_client[p], 3'd1};
      event_valid[4*p + 2] = good[p];
      event_addr[4*p + 2]  = {good_client[p], 3'd2};
      event_valid[4*p + 3] = verdict_valid[p] && verdict[p] != JV_IDLE;
      event_addr[4*p + 3]  = {verdict_client[p], verdict_kind(jverdict_e'(verdict[p]))};
    end
  end

  // pending events and the round-robin pick
  logic [SOURCES-1:0]      pending;
  logic [SOURCES-1:0][6:0] pending_addr;
  logic [SOURCES-1:0]      take;
  logic [$clog2(SOURCES)-1:0] last_pick;
  logic                    phase;
  logic                    sweeping;
  logic [6:0]              sweep_addr;
  logic                    pick_valid;
  logic [$clog2(SOURCES)-1:0] pick;

  always_comb begin
    pick_valid = 1'b0;
    pick       = '0;
    for (int k = SOURCES; k >= 1; k--) begin
      logic [$clog2(SOURCES)-1:0] source;
      source = last_pick + $clog2(SOURCES)'(k);
      if (pending[source]) begin
        pick_valid = 1'b1;
        pick       = source;
      end
    end
  end

  always_comb begin
    take = '0;
    if (!phase && !sweeping && pick_valid)
      take[pick] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= '0;
      pending_addr <= '0;
      last_pick    <= '0;
      overflow     <= 1'b0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (event_valid[s]) begin
          if (pending[s] && !take[s])
            overflow <= 1'b1;
          pending[s]      <= 1'b1;
          pending_addr[s] <= event_addr[s];
        end else if (take[s]) begin
          pending[s] <= 1'b0;
        end
      end
      if (overflow_clear && !(|(event_valid & pending & ~take)))
        overflow <= 1'b0;
      if (|take)
        last_pick <= pick;
    end
  end

  // read-modify-write in even cycles, host reads in odd cycles
  logic        rmw_read;
  logic [6:0]  rmw_addr;
  logic        rmw_write;
  logic [6:0]  write_addr;
  logic [31:0] write_data;
  logic        read_en;
  logic [6:0]  read_addr;
  logic [31:0] read_data;
  logic        host_pending;
  logic        host_read;

  assign rmw_read  = !phase && !sweeping && pick_valid;
  // A host read of the address being written, by a count or the sweep, waits
  // for the next odd cycle, because the RAM's read data is undefined then.
  assign host_read = phase && host_pending && !((sweeping || rmw_write) && write_addr == host_addr);
  assign read_en   = rmw_read || host_read;
  assign read_addr = rmw_read ? pending_addr[pick] : host_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= 1'b0;
      sweeping     <= 1'b1;
      sweep_addr   <= '0;
      rmw_write    <= 1'b0;
      rmw_addr     <= '0;
      host_pending <= 1'b0;
      host_ack     <= 1'b0;
    end else begin
      phase     <= !phase;
      rmw_write <= rmw_read;
      rmw_addr  <= read_addr;
      host_ack  <= 1'b0;

      if (clear) begin
        sweeping   <= 1'b1;
        sweep_addr <= '0;
      end else if (sweeping) begin
        sweep_addr <= sweep_addr + 7'd1;
        if (32'(sweep_addr) == COUNTERS - 1)
          sweeping <= 1'b0;
      end

      if (host_rd)
        host_pending <= 1'b1;
      else if (host_read)
        host_pending <= 1'b0;
      if (host_read)
        host_ack <= 1'b1;
    end
  end

  assign host_data = read_data;

  // saturating increment, or the sweep's zero
  always_comb begin
    if (sweeping) begin
      write_addr = sweep_addr;
      write_data = '0;
    end else begin
      write_addr = rmw_addr;
      write_data = (read_data == '1) ? read_data : read_data + 32'd1;
    end
  end

  ram_sdp_pw #(.WIDTH(32), .DEPTH(128)) counters (
    .clk,
    .wr_en   (sweeping || rmw_write),
    .wr_addr (write_addr),
    .wr_data (write_data),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (read_data)
  );

endmodule
