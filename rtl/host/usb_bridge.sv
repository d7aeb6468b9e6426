// Host port on an FT245-style USB FIFO in asynchronous mode, sampled in the
// engine clock. Every host command becomes one register-bus access and is
// answered in full before the next command byte is read. RD# and WR# strobes
// are timed by cycle counts, and RXF# and TXE# are synchronized.
//
// Host protocol
//
//   Command  Bytes from the host                   Reply
//   write    0x57, addr 15:8, addr 7:0,            0x06
//            data 31:24, 23:16, 15:8, 7:0
//   read     0x52, addr 15:8, addr 7:0             0x06, data 31:24, 23:16,
//                                                  15:8, 7:0
//   other    any other first byte                  0x15, and the next byte is
//                                                  taken as a command
//
// An access not acknowledged within 256 cycles of its strobe is answered
// with 0x15 alone. A command whose bytes stop coming for BYTE_TIMEOUT cycles
// is abandoned without a reply, and the next byte is taken as a command.
//
// FIFO timing, in ns. The figures are assumed (FT245R datasheet values, the
// slower where parts differ) and must be checked against the fitted part.
//
//   Parameter                          Assumed   Here (20 ns cycles)
//   RD# low pulse width                >= 50     80
//   RD# low to data valid              <= 50     sampled 80 after RD# falls
//   RD# high to RXF# high              <= 25     RXF# ignored for 100
//   RXF# high after a read             >= 80     (waited for)
//   WR# low pulse width                >= 50     80
//   data setup to WR# rising           >= 20     100, data driven 20 before WR# falls
//   data hold after WR# rising         >= 0      20
//   WR# high to TXE# high              <= 25     TXE# ignored for 100
module usb_bridge #(
  parameter int BYTE_TIMEOUT = 1 << 22
) (
  input  logic        clk,
  input  logic        rst_n,

  // FT245 pins
  input  logic [7:0]  usb_d_in,
  output logic [7:0]  usb_d_out,
  output logic        usb_d_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_siwu,

  // register bus master
  output logic [15:0] rb_addr,
  output logic        rb_wr,
  output logic        rb_rd,
  output logic [31:0] rb_wdata,
  input  logic [31:0] rb_rdata,
  input  logic        rb_ack
);

  localparam logic [7:0] CMD_WRITE = 8'h57;
  localparam logic [7:0] CMD_READ  = 8'h52;
  localparam logic [7:0] REPLY_ACK = 8'h06;
  localparam logic [7:0] REPLY_NAK = 8'h15;

  localparam int STROBE_CYCLES = 4;
  localparam int QUIET_CYCLES  = 5;
  localparam int ACK_TIMEOUT   = 256;
  localparam int IDLE_BITS     = $clog2(BYTE_TIMEOUT + 1);

  // send-immediate is not used
  assign usb_siwu = 1'b1;

  logic rxf_n, txe_n;

  sync_bit #(.RESET_VALUE(1'b1)) sync_rxf (.clk, .rst_n, .d(usb_rxf_n), .q(rxf_n));
  sync_bit #(.RESET_VALUE(1'b1)) sync_txe (.clk, .rst_n, .d(usb_txe_n), .q(txe_n));

  typedef enum logic [2:0] {COMMAND, ARGUMENTS, ACCESS, REPLY} cmd_state_e;
  typedef enum logic [2:0] {PINS_IDLE, READ_LOW, WRITE_SETUP, WRITE_LOW, WRITE_HOLD, QUIET} pin_state_e;

  cmd_state_e          cmd_state;
  pin_state_e          pin_state;
  logic [3:0]          timer;
  logic                byte_in;
  logic [7:0]          byte_value;
  logic                send_byte;
  logic                is_write;
  logic [2:0]          args_taken;
  logic [2:0]          reply_left;
  logic [39:0]         reply;
  logic [8:0]          wait_count;
  logic [IDLE_BITS-1:0] idle_count;

  assign send_byte = cmd_state == REPLY && reply_left != '0;

  // pin sequencing, one byte at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_state  <= PINS_IDLE;
      timer      <= '0;
      usb_rd_n   <= 1'b1;
      usb_wr_n   <= 1'b1;
      usb_d_oe   <= 1'b0;
      usb_d_out  <= '0;
      byte_in    <= 1'b0;
      byte_value <= '0;
    end else begin
      byte_in <= 1'b0;
      timer   <= timer + 1'b1;

      unique case (pin_state)
        PINS_IDLE: begin
          timer <= '0;
          if (send_byte && !txe_n) begin
            pin_state <= WRITE_SETUP;
            usb_d_out <= reply[39:32];
            usb_d_oe  <= 1'b1;
          end else if ((cmd_state == COMMAND || cmd_state == ARGUMENTS) && !rxf_n) begin
            pin_state <= READ_LOW;
            usb_rd_n  <= 1'b0;
          end
        end

        // The data pins are stable around this edge by the FIFO's own timing,
        // so they are registered here without a synchronizer.
        READ_LOW: begin
          if (timer == 4'(STROBE_CYCLES - 1)) begin
            pin_state  <= QUIET;
            timer      <= '0;
            usb_rd_n   <= 1'b1;
            byte_value <= usb_d_in;
            byte_in    <= 1'b1;
          end
        end

        WRITE_SETUP: begin
          pin_state <= WRITE_LOW;
          timer     <= '0;
          usb_wr_n  <= 1'b0;
        end

        WRITE_LOW: begin
          if (timer == 4'(STROBE_CYCLES - 1)) begin
            pin_state <= WRITE_HOLD;
            usb_wr_n  <= 1'b1;
          end
        end

        WRITE_HOLD: begin
          pin_state <= QUIET;
          timer     <= '0;
          usb_d_oe  <= 1'b0;
          usb_d_out <= '0;
        end

        // RXF# and TXE# are stale for a while after a strobe
        QUIET: begin
          if (timer == 4'(QUIET_CYCLES - 1)) pin_state <= PINS_IDLE;
        end

        default: pin_state <= PINS_IDLE;
      endcase
    end
  end

  // command decoding and the register access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_state  <= COMMAND;
      is_write   <= 1'b0;
      args_taken <= '0;
      reply_left <= '0;
      reply      <= '0;
      wait_count <= '0;
      idle_count <= '0;
      rb_addr    <= '0;
      rb_wdata   <= '0;
      rb_wr      <= 1'b0;
      rb_rd      <= 1'b0;
    end else begin
      rb_wr <= 1'b0;
      rb_rd <= 1'b0;

      unique case (cmd_state)
        COMMAND: begin
          idle_count <= '0;
          if (byte_in) begin
            if (byte_value == CMD_WRITE || byte_value == CMD_READ) begin
              cmd_state <= ARGUMENTS;
              is_write   <= byte_value == CMD_WRITE;
              args_taken <= '0;
            end else begin
              cmd_state  <= REPLY;
              reply      <= {REPLY_NAK, 32'd0};
              reply_left <= 3'd1;
            end
          end
        end

        ARGUMENTS: begin
          idle_count <= idle_count + 1'b1;
          if (byte_in) begin
            idle_count <= '0;
            args_taken <= args_taken + 1'b1;
            if (args_taken < 3'd2) rb_addr  <= {rb_addr[7:0], byte_value};
            else                   rb_wdata <= {rb_wdata[23:0], byte_value};
            if (args_taken == (is_write ? 3'd5 : 3'd1)) begin
              cmd_state  <= ACCESS;
              wait_count <= '0;
              rb_wr      <= is_write;
              rb_rd      <= !is_write;
            end
          end else if (idle_count == IDLE_BITS'(BYTE_TIMEOUT - 1)) begin
            cmd_state <= COMMAND;
          end
        end

        ACCESS: begin
          wait_count <= wait_count + 1'b1;
          if (rb_ack) begin
            cmd_state  <= REPLY;
            reply      <= {REPLY_ACK, rb_rdata};
            reply_left <= is_write ? 3'd1 : 3'd5;
          end else if (wait_count == 9'(ACK_TIMEOUT)) begin
            cmd_state  <= REPLY;
            reply      <= {REPLY_NAK, 32'd0};
            reply_left <= 3'd1;
          end
        end

        REPLY: begin
          if (pin_state == WRITE_SETUP) begin
            reply      <= reply << 8;
            reply_left <= reply_left - 1'b1;
          end
          if (reply_left == '0 && pin_state == PINS_IDLE) cmd_state <= COMMAND;
        end

        default: cmd_state <= COMMAND;
      endcase
    end
  end

endmodule
