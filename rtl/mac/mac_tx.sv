// MAC transmitter with its store-and-forward FIFO.
// The engine writes frame words into a mac_fifo, and the GMII side starts a
// frame only once the whole frame has been committed, so it never underruns.
// It sends the preamble and SFD, the frame padded to 60 bytes, the FCS and a
// gap of 12 bytes. A frame longer than MAX_WORDS words is dropped whole.
module mac_tx #(
  parameter int ADDR_BITS = 9,
  parameter int MAX_WORDS = 380
) (
  input  logic        clk_engine,
  input  logic        rst_engine_n,
  input  logic [31:0] tx_data,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic        tx_last,
  input  logic [2:0]  tx_bytes,
  output logic        engine_run,

  input  logic        clk_eth_tx,
  input  logic        rst_eth_tx_n,
  output logic [7:0]  gtx_d,
  output logic        gtx_en,
  output logic        gtx_er,
  output logic        frame_sent,
  output logic        eth_clear
);

  localparam int COUNT_BITS = $clog2(MAX_WORDS + 1);
  localparam int MIN_BYTES  = 60;

  // a frame must fit whole, or store-and-forward would deadlock
  if (MAX_WORDS > (1 << ADDR_BITS) - 2) begin : too_small
    $error("mac_tx: MAX_WORDS does not fit the FIFO");
  end

  // FIFO word: [34] last, [33:32] bytes - 1, [31:0] data
  logic        wr_run, wr_clear, wr_room, wr_en, wr_commit, wr_drop;
  logic [35:0] wr_data;
  logic        rd_run, rd_frame, rd_en, rd_done;
  logic [35:0] rd_data;

  mac_fifo #(
    .WIDTH(36),
    .ADDR_BITS(ADDR_BITS),
    .SEEN_STAGE(1'b1)
  ) fifo (
    .wr_clk(clk_engine), .wr_rst_n(rst_engine_n), .wr_run, .wr_clear,
    .wr_room, .wr_en, .wr_data, .wr_commit, .wr_drop,
    .rd_clk(clk_eth_tx), .rd_rst_n(rst_eth_tx_n), .rd_run, .rd_clear(eth_clear),
    .rd_frame, .rd_en, .rd_data, .rd_done
  );

  assign engine_run = wr_run;

  // tx_bytes is 1 to 4, so bits 1:0 minus one give the last byte lane
  logic unused;
  assign unused = ^{wr_clear, tx_bytes[2], rd_data[35]};

  // engine side
  logic                  in_frame, discard, accept, store, too_long;
  logic [COUNT_BITS-1:0] word_count;

  assign tx_ready  = wr_run && (discard || wr_room);
  assign accept    = tx_valid && tx_ready;
  assign store     = accept && !discard;
  assign too_long  = store && !tx_last && word_count == COUNT_BITS'(MAX_WORDS - 1);
  assign wr_en     = store && !too_long;
  assign wr_commit = store && tx_last;
  assign wr_drop   = too_long;
  assign wr_data   = {1'b0, tx_last, tx_bytes[1:0] - 2'd1, tx_data};

  // A handshake that clears the FIFO in mid-frame leaves the encapsulator
  // holding the rest of that frame, so the rest is taken and thrown away.
  always_ff @(posedge clk_engine or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      in_frame   <= 1'b0;
      discard    <= 1'b0;
      word_count <= '0;
    end else if (!wr_run) begin
      discard    <= discard || in_frame;
      word_count <= '0;
    end else if (accept) begin
      in_frame   <= !tx_last;
      word_count <= tx_last ? '0 : word_count + COUNT_BITS'(store);
      if (tx_last)       discard <= 1'b0;
      else if (too_long) discard <= 1'b1;
    end
  end

  // GMII side
  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} tx_state_e;

  tx_state_e   state;
  logic [3:0]  count;
  logic        reading, fetched, landed;
  logic [34:0] landing;
  logic        cur_loaded, cur_last, nxt_valid, nxt_last;
  logic [1:0]  cur_top, nxt_top, byte_index;
  logic [31:0] cur_word, nxt_word, fcs;
  logic [31:0] crc, crc_next;
  logic [5:0]  byte_count;
  logic [7:0]  tx_byte;
  logic        word_end;

  assign rd_en   = rd_run && reading && !fetched && !landed && !nxt_valid;
  assign tx_byte = state == PAD ? 8'h00 : cur_word[8*byte_index +: 8];

  assign word_end = byte_index == (cur_last ? cur_top : 2'd3);

  mac_crc32 crc32 (.crc_in(crc), .data(tx_byte), .crc_out(crc_next));

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      state      <= GAP;
      count      <= '0;
      reading    <= 1'b0;
      fetched    <= 1'b0;
      landed     <= 1'b0;
      landing    <= '0;
      cur_word   <= '0;
      cur_top    <= '0;
      cur_last   <= 1'b0;
      cur_loaded <= 1'b0;
      nxt_word   <= '0;
      nxt_top    <= '0;
      nxt_last   <= 1'b0;
      nxt_valid  <= 1'b0;
      byte_index <= '0;
      byte_count <= '0;
      crc        <= '1;
      fcs        <= '0;
      rd_done    <= 1'b0;
      frame_sent <= 1'b0;
      gtx_d      <= '0;
      gtx_en     <= 1'b0;
      gtx_er     <= 1'b0;
    end else begin
      rd_done    <= 1'b0;
      frame_sent <= 1'b0;
      fetched    <= rd_en;

      // The RAM output is slow, so every word lands in a register first and
      // then goes to cur (the first word of a frame) or nxt.
      landed  <= fetched;
      landing <= rd_data[34:0];
      if (landed && (state == PREAMBLE || state == DATA)) begin
        if (!cur_loaded) begin
          cur_word   <= landing[31:0];
          cur_top    <= landing[33:32];
          cur_last   <= landing[34];
          cur_loaded <= 1'b1;
        end else begin
          nxt_word  <= landing[31:0];
          nxt_top   <= landing[33:32];
          nxt_last  <= landing[34];
          nxt_valid <= 1'b1;
        end
        if (landing[34]) reading <= 1'b0;
      end

      unique case (state)
        IDLE: begin
          gtx_d  <= '0;
          gtx_en <= 1'b0;
          gtx_er <= 1'b0;
          if (rd_frame) begin
            state      <= PREAMBLE;
            count      <= '0;
            reading    <= 1'b1;
            cur_loaded <= 1'b0;
            nxt_valid  <= 1'b0;
            byte_index <= '0;
            byte_count <= '0;
            crc        <= '1;
          end
        end

        PREAMBLE: begin
          gtx_en <= 1'b1;
          gtx_d  <= count == 4'd7 ? 8'hD5 : 8'h55;
          count  <= count + 1'b1;
          if (count == 4'd7) state <= DATA;
        end

        DATA, PAD: begin
          gtx_en     <= 1'b1;
          gtx_d      <= tx_byte;
          crc        <= crc_next;
          byte_count <= byte_count + 6'(byte_count != 6'd63);
          fcs        <= ~crc_next;
          count      <= '0;
          if (state == PAD) begin
            if (byte_count == 6'(MIN_BYTES - 1)) state <= FCS;
          end else if (word_end) begin
            byte_index <= '0;
            if (cur_last) begin
              rd_done <= 1'b1;
              if (byte_count < 6'(MIN_BYTES - 1)) state <= PAD;
              else                                state <= FCS;
            end else begin
              cur_word  <= nxt_word;
              cur_top   <= nxt_top;
              cur_last  <= nxt_last;
              nxt_valid <= 1'b0;
            end
          end else begin
            byte_index <= byte_index + 1'b1;
          end
        end

        FCS: begin
          gtx_en <= 1'b1;
          gtx_d  <= fcs[7:0];
          fcs    <= fcs >> 8;
          count  <= count + 1'b1;
          if (count == 4'd3) begin
            state      <= GAP;
            count      <= '0;
            frame_sent <= 1'b1;
          end
        end

        GAP: begin
          gtx_d  <= '0;
          gtx_en <= 1'b0;
          gtx_er <= 1'b0;
          count  <= count + 1'b1;
          if (count == 4'd10) state <= IDLE;
        end

        default: state <= GAP;
      endcase

      // A handshake in mid-frame clears the FIFO under the frame, so the frame
      // is ended with one error byte and the far end discards it.
      if (!rd_run && state != IDLE && state != GAP) begin
        state      <= GAP;
        count      <= '0;
        reading    <= 1'b0;
        nxt_valid  <= 1'b0;
        rd_done    <= 1'b0;
        frame_sent <= 1'b0;
        gtx_d      <= '0;
        gtx_en     <= 1'b1;
        gtx_er     <= 1'b1;
      end
    end
  end

endmodule
