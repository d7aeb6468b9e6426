// Injection buffer: up to 256 host-loaded blocks that replace one client's blocks
//
// The next block to inject always waits in a register, so the bus multiplexer
// outside picks it in the same cycle as the real block it replaces and the
// latency is the same with injection on or off. An entry is two words of one
// block RAM, and the host loads it through three data registers.
module inject (
  input  logic        clk,
  input  logic        rst_n,

  // registers, offset in bytes within the injector
  input  logic [4:0]  reg_offset,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_done,

  // one block of the selected client passes this cycle
  input  logic        pass,
  output logic        active,
  output logic [67:0] block
);

  localparam logic [4:0] R_CTRL   = 5'h00;
  localparam logic [4:0] R_LENGTH = 5'h04;
  localparam logic [4:0] R_ENTRY  = 5'h08;
  localparam logic [4:0] R_DATA0  = 5'h0C;
  localparam logic [4:0] R_DATA1  = 5'h10;
  localparam logic [4:0] R_DATA2  = 5'h14;

  localparam logic [1:0] MODE_OFF    = 2'd0;
  localparam logic [1:0] MODE_ONCE   = 2'd1;
  localparam logic [1:0] MODE_REPEAT = 2'd2;

  // host registers
  logic [1:0]  mode;
  logic [8:0]  length;
  logic [7:0]  entry;
  logic [67:0] data;
  logic        late;

  // playing state
  logic [8:0]  run_length;
  logic [7:0]  position;
  logic [8:0]  played;
  logic        loaded;
  logic        first;

  // RAM sequencing: prefetch of the next block has priority over the host
  typedef enum logic [2:0] {
    F_IDLE,
    F_NEXT_LOW,
    F_NEXT_HIGH,
    F_HOST_LOW,
    F_HOST_HIGH,
    F_STORE_HIGH
  } fetch_e;

  fetch_e      fetch;
  fetch_e      ram_read_lag;
  logic        host_fetch;
  logic        host_store;
  logic        ram_write;
  logic [8:0]  ram_write_addr;
  logic [35:0] ram_write_data;
  logic        ram_read;
  logic [8:0]  ram_read_addr;
  logic [35:0] ram_read_data;
  logic        next_due;
  logic        finished;
  logic        restart;

  assign restart  = reg_write && reg_offset == R_CTRL;
  assign finished = mode == MODE_ONCE && played == run_length;
  assign active   = loaded && ((mode == MODE_ONCE && !finished) || mode == MODE_REPEAT);

  always_comb begin
    ram_read      = 1'b0;
    ram_read_addr = {position, 1'b0};
    unique case (fetch)
      F_NEXT_LOW:  ram_read = 1'b1;
      F_NEXT_HIGH: begin
        ram_read      = 1'b1;
        ram_read_addr = {position, 1'b1};
      end
      F_HOST_LOW: begin
        ram_read      = 1'b1;
        ram_read_addr = {entry, 1'b0};
      end
      F_HOST_HIGH: begin
        ram_read      = 1'b1;
        ram_read_addr = {entry, 1'b1};
      end
      default: ;
    endcase
  end

  assign ram_write      = (fetch == F_IDLE && !next_due && host_store) || fetch == F_STORE_HIGH;
  assign ram_write_addr = {entry, fetch == F_STORE_HIGH};
  assign ram_write_data = fetch == F_STORE_HIGH ? {4'd0, data[67:36]} : data[35:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode       <= MODE_OFF;
      length     <= 9'd1;
      run_length <= 9'd1;
      entry      <= '0;
      data       <= '0;
      late       <= 1'b0;
      position   <= '0;
      played     <= '0;
      loaded     <= 1'b0;
      first      <= 1'b0;
      fetch      <= F_IDLE;
      host_fetch <= 1'b0;
      host_store <= 1'b0;
      next_due   <= 1'b0;
      block      <= '0;
      reg_done   <= 1'b0;
    end else begin
      // A control write is acknowledged once entry 0 is ready, and entry
      // loads and stores once they are done, so the host can rely on them.
      reg_done <= reg_write && !(reg_offset == R_CTRL && reg_wdata[1:0] != MODE_OFF)
                  && reg_offset != R_ENTRY && reg_offset != R_DATA2;

      // host writes
      if (reg_write)
        unique case (reg_offset)
          // a run keeps the length of its control write
          R_CTRL: begin
            mode       <= reg_wdata[1:0];
            run_length <= length;
            position   <= '0;
            played     <= '0;
            loaded     <= 1'b0;
            first      <= reg_wdata[1:0] != MODE_OFF;
            next_due   <= reg_wdata[1:0] != MODE_OFF;
            if (reg_wdata[8]) late <= 1'b0;
          end
          R_LENGTH: length <= (reg_wdata[8:0] == 0) ? 9'd1 : (reg_wdata[8:0] > 9'd256) ? 9'd256 : reg_wdata[8:0];
          R_ENTRY: begin
            entry      <= reg_wdata[7:0];
            host_fetch <= 1'b1;
          end
          R_DATA0: data[31:0]  <= reg_wdata;
          R_DATA1: data[63:32] <= reg_wdata;
          R_DATA2: begin
            data[67:64] <= reg_wdata[3:0];
            host_store  <= 1'b1;
          end
          default: ;
        endcase

      unique case (fetch)
        F_IDLE:
          if (next_due) begin
            fetch    <= F_NEXT_LOW;
            next_due <= 1'b0;
          end else if (host_store) begin
            fetch <= F_STORE_HIGH;
          end else if (host_fetch) begin
            fetch      <= F_HOST_LOW;
            host_fetch <= 1'b0;
          end
        F_NEXT_LOW:  fetch <= F_NEXT_HIGH;
        F_NEXT_HIGH: begin
          block[35:0] <= ram_read_data;
          fetch       <= F_IDLE;
        end
        F_HOST_LOW:  fetch <= F_HOST_HIGH;
        F_HOST_HIGH: begin
          data[35:0] <= ram_read_data;
          fetch      <= F_IDLE;
        end
        F_STORE_HIGH: begin
          reg_done   <= 1'b1;
          host_store <= 1'b0;
          entry      <= entry + 1'b1;
          fetch      <= F_IDLE;
        end
        default: fetch <= F_IDLE;
      endcase

      // Read data lag the address by one cycle. A block fetched before a
      // control write, or while one was pending, is not loaded, and the fetch
      // that the write asked for acknowledges it.
      if (fetch == F_IDLE && ram_read_lag == F_NEXT_HIGH) begin
        block[67:36] <= ram_read_data[31:0];
        loaded       <= !next_due && !restart;
        if (first && !next_due && !restart) reg_done <= 1'b1;
      end
      if (fetch == F_IDLE && ram_read_lag == F_HOST_HIGH) begin
        data[67:36] <= ram_read_data[31:0];
        reg_done    <= 1'b1;
      end

      // a block was replaced, fetch the one after it, unless a control write
      // restarts the injection in the same cycle
      if (pass && active && !restart) begin
        played   <= played + 1'b1;
        position <= (9'(position) + 9'd1 == run_length) ? 8'd0 : position + 1'b1;
        loaded   <= 1'b0;
        next_due <= 1'b1;
        first    <= 1'b0;
      end

      // a block passed while the next one was still being fetched
      if (pass && mode != MODE_OFF && !finished && !loaded && !first) late <= 1'b1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ram_read_lag <= F_IDLE;
    else        ram_read_lag <= fetch;

  // register read-back
  always_comb
    unique case (reg_offset)
      R_CTRL:   reg_rdata = {23'd0, late, active, 5'd0, mode};
      R_LENGTH: reg_rdata = {23'd0, length};
      R_ENTRY:  reg_rdata = {24'd0, entry};
      R_DATA0:  reg_rdata = data[31:0];
      R_DATA1:  reg_rdata = data[63:32];
      R_DATA2:  reg_rdata = {28'd0, data[67:64]};
      default:  reg_rdata = '0;
    endcase

  ram_sdp_pw #(.WIDTH(36), .DEPTH(512)) entries (
    .clk     (clk),
    .wr_en   (ram_write),
    .wr_addr (ram_write_addr),
    .wr_data (ram_write_data),
    .rd_en   (ram_read),
    .rd_addr (ram_read_addr),
    .rd_data (ram_read_data)
  );

endmodule
