// Per-client packet counters in one block RAM, fed by the events of all ports.
// Each event source holds one pending event, and a round-robin picks one every
// second cycle for a read-modify-write of its counter, while the host reads in
// the other cycles. A clear sets a cleared flag on every counter, and a flagged
// counter reads as zero and counts on from zero, which drops its flag. A count
// written in the clear's cycle is cleared along with the rest, a count read
// from the RAM in that cycle starts from zero after it, and a host read that
// reaches the RAM in that cycle already returns zero.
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
    if (!phase && pick_valid)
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
  logic [31:0] write_data;
  logic        read_en;
  logic [6:0]  read_addr;
  logic [31:0] read_data;
  logic        host_pending;
  logic        host_read;
  logic        host_zero;

  assign rmw_read  = !phase && pick_valid;
  // A host read of the address being counted waits for the next odd cycle,
  // because the RAM's read data is undefined then.
  assign host_read = phase && host_pending && !(rmw_write && rmw_addr == host_addr);
  assign read_en   = rmw_read || host_read;
  assign read_addr = rmw_read ? pending_addr[pick] : host_addr;

  // cleared flags
  logic [COUNTERS-1:0] cleared;

  function automatic logic flagged(input logic [6:0] addr);
    return 32'(addr) < COUNTERS && cleared[addr];
  endfunction

  // Reset sets every flag, because nothing ever writes zeros into the RAM.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cleared <= '1;
    else if (clear)
      cleared <= '1;
    else if (rmw_write && 32'(rmw_addr) < COUNTERS)
      cleared[rmw_addr] <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= 1'b0;
      rmw_write    <= 1'b0;
      rmw_addr     <= '0;
      host_pending <= 1'b0;
      host_ack     <= 1'b0;
      host_zero    <= 1'b0;
    end else begin
      phase     <= !phase;
      rmw_write <= rmw_read;
      rmw_addr  <= read_addr;
      host_ack  <= 1'b0;

      if (host_rd)
        host_pending <= 1'b1;
      else if (host_read)
        host_pending <= 1'b0;
      if (host_read) begin
        host_ack  <= 1'b1;
        host_zero <= clear || flagged(host_addr);
      end
    end
  end

  assign host_data = host_zero ? '0 : read_data;

  // saturating increment, from zero on a flagged counter
  logic [31:0] count;

  always_comb begin
    count      = flagged(rmw_addr) ? '0 : read_data;
    write_data = (count == '1) ? count : count + 32'd1;
  end

  ram_sdp_pw #(.WIDTH(32), .DEPTH(128)) counters (
    .clk,
    .wr_en   (rmw_write),
    .wr_addr (rmw_addr),
    .wr_data (write_data),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (read_data)
  );

endmodule
