// Ten playout units and the wide-mode lane fan-out
//
// In narrow mode unit u plays client u on lane u. In wide mode unit 0 reads the
// bonded client's slots and schedules groups of ten records, and every lane
// follows unit 0's control. The array reduces the lanes' status for unit 0 so
// that a group is scheduled, and a word is read, only when every lane can take
// its part.
module playout_array
  import ple_pkg::*;
  import playout_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // only the playout fields of cfg and timebase bits 47:16 are used
  // verilator lint_off UNUSEDSIGNAL
  input  cfg_t                                  cfg,
  input  logic [TB_BITS-1:0]                    tb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]                           eg_lc,

  // jitter buffer
  input  logic [NUM_CLIENTS-1:0]                client_acq,
  input  logic [NUM_CLIENTS-1:0]                client_restart,
  output logic [NUM_CLIENTS-1:0]                rd_req,
  output logic [NUM_CLIENTS-1:0][2:0]           rd_word,
  output logic [NUM_CLIENTS-1:0]                rd_last,
  input  logic [NUM_CLIENTS-1:0]                rd_gnt,
  input  logic                                  rsp_valid,
  input  logic [3:0]                            rsp_unit,
  input  logic [2:0]                            rsp_word,
  input  jword_t                                rsp_data,
  input  logic                                  rsp_ok,

  // egress lanes
  output logic [NUM_LANES-1:0]                  eg_valid,
  input  logic [NUM_LANES-1:0]                  eg_ready,
  output logic [NUM_LANES-1:0][15:0]            eg_start,
  output blk_t [NUM_LANES-1:0]                  eg_blk,

  // counters, late hand-overs per lane
  output logic [NUM_CLIENTS-1:0][31:0]          cnt_data,
  output logic [NUM_CLIENTS-1:0][31:0]          cnt_lost,
  output logic [NUM_CLIENTS-1:0][15:0]          cnt_late,
  output logic [NUM_CLIENTS-1:0][23:0]          loop_error,
  output logic [NUM_CLIENTS-1:0][15:0]          cnt_lane_err
);

  // loop gains, registered once here for all units
  logic [17:0] loop_kp, loop_ki;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_kp <= '0;
      loop_ki <= '0;
    end else begin
      loop_kp <= cfg.loop_kp;
      loop_ki <= cfg.loop_ki;
    end
  end

  jword_t               rsp_data_q;
  lane_ctl_t            ctl_out [NUM_CLIENTS];
  lane_pos_t            pos_out [NUM_CLIENTS];
  logic [NUM_LANES-1:0] lane_ready_ok, lane_room_ok, lane_free;

  // block store, written one cycle behind the units
  logic [NUM_LANES-1:0][3:0] wr_bank, fetch_addr;
  logic [NUM_LANES-1:0][1:0] wr_slot;
  logic [NUM_LANES-1:0]      fetch_req;
  logic                      fetch_valid;
  logic [3:0]                fetch_lane;
  blk_t                      fetch_blk;

  always_ff @(posedge clk)
    rsp_data_q <= rsp_data;

  playout_store store (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_data    (rsp_data_q),
    .wr_bank    (wr_bank),
    .wr_slot    (wr_slot),
    .fetch_req  (fetch_req),
    .fetch_addr (fetch_addr),
    .fetch_valid(fetch_valid),
    .fetch_lane (fetch_lane),
    .fetch_blk  (fetch_blk)
  );

  for (genvar u = 0; u < NUM_CLIENTS; u++) begin : gen_unit
    logic grp_ready, grp_room, grp_free;

    // lane status, registered; unit 0 acts on every lane in wide mode
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grp_ready <= 1'b0;
        grp_room  <= 1'b0;
        grp_free  <= 1'b0;
      end else if (u == 0 && cfg.wide) begin
        grp_ready <= &lane_ready_ok;
        grp_room  <= &lane_room_ok;
        grp_free  <= &lane_free;
      end else begin
        grp_ready <= lane_ready_ok[u];
        grp_room  <= lane_room_ok[u];
        grp_free  <= lane_free[u];
      end
    end

    playout_unit #(.UNIT(u)) unit (
      .clk           (clk),
      .rst_n         (rst_n),
      .wide          (cfg.wide),
      .enable        (cfg.client_en[u]),
      .delay         (cfg.delay[u]),
      .loop_kp       (loop_kp),
      .loop_ki       (loop_ki),
      .tb_now        (tb[47:16]),
      .eg_lc         (eg_lc),
      .client_acq    (client_acq[u]),
      .client_restart(client_restart[u]),
      .rd_req        (rd_req[u]),
      .rd_word       (rd_word[u]),
      .rd_last       (rd_last[u]),
      .rd_gnt        (rd_gnt[u]),
      .rsp_valid     (rsp_valid),
      .rsp_unit      (rsp_unit),
      .rsp_word      (rsp_word),
      .rsp_data      (rsp_data),
      .rsp_ok        (rsp_ok),
      .wr_bank       (wr_bank[u]),
      .wr_slot       (wr_slot[u]),
      .fetch_req     (fetch_req[u]),
      .fetch_addr    (fetch_addr[u]),
      .fetch_valid   (fetch_valid),
      .fetch_lane    (fetch_lane),
      .fetch_blk     (fetch_blk),
      .ctl_out       (ctl_out[u]),
      .pos_out       (pos_out[u]),
      .ctl_wide      (ctl_out[0]),
      .pos_wide      (pos_out[0]),
      .lane_ready_ok (lane_ready_ok[u]),
      .lane_room_ok  (lane_room_ok[u]),
      .lane_free     (lane_free[u]),
      .grp_ready     (grp_ready),
      .grp_room      (grp_room),
      .grp_free      (grp_free),
      .eg_valid      (eg_valid[u]),
      .eg_ready      (eg_ready[u]),
      .eg_start      (eg_start[u]),
      .eg_blk        (eg_blk[u]),
      .cnt_data      (cnt_data[u]),
      .cnt_lost      (cnt_lost[u]),
      .cnt_late      (cnt_late[u]),
      .cnt_lane_err  (cnt_lane_err[u]),
      .loop_error    (loop_error[u])
    );
  end

endmodule
