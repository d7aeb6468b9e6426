// SDR SDRAM controller for one 256 Mbit x32 part (4 banks, 4,096 rows, 512 columns)
//
// Runs the power-up sequence, then serves one request at a time as a burst of
// eight words, keeping one row open per bank until a row miss or a refresh
// closes it. Writes that hit an open row follow each other with no idle cycle.
// Every pin output but the DQ enable is registered here and once more in the
// I/O cell; the DQ enable is registered here only and reaches the pins through
// general routing. Read data returns READ_LATENCY cycles after the READ leaves
// this module.
module sdram_ctrl #(
  // assumed part figures at 100 MHz, in clock cycles
  parameter int CAS_LATENCY      = 2,
  parameter int READ_LATENCY     = CAS_LATENCY + 4,
  parameter int T_RP             = 2,      // 20 ns
  parameter int T_RCD            = 2,      // 20 ns
  parameter int T_RAS            = 5,      // 42 ns
  parameter int T_RFC            = 7,      // 70 ns
  parameter int T_WR             = 2,      // 1 clock + 7 ns
  parameter int T_MRD            = 2,
  parameter int INIT_CYCLES      = 20000,  // 200 us of NOP after power-up
  parameter int INIT_REFRESHES   = 8,
  parameter int REFRESH_INTERVAL = 780     // 8,192 rows in 64 ms
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ready,

  // request, one burst of eight words at word address {addr, 3'b000}
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [19:0] req_addr,

  // write data, taken on every cycle with wr_take high
  input  logic [31:0] wr_data,
  output logic        wr_take,

  // read data, eight words in consecutive cycles
  output logic [31:0] rd_data,
  output logic        rd_valid,

  // pins, through the I/O cell registers
  output logic [11:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic [3:0]  sdram_dqm,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic        sdram_cke,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  // every wait below counts down from its figure less two
  if (T_RP < 2 || T_RCD < 2 || T_RFC < 2 || T_MRD < 2 || T_RAS < 1 || T_WR < 1 || READ_LATENCY < 2)
  begin : g_bad_timing
    $error("sdram_ctrl: a timing figure is below what the sequencer supports");
  end

  // commands as {ras_n, cas_n, we_n}
  localparam logic [2:0] CMD_NOP       = 3'b111;
  localparam logic [2:0] CMD_ACTIVE    = 3'b011;
  localparam logic [2:0] CMD_READ      = 3'b101;
  localparam logic [2:0] CMD_WRITE     = 3'b100;
  localparam logic [2:0] CMD_PRECHARGE = 3'b010;
  localparam logic [2:0] CMD_REFRESH   = 3'b001;
  localparam logic [2:0] CMD_MODE      = 3'b000;

  // burst length 8, sequential, programmed write bursts
  localparam logic [11:0] MODE_WORD = {5'b00000, 3'(CAS_LATENCY), 4'b0011};

  // The read burst must have left the bus a cycle before the first write
  // word, because the output enable rises a cycle ahead of that word.
  localparam int T_READ_BUS = CAS_LATENCY + 10;

  localparam int INIT_BITS = $clog2(INIT_CYCLES + 1);
  localparam int REF_BITS  = $clog2(REFRESH_INTERVAL + 1);

  typedef enum logic [2:0] {
    S_POWER_UP,
    S_INIT_REFRESH,
    S_INIT_MODE,
    S_IDLE,
    S_WAIT,
    S_WRITE,
    S_REFRESH
  } state_e;

  state_e state;
  state_e wait_next;
  logic [4:0] wait_count;
  logic [INIT_BITS-1:0] init_count;
  logic [3:0] init_refreshes;
  logic [REF_BITS-1:0] refresh_timer;
  logic refresh_due;
  logic [2:0] burst_count;
  logic [3:0] precharge_hold;

  // open rows
  logic [3:0]       bank_open;
  logic [3:0][11:0] bank_row;

  // request decode
  logic [1:0]  req_bank;
  logic [11:0] req_row;
  logic [5:0]  req_column;
  logic        row_hit;
  logic        row_miss;
  logic        issue;

  assign req_column = req_addr[5:0];
  assign req_bank   = req_addr[7:6];
  assign req_row    = req_addr[19:8];
  assign row_hit    = bank_open[req_bank] && bank_row[req_bank] == req_row;
  assign row_miss   = bank_open[req_bank] && bank_row[req_bank] != req_row;

  assign issue     = state == S_IDLE && !refresh_due && req_valid && row_hit;
  assign req_ready = issue;
  assign wr_take   = (issue && req_write) || state == S_WRITE;

  // refresh timer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      refresh_timer <= REF_BITS'(REFRESH_INTERVAL);
      refresh_due   <= 1'b0;
    end else begin
      if (refresh_timer == 0) refresh_timer <= REF_BITS'(REFRESH_INTERVAL);
      else                    refresh_timer <= refresh_timer - 1'b1;

      if (state == S_REFRESH)       refresh_due <= 1'b0;
      else if (refresh_timer == 0)  refresh_due <= ready;
    end

  // command sequencer
  logic [2:0] command;
  logic       write_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= S_POWER_UP;
      wait_next      <= S_IDLE;
      wait_count     <= '0;
      init_count     <= INIT_BITS'(INIT_CYCLES);
      init_refreshes <= '0;
      burst_count    <= '0;
      precharge_hold <= '0;
      bank_open      <= '0;
      bank_row       <= '0;
      ready          <= 1'b0;
      command        <= CMD_NOP;
      write_data     <= 1'b0;
      sdram_cs_n     <= 1'b1;
      sdram_cke      <= 1'b0;
      sdram_a        <= '0;
      sdram_ba       <= '0;
      sdram_dqm      <= 4'hF;
      sdram_dq_out   <= '0;
    end else begin
      command    <= CMD_NOP;
      write_data <= 1'b0;
      sdram_cs_n <= 1'b0;
      sdram_cke  <= 1'b1;
      if (precharge_hold != 0) precharge_hold <= precharge_hold - 1'b1;

      unique case (state)

        // power-up wait and mode setting
        S_POWER_UP:
          if (init_count == 0) begin
            command    <= CMD_PRECHARGE;
            sdram_a    <= 12'h400;
            state      <= S_WAIT;
            wait_count <= 5'(T_RP - 2);
            wait_next  <= S_INIT_REFRESH;
          end else begin
            init_count <= init_count - 1'b1;
          end

        S_INIT_REFRESH: begin
          command        <= CMD_REFRESH;
          init_refreshes <= init_refreshes + 1'b1;
          state          <= S_WAIT;
          wait_count     <= 5'(T_RFC - 2);
          if (init_refreshes == 4'(INIT_REFRESHES - 1)) wait_next <= S_INIT_MODE;
          else                                           wait_next <= S_INIT_REFRESH;
        end

        S_INIT_MODE: begin
          command    <= CMD_MODE;
          sdram_a    <= MODE_WORD;
          sdram_ba   <= 2'b00;
          state      <= S_WAIT;
          wait_count <= 5'(T_MRD - 2);
          wait_next  <= S_IDLE;
          ready      <= 1'b1;
          sdram_dqm  <= 4'h0;
        end

        // one decision a cycle
        S_IDLE:
          if (refresh_due) begin
            if (bank_open == 0) begin
              command    <= CMD_REFRESH;
              state      <= S_REFRESH;
              wait_count <= 5'(T_RFC - 2);
            end else if (precharge_hold == 0) begin
              command    <= CMD_PRECHARGE;
              sdram_a    <= 12'h400;
              bank_open  <= '0;
              state      <= S_WAIT;
              wait_count <= 5'(T_RP - 2);
              wait_next  <= S_IDLE;
            end
          end else if (issue) begin
            sdram_a  <= {3'b000, req_column, 3'b000};
            sdram_ba <= req_bank;
            if (req_write) begin
              command      <= CMD_WRITE;
              write_data   <= 1'b1;
              sdram_dq_out <= wr_data;
              burst_count  <= 3'd1;
              state        <= S_WRITE;
            end else begin
              command    <= CMD_READ;
              state      <= S_WAIT;
              wait_count <= 5'(T_READ_BUS - 2);
              wait_next  <= S_IDLE;
            end
          end else if (req_valid && row_miss) begin
            if (precharge_hold == 0) begin
              command              <= CMD_PRECHARGE;
              sdram_a              <= 12'h000;
              sdram_ba             <= req_bank;
              bank_open[req_bank]  <= 1'b0;
              state                <= S_WAIT;
              wait_count           <= 5'(T_RP - 2);
              wait_next            <= S_IDLE;
            end
          end else if (req_valid) begin
            command             <= CMD_ACTIVE;
            sdram_a             <= req_row;
            sdram_ba            <= req_bank;
            bank_open[req_bank] <= 1'b1;
            bank_row[req_bank]  <= req_row;
            precharge_hold      <= 4'(T_RAS - 1);
            state               <= S_WAIT;
            wait_count          <= 5'(T_RCD - 2);
            wait_next           <= S_IDLE;
          end

        // words 1 to 7 of a write burst
        S_WRITE: begin
          write_data     <= 1'b1;
          sdram_dq_out   <= wr_data;
          burst_count    <= burst_count + 1'b1;
          if (precharge_hold <= 4'(T_WR)) precharge_hold <= 4'(T_WR - 1);
          if (burst_count == 3'd7) state <= S_IDLE;
        end

        S_REFRESH:
          if (wait_count == 0) state <= S_IDLE;
          else                 wait_count <= wait_count - 1'b1;

        // S_WAIT: a command's minimum spacing
        default:
          if (wait_count == 0) state <= wait_next;
          else                 wait_count <= wait_count - 1'b1;

      endcase
    end

  assign {sdram_ras_n, sdram_cas_n, sdram_we_n} = command;

  // The top registers dq_out in the I/O cell but drives the tristate enable
  // from this fabric flip-flop. The enable rises a cycle before the first word
  // reaches the pad, while the bus is idle, so the first word does not wait
  // for the enable's route to the pad, and it falls after the last word.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sdram_dq_oe <= 1'b0;
    else        sdram_dq_oe <= wr_take || write_data;

  // read capture
  logic [READ_LATENCY-1:0] read_pipe;
  logic [2:0]              read_words;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_pipe  <= '0;
      read_words <= '0;
      rd_valid   <= 1'b0;
      rd_data    <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], issue && !req_write};
      rd_valid  <= read_pipe[READ_LATENCY-1] || read_words != 0;
      rd_data   <= sdram_dq_in;
      if (read_pipe[READ_LATENCY-1]) read_words <= 3'd7;
      else if (read_words != 0)      read_words <= read_words - 1'b1;
    end

endmodule
