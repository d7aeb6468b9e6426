// SDRAM side of the trace: burst assembly, circular write address and host reads
module trace_store #(
  parameter int BUFFER_WORDS = 8388560   // 104,857 groups of 80 words
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        idle,

  // trace words from the engine, start marks word 0 of a new recording
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic        word_start,
  input  logic        word_active,

  // host reads, one word each
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [22:0] read_addr,
  output logic        reply_valid,
  output logic [31:0] reply_data,

  // controller
  input  logic        ctrl_ready,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [19:0] req_addr,
  output logic [31:0] wr_data,
  input  logic        wr_take,
  input  logic [31:0] rd_data,
  input  logic        rd_valid
);

  // burst buffer
  // Filling and draining are the same shift towards word 0, so the buffer
  // needs no multiplexer. The drain shift runs a cycle behind the
  // controller's take, which keeps the take off the enable of 256 flops, and
  // the word after the head is offered meanwhile.
  logic [7:0][31:0] burst;
  logic [3:0]       filled;
  logic             draining;
  logic             take_late;
  logic [2:0]       shifted;
  logic             accept;
  logic             shift;
  logic [22:0]      write_addr;

  assign word_ready = !draining && filled != 4'd8;
  assign accept     = word_valid && word_ready;
  assign shift      = accept || take_late;
  assign wr_data    = take_late ? burst[1] : burst[0];

  always_ff @(posedge clk)
    if (shift) burst <= {word_data, burst[7:1]};

  // request, host reads first
  logic       request_open;
  logic       reading;
  logic [2:0] read_word;
  logic [2:0] reply_count;
  logic       load_read;
  logic       load_write;

  assign load_read  = ctrl_ready && !request_open && !draining && !reading && read_valid;
  assign load_write = ctrl_ready && !request_open && !draining && !reading && !read_valid && filled == 4'd8;
  assign read_ready = load_read;
  assign req_valid  = request_open;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      filled       <= '0;
      draining     <= 1'b0;
      take_late    <= 1'b0;
      shifted      <= '0;
      write_addr   <= '0;
      request_open <= 1'b0;
      req_write    <= 1'b0;
      req_addr     <= '0;
      reading      <= 1'b0;
      read_word    <= '0;
      reply_count  <= '0;
      reply_valid  <= 1'b0;
      reply_data   <= '0;
    end else begin
      take_late   <= wr_take;
      reply_valid <= 1'b0;

      // Word 0 of a recording restarts the address. It always arrives on an
      // empty buffer, because a flush of the crossing empties a partial one.
      if (accept) begin
        filled <= filled + 1'b1;
        if (word_start) write_addr <= '0;
      end else if (!word_active && !draining && !request_open) begin
        filled <= '0;
      end

      if (load_read) begin
        request_open <= 1'b1;
        req_write    <= 1'b0;
        req_addr     <= read_addr[22:3];
        read_word    <= read_addr[2:0];
      end
      if (load_write) begin
        request_open <= 1'b1;
        req_write    <= 1'b1;
        req_addr     <= write_addr[22:3];
      end

      if (request_open && req_ready) begin
        request_open <= 1'b0;
        if (req_write) draining <= 1'b1;
        else begin
          reading     <= 1'b1;
          reply_count <= '0;
        end
      end

      if (take_late) begin
        shifted <= shifted + 1'b1;
        if (shifted == 3'd7) begin
          draining   <= 1'b0;
          filled     <= '0;
          write_addr <= (write_addr == 23'(BUFFER_WORDS - 8)) ? '0 : write_addr + 23'd8;
        end
      end

      if (rd_valid) begin
        reply_count <= reply_count + 1'b1;
        if (reply_count == read_word) begin
          reply_valid <= 1'b1;
          reply_data  <= rd_data;
        end
        if (reply_count == 3'd7) reading <= 1'b0;
      end
    end

  // registered, because it crosses to the engine through a synchronizer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) idle <= 1'b1;
    else        idle <= filled == 0 && !draining && !request_open && !accept;

endmodule
