// MAC receiver with its frame FIFO.
// The GMII side strips the preamble and SFD, checks the FCS and writes the
// frame without its FCS into a mac_fifo, which commits it only at its end. A
// frame that finds the FIFO full or the engine side away is dropped whole. The
// engine side then reads every committed frame out at one word a cycle.
module mac_rx #(
  parameter int ADDR_BITS = 9,
  parameter int MAX_BYTES = 1522
) (
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [7:0]  grx_d,
  input  logic        grx_dv,
  input  logic        grx_er,
  output logic [4:0]  rx_event,
  output logic        rx_clear,

  input  logic        clk_engine,
  input  logic        rst_engine_n,
  output logic [31:0] rx_data,
  output logic        rx_valid,
  output logic        rx_last,
  output logic [2:0]  rx_bytes,
  output logic        rx_good,
  output logic        engine_run
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int          MIN_BYTES   = 64;

  // rx_event bits
  localparam int EV_GOOD    = 0;
  localparam int EV_FCS     = 1;
  localparam int EV_ERROR   = 2;
  localparam int EV_LENGTH  = 3;
  localparam int EV_OVERRUN = 4;

  // FIFO word: [35] good, [34] last, [33:32] bytes - 1, [31:0] data
  logic        wr_run, wr_room, wr_en, wr_commit, wr_drop;
  logic [35:0] wr_data;
  logic        fifo_en, fifo_commit, fifo_drop;
  logic [35:0] fifo_data;
  logic        rd_run, rd_clear, rd_frame, rd_en, rd_done;
  logic [35:0] rd_data;

  // Writes reach the FIFO a cycle after they are decided, so with room
  // registered as well up to three may be unseen by wr_room.
  mac_fifo #(
    .WIDTH(36),
    .ADDR_BITS(ADDR_BITS),
    .FREE_WORDS(3),
    .ROOM_STAGE(1'b1)
  ) fifo (
    .wr_clk(clk_rx), .wr_rst_n(rst_rx_n), .wr_run, .wr_clear(rx_clear),
    .wr_room, .wr_en(fifo_en), .wr_data(fifo_data), .wr_commit(fifo_commit), .wr_drop(fifo_drop),
    .rd_clk(clk_engine), .rd_rst_n(rst_engine_n), .rd_run, .rd_clear,
    .rd_frame, .rd_en, .rd_data, .rd_done
  );

  assign engine_run = rd_run;

  logic unused;
  assign unused = rd_clear;

  // GMII side
  typedef enum logic [1:0] {HUNT, FRAME, SKIP} rx_state_e;

  rx_state_e   state;
  logic [7:0]  in_d;
  logic        in_dv, in_er;
  logic [31:0] crc, crc_next;
  logic [10:0] byte_count;
  logic [31:0] delay_line;
  logic [2:0]  fill;
  logic [23:0] assembly;
  logic [1:0]  assembled;
  logic [31:0] pending;
  logic        pending_valid;
  logic        error, oversize, drop, at_limit, long_enough;

  logic        take, shift_out, flush, frame_end, has_tail, lost, good;
  logic [7:0]  out_byte;
  logic [31:0] tail_word;
  logic [1:0]  tail_top;

  mac_crc32 crc32 (.crc_in(crc), .data(in_d), .crc_out(crc_next));

  // The last four bytes of a frame are its FCS, so every byte waits in a
  // four-byte delay line and the ones still there at the end are dropped. The
  // last full word also waits (pending) until we know whether it ends the frame.
  assign take      = state == FRAME && in_dv && !at_limit;
  assign shift_out = take && fill == 3'd4;
  assign out_byte  = delay_line[7:0];
  assign flush     = shift_out && assembled == 2'd0 && pending_valid;
  assign frame_end = state == FRAME && !in_dv;
  assign has_tail  = assembled != 2'd0 || pending_valid;
  assign tail_word = assembled != 2'd0 ? {8'h00, assembly} : pending;
  assign tail_top  = assembled != 2'd0 ? assembled - 2'd1 : 2'd3;

  // A frame is lost if it started while the engine side was away, met a full
  // FIFO, or has nowhere to put its last word.
  assign lost = drop || !wr_run || ((flush || (frame_end && has_tail)) && !wr_room);
  assign good = !error && !oversize && long_enough && crc == CRC_RESIDUE;

  assign wr_en     = !lost && (flush || (frame_end && has_tail));
  assign wr_data   = flush ? {2'b00, 2'd3, pending} : {good, 1'b1, tail_top, tail_word};
  assign wr_commit = frame_end && has_tail && !lost;
  assign wr_drop   = frame_end && lost;

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      in_d          <= '0;
      in_dv         <= 1'b0;
      in_er         <= 1'b0;
      state         <= HUNT;
      crc           <= '1;
      byte_count    <= '0;
      delay_line    <= '0;
      fill          <= '0;
      assembly      <= '0;
      assembled     <= '0;
      pending       <= '0;
      pending_valid <= 1'b0;
      error         <= 1'b0;
      oversize      <= 1'b0;
      drop          <= 1'b0;
      at_limit      <= 1'b0;
      long_enough   <= 1'b0;
      rx_event      <= '0;
      fifo_en       <= 1'b0;
      fifo_commit   <= 1'b0;
      fifo_drop     <= 1'b0;
      fifo_data     <= '0;
    end else begin
      fifo_en     <= wr_en;
      fifo_commit <= wr_commit;
      fifo_drop   <= wr_drop;
      fifo_data   <= wr_data;

      in_d     <= grx_d;
      in_dv    <= grx_dv;
      in_er    <= grx_er;
      rx_event <= '0;

      unique case (state)
        HUNT: begin
          if (in_dv) begin
            if (in_er) begin
              state              <= SKIP;
              rx_event[EV_ERROR] <= 1'b1;
            end else if (in_d == 8'hD5) begin
              state         <= FRAME;
              crc           <= '1;
              byte_count    <= '0;
              fill          <= '0;
              assembled     <= '0;
              pending_valid <= 1'b0;
              error         <= 1'b0;
              oversize      <= 1'b0;
              at_limit      <= 1'b0;
              long_enough   <= 1'b0;
              drop          <= !wr_run;
            end else if (in_d != 8'h55) begin
              state <= SKIP;
            end
          end
        end

        FRAME: begin
          if (in_dv) begin
            crc        <= crc_next;
            byte_count <= byte_count + 11'(byte_count != '1);
            if (byte_count == 11'(MAX_BYTES - 1))  at_limit    <= 1'b1;
            if (byte_count == 11'(MIN_BYTES - 1))  long_enough <= 1'b1;
            error      <= error || in_er;
            drop       <= lost;
            if (!take) oversize <= 1'b1;
            if (take) begin
              delay_line <= {in_d, delay_line[31:8]};
              fill       <= fill + 3'(fill != 3'd4);
            end
            if (shift_out) begin
              if (flush) pending_valid <= 1'b0;
              unique case (assembled)
                2'd0: assembly[7:0]   <= out_byte;
                2'd1: assembly[15:8]  <= out_byte;
                2'd2: assembly[23:16] <= out_byte;
                default: begin
                  pending       <= {out_byte, assembly};
                  pending_valid <= 1'b1;
                end
              endcase
              assembled <= assembled + 1'b1;
            end
          end else begin
            state <= HUNT;
            if (lost)                                                rx_event[EV_OVERRUN] <= 1'b1;
            else if (error)                                          rx_event[EV_ERROR]   <= 1'b1;
            else if (oversize || !long_enough)                       rx_event[EV_LENGTH]  <= 1'b1;
            else if (crc != CRC_RESIDUE)                             rx_event[EV_FCS]     <= 1'b1;
            else                                                     rx_event[EV_GOOD]    <= 1'b1;
          end
        end

        SKIP: if (!in_dv) state <= HUNT;

        default: state <= HUNT;
      endcase
    end
  end

  // engine side
  logic fetched;

  assign rd_en   = rd_frame && !fetched || fetched && rd_run && !rd_data[34];
  assign rd_done = fetched && rd_run && rd_data[34];

  // If the handshake clears the FIFO under a frame being read, the frame is
  // closed at once with a last word marked bad.
  always_ff @(posedge clk_engine or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      fetched  <= 1'b0;
      rx_valid <= 1'b0;
      rx_data  <= '0;
      rx_last  <= 1'b0;
      rx_bytes <= '0;
      rx_good  <= 1'b0;
    end else begin
      fetched  <= rd_en && rd_run;
      rx_valid <= fetched;
      rx_data  <= '0;
      rx_last  <= 1'b0;
      rx_bytes <= '0;
      rx_good  <= 1'b0;
      if (fetched) begin
        rx_bytes <= 3'd4;
        rx_last  <= 1'b1;
        if (rd_run) begin
          rx_data <= rd_data[31:0];
          rx_last <= rd_data[34];
          if (rd_data[34]) rx_bytes <= {1'b0, rd_data[33:32]} + 3'd1;
          rx_good <= rd_data[34] && rd_data[35];
        end
      end
    end
  end

endmodule
