// Dual-clock frame FIFO of the MAC.
// The writer stores a frame at a speculative pointer and commits it whole, so
// the reader only ever sees complete frames, and a frame that cannot be kept is
// dropped by moving the pointer back to the last commit. Only the read pointer
// and the count of committed frames cross, both Gray coded. A reset of either
// side clears both sides through the mac_link handshake before any transfer.
module mac_fifo #(
  parameter int WIDTH      = 36,
  parameter int ADDR_BITS  = 9,
  parameter int FREE_WORDS = 2,
  parameter bit SEEN_STAGE = 1'b0,
  parameter bit ROOM_STAGE = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  output logic             wr_run,
  output logic             wr_clear,
  output logic             wr_room,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_commit,
  input  logic             wr_drop,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_run,
  output logic             rd_clear,
  output logic             rd_frame,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_done
);

  localparam int PTR_BITS = ADDR_BITS + 1;
  localparam int DEPTH    = 1 << ADDR_BITS;

  // reset handshake
  logic wr_req, wr_ack, rd_req, rd_ack;

  mac_link link_wr (
    .clk(wr_clk), .rst_n(wr_rst_n), .peer_req(rd_req), .peer_ack(rd_ack),
    .req(wr_req), .ack(wr_ack), .run(wr_run), .clear(wr_clear)
  );

  mac_link link_rd (
    .clk(rd_clk), .rst_n(rd_rst_n), .peer_req(wr_req), .peer_ack(wr_ack),
    .req(rd_req), .ack(rd_ack), .run(rd_run), .clear(rd_clear)
  );

  // Pointers and counts have no reset of their own. A domain reset leaves them
  // alone and they are cleared only under the handshake, while the other side
  // cannot use them, so a reset never shows the peer a multi-bit jump. For the
  // same reason the source registers of the Gray crossings are not reset.
  logic [PTR_BITS-1:0] wr_ptr, wr_commit_ptr, wr_frames, wr_seen_rd_ptr;
  logic [PTR_BITS-1:0] rd_ptr, rd_done_count, rd_seen_frames;
  logic [PTR_BITS-1:0] rd_seen_gray, wr_seen_gray;
  logic                write;

  gray_sync #(.WIDTH(PTR_BITS)) frames_sync (
    .src_clk(wr_clk), .src_rst_n(1'b1), .src_count(wr_frames),
    .dst_clk(rd_clk), .dst_rst_n(rd_rst_n), .dst_gray(rd_seen_gray), .dst_count(rd_seen_frames)
  );

  gray_sync #(.WIDTH(PTR_BITS)) pointer_sync (
    .src_clk(rd_clk), .src_rst_n(1'b1), .src_count(rd_ptr),
    .dst_clk(wr_clk), .dst_rst_n(wr_rst_n), .dst_gray(wr_seen_gray), .dst_count(wr_seen_rd_ptr)
  );

  // write side
  assign write = wr_run && wr_en && wr_room;

  // Room is registered for timing, so it lags the writes by a cycle or two.
  // It therefore asks for FREE_WORDS free words, which must cover the writes
  // that the user can make before room falls.
  logic [PTR_BITS-1:0] wr_seen_decoded, wr_seen_rd_ptr_q;

  // At 125 MHz the ripple decode of the synchronized pointer can be the write
  // side's longest path, so the receive FIFO splits it at groups of four bits
  // over two registers.
  if (ROOM_STAGE) begin : g_room_stage
    logic [PTR_BITS-1:0] wr_seen_part, wr_seen_part_q;

    // parity from each bit up to the top of its group
    always_comb
      for (int i = 0; i < PTR_BITS; i++) begin
        wr_seen_part[i] = 1'b0;
        for (int j = 0; j < PTR_BITS; j++)
          if (j >= i && j / 4 == i / 4)
            wr_seen_part[i] = wr_seen_part[i] ^ wr_seen_gray[j];
      end

    always_ff @(posedge wr_clk)
      wr_seen_part_q <= wr_seen_part;

    // add the whole parity of every group above
    always_comb
      for (int i = 0; i < PTR_BITS; i++) begin
        wr_seen_decoded[i] = wr_seen_part_q[i];
        for (int j = 0; j < PTR_BITS; j += 4)
          if (j / 4 > i / 4)
            wr_seen_decoded[i] = wr_seen_decoded[i] ^ wr_seen_part_q[j];
      end
  end else begin : g_room_direct
    assign wr_seen_decoded = wr_seen_rd_ptr;
  end

  // The stage shows this side a read pointer one cycle older. The reader's
  // pointer only moves forward between clears, so an older value understates
  // the free space and room can rise late but never early.
  always_ff @(posedge wr_clk) begin
    wr_seen_rd_ptr_q <= wr_seen_decoded;
    wr_room          <= PTR_BITS'(wr_ptr - wr_seen_rd_ptr_q) <= PTR_BITS'(DEPTH - FREE_WORDS);
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr        <= '0;
      wr_commit_ptr <= '0;
      wr_frames     <= '0;
    end else if (wr_run) begin
      if (wr_drop) begin
        wr_ptr <= wr_commit_ptr;
      end else begin
        wr_ptr <= wr_ptr + PTR_BITS'(write);
        if (wr_commit) begin
          wr_commit_ptr <= wr_ptr + PTR_BITS'(write);
          wr_frames     <= wr_frames + 1'b1;
        end
      end
    end
  end

  // read side, with the frame count registered for timing
  logic                rd_pending;
  logic [PTR_BITS-1:0] rd_seen_compare;

  assign rd_frame = rd_run && rd_pending;

  // At 125 MHz the Gray decode and the compare do not fit one cycle, so the
  // transmit FIFO registers the decoded count first. A count seen a cycle late
  // only starts a frame a cycle later.
  if (SEEN_STAGE) begin : g_seen_stage
    always_ff @(posedge rd_clk)
      rd_seen_compare <= rd_seen_frames;
  end else begin : g_seen_direct
    assign rd_seen_compare = rd_seen_frames;
  end

  always_ff @(posedge rd_clk)
    rd_pending <= rd_seen_compare != rd_done_count + PTR_BITS'(rd_done);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr        <= '0;
      rd_done_count <= '0;
    end else if (rd_run) begin
      rd_ptr        <= rd_ptr + PTR_BITS'(rd_en);
      rd_done_count <= rd_done_count + PTR_BITS'(rd_done);
    end
  end

  ram_dc_ebr #(
    .WIDTH(WIDTH),
    .ADDR_BITS(ADDR_BITS)
  ) ram (
    .wr_clk,
    .wr_en(write),
    .wr_addr(wr_ptr[ADDR_BITS-1:0]),
    .wr_data,
    .rd_clk,
    .rd_en(rd_en && rd_run),
    .rd_addr(rd_ptr[ADDR_BITS-1:0]),
    .rd_data
  );

  logic unused;
  assign unused = ^{rd_seen_gray, wr_seen_gray, wr_seen_rd_ptr};

endmodule
