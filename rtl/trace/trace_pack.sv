// Trace group assembly in the engine domain
//
// Records of each direction are packed 32 to a group of 80 words in a staging
// block RAM that holds two groups per direction. A group is closed when its
// 32nd record arrives, when recording stops, or when a record taken under
// another select or mode arrives, which then starts the next group. Closed
// groups are streamed to the SDRAM side in the order they closed, each stamped
// with its group number.
module trace_pack #(
  parameter int GROUPS = 104857
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        arm,
  input  logic        abort,

  // one record at a time, with the select and mode it was taken under
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        rec_dir,
  input  logic        rec_wide,
  input  logic [3:0]  rec_select,
  input  logic [31:0] rec_ts,
  input  logic [67:0] rec_blk,
  input  logic        rec_injected,
  input  logic        rec_trigger,
  input  logic        rec_after,
  input  logic [1:0]  lost,

  // words towards the SDRAM
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_start,

  output logic        busy,
  output logic        group_done,
  output logic        dropped,
  output logic [16:0] write_group,
  output logic        wrapped
);

  localparam logic [7:0] GROUP_MARK = 8'hA5;

  // word offsets in a group
  localparam int W_HEAD  = 0;
  localparam int W_TS    = 2;
  localparam int W_DROPS = 3;
  localparam int W_BLOCK = 4;
  localparam int W_SIDE  = 68;
  localparam int W_LAST  = 79;

  // per-direction assembly state
  logic [1:0][5:0]       count;
  logic [1:0]            half;
  logic [1:0][31:0]      previous_ts;
  logic [1:0]            previous_ok;
  logic [11:0]           side [2][8];
  logic [1:0]            group_wide;
  logic [1:0][3:0]       group_select;
  logic [1:0]            group_injected;
  logic [1:0]            group_after;
  logic [1:0]            group_trigger;
  logic [1:0][4:0]       trigger_index;
  logic [1:0][15:0]      drops;
  logic [3:0]            slot_full;

  // sequencer
  typedef enum logic [3:0] {
    Q_IDLE,
    Q_LOW,
    Q_HIGH,
    Q_STAMP,
    Q_SIDE0,
    Q_SIDE1,
    Q_SIDE2,
    Q_HEAD,
    Q_DROPS,
    Q_CLOSE
  } step_e;

  step_e       step;
  logic        cur_dir;
  logic [4:0]  cur_index;
  logic [63:0] cur_payload;
  logic [31:0] cur_ts;
  logic [1:0]  cur_slot;
  logic [5:0]  cur_count;

  logic        take;
  logic [5:0]  close_count;
  logic [5:0]  rec_count;
  logic        start_close;
  logic        regroup;
  logic        close_dir;
  logic [1:0]  rec_slot;
  logic [31:0] ts_step;
  logic [7:0]  delta;

  assign rec_slot  = {rec_dir, half[rec_dir]};
  assign rec_ready = step == Q_IDLE && !start_close;
  assign take      = rec_valid && rec_ready && arm;
  assign dropped   = take && rec_count == 0 && slot_full[rec_slot];

  assign ts_step = rec_ts - previous_ts[rec_dir];
  assign delta   = !previous_ok[rec_dir] ? 8'd0 : (ts_step > 32'd255) ? 8'd255 : ts_step[7:0];

  // A stop closes partial groups, ingress first. While recording, a record
  // whose select or mode differs from its open group's closes that group first.
  assign rec_count   = count[rec_dir];
  assign regroup     = arm && rec_valid && rec_count != 0
                       && {rec_wide, rec_select} != {group_wide[rec_dir], group_select[rec_dir]};
  assign close_dir   = arm ? rec_dir : count[0] == 0;
  assign close_count = count[close_dir];
  assign start_close = step == Q_IDLE && (arm ? regroup : (count[0] != 0 || count[1] != 0));

  // staging RAM write
  logic        ram_write;
  logic [8:0]  ram_write_addr;
  logic [31:0] ram_write_data;
  logic [95:0] side_bits;
  logic [1:0]  side_set;

  for (genvar f = 0; f < 8; f++) begin : g_side_bits
    assign side_bits[12*f +: 12] = cur_dir ? side[1][f] : side[0][f];
  end
  assign side_set  = cur_count[4:3] - (cur_count[2:0] == 0 ? 2'd1 : 2'd0);

  // three words a set, as shift and add so that no multiplier is inferred
  logic [3:0]  side_base;
  assign side_base = {1'b0, side_set, 1'b0} + {2'b00, side_set};

  always_comb begin
    ram_write      = 1'b1;
    ram_write_addr = {cur_slot, 7'd0};
    ram_write_data = '0;
    unique case (step)
      Q_LOW: begin
        ram_write_addr = {cur_slot, 7'(W_BLOCK + 2 * cur_index)};
        ram_write_data = cur_payload[31:0];
      end
      Q_HIGH: begin
        ram_write_addr = {cur_slot, 7'(W_BLOCK + 1 + 2 * cur_index)};
        ram_write_data = cur_payload[63:32];
      end
      Q_STAMP: begin
        ram_write_addr = {cur_slot, 7'(W_TS)};
        ram_write_data = cur_ts;
      end
      Q_SIDE0: begin
        ram_write_addr = {cur_slot, 7'(W_SIDE) + 7'(side_base)};
        ram_write_data = side_bits[31:0];
      end
      Q_SIDE1: begin
        ram_write_addr = {cur_slot, 7'(W_SIDE + 1) + 7'(side_base)};
        ram_write_data = side_bits[63:32];
      end
      Q_SIDE2: begin
        ram_write_addr = {cur_slot, 7'(W_SIDE + 2) + 7'(side_base)};
        ram_write_data = side_bits[95:64];
      end
      Q_HEAD: begin
        ram_write_addr = {cur_slot, 7'(W_HEAD)};
        ram_write_data = {GROUP_MARK, cur_dir, group_wide[cur_dir], group_injected[cur_dir],
                          group_after[cur_dir], group_select[cur_dir], 10'd0, cur_count};
      end
      Q_DROPS: begin
        ram_write_addr = {cur_slot, 7'(W_DROPS)};
        ram_write_data = {10'd0, group_trigger[cur_dir], trigger_index[cur_dir], drops[cur_dir]};
      end
      default: ram_write = 1'b0;
    endcase
  end

  // Each side field register loads only its own field, so a record costs an
  // enable rather than a shifter. Fields past the count of a closed partial
  // group keep older values.
  for (genvar d = 0; d < 2; d++) begin : g_side_dir
    for (genvar f = 0; f < 8; f++) begin : g_side_field
      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) side[d][f] <= '0;
        else if (take && !dropped && rec_dir == 1'(d) && rec_count[2:0] == 3'(f))
          side[d][f] <= {delta, rec_blk[67:64]};
    end
  end

  // closed groups wait in order
  logic [3:0][1:0] queue;
  logic [2:0]      queue_head;
  logic [2:0]      queue_tail;
  logic            enqueue;
  logic            dequeue;

  assign enqueue = step == Q_CLOSE;

  // record and group sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step           <= Q_IDLE;
      cur_dir        <= 1'b0;
      cur_index      <= '0;
      cur_payload    <= '0;
      cur_ts         <= '0;
      cur_slot       <= '0;
      cur_count      <= '0;
      count          <= '0;
      half           <= '0;
      previous_ts    <= '0;
      previous_ok    <= '0;
      group_wide     <= '0;
      group_select   <= '0;
      group_injected <= '0;
      group_after    <= '0;
      group_trigger  <= '0;
      trigger_index  <= '0;
      drops          <= '0;
      slot_full      <= '0;
    end else begin
      for (int d = 0; d < 2; d++)
        if (lost[d] && drops[d] != 16'hFFFF) drops[d] <= drops[d] + 1'b1;

      unique case (step)
        Q_IDLE:
          if (start_close) begin
            cur_dir   <= close_dir;
            cur_slot  <= {close_dir, half[close_dir]};
            cur_count <= close_count;
            if (close_count[2:0] == 0) step <= Q_HEAD;
            else                       step <= Q_SIDE0;
          end else if (dropped) begin
            previous_ok[rec_dir] <= 1'b0;
            if (drops[rec_dir] != 16'hFFFF) drops[rec_dir] <= drops[rec_dir] + 1'b1;
          end else if (take) begin
            cur_dir     <= rec_dir;
            cur_index   <= rec_count[4:0];
            cur_payload <= rec_blk[63:0];
            cur_ts      <= rec_ts;
            cur_slot    <= rec_slot;
            cur_count   <= rec_count + 1'b1;
            count[rec_dir]       <= rec_count + 1'b1;
            previous_ts[rec_dir] <= rec_ts;
            previous_ok[rec_dir] <= 1'b1;
            if (rec_count == 0) begin
              group_wide[rec_dir]   <= rec_wide;
              group_select[rec_dir] <= rec_select;
            end
            if (rec_injected) group_injected[rec_dir] <= 1'b1;
            if (rec_after)    group_after[rec_dir]    <= 1'b1;
            if (rec_trigger) begin
              group_trigger[rec_dir] <= 1'b1;
              trigger_index[rec_dir] <= rec_count[4:0];
            end
            step <= Q_LOW;
          end

        Q_LOW:   step <= Q_HIGH;
        Q_HIGH:
          if (cur_index == 0)            step <= Q_STAMP;
          else if (cur_index[2:0] == 7)  step <= Q_SIDE0;
          else                           step <= Q_IDLE;
        Q_STAMP: step <= Q_IDLE;
        Q_SIDE0: step <= Q_SIDE1;
        Q_SIDE1: step <= Q_SIDE2;
        // A close reaches the side words with a count that is not a multiple
        // of 8, and a record only after its eighth.
        Q_SIDE2: begin
          if (cur_count == 6'd32 || cur_count[2:0] != 0 || !arm) step <= Q_HEAD;
          else                                                 step <= Q_IDLE;
        end
        Q_HEAD:  step <= Q_DROPS;
        Q_DROPS: step <= Q_CLOSE;

        Q_CLOSE: begin
          slot_full[cur_slot]     <= 1'b1;
          half[cur_dir]           <= !half[cur_dir];
          count[cur_dir]          <= '0;
          group_injected[cur_dir] <= 1'b0;
          group_after[cur_dir]    <= 1'b0;
          group_trigger[cur_dir]  <= 1'b0;
          drops[cur_dir]          <= lost[cur_dir] ? 16'd1 : 16'd0;
          step                    <= Q_IDLE;
        end

        default: step <= Q_IDLE;
      endcase

      if (dequeue) slot_full[queue[queue_head[1:0]]] <= 1'b0;

      // a new recording starts from empty groups
      if (!arm && step == Q_IDLE && !start_close) previous_ok <= '0;

      // A reset of the SDRAM side discards the recording, so that no tail of
      // a group reaches it out of step with its burst boundaries.
      if (abort) begin
        step      <= Q_IDLE;
        count     <= '0;
        slot_full <= '0;
      end
    end

  // streaming to the SDRAM side
  logic        streaming;
  logic [1:0]  stream_slot;
  logic [6:0]  read_index;
  logic [6:0]  out_index;
  logic        out_full;
  logic        read;
  logic [31:0] ram_read_data;
  logic [31:0] group_number;
  logic        first_group;
  logic        arm_seen;

  assign read    = streaming && read_index <= 7'(W_LAST) && (!out_full || out_ready);
  assign dequeue = out_full && out_ready && out_index == 7'(W_LAST);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue       <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      streaming   <= 1'b0;
      stream_slot <= '0;
      read_index  <= '0;
      out_index   <= '0;
      out_full    <= 1'b0;
      group_number <= '0;
      write_group <= '0;
      wrapped     <= 1'b0;
      first_group <= 1'b0;
      arm_seen    <= 1'b0;
      group_done  <= 1'b0;
    end else begin
      group_done <= 1'b0;
      arm_seen   <= arm;

      if (enqueue) begin
        queue[queue_tail[1:0]] <= cur_slot;
        queue_tail <= queue_tail + 1'b1;
      end

      if (!streaming && queue_head != queue_tail) begin
        streaming   <= 1'b1;
        stream_slot <= queue[queue_head[1:0]];
        read_index  <= '0;
      end

      if (read) begin
        read_index <= read_index + 1'b1;
        out_index  <= read_index;
        out_full   <= 1'b1;
      end else if (out_ready) begin
        out_full <= 1'b0;
      end

      if (dequeue) begin
        queue_head   <= queue_head + 1'b1;
        streaming    <= 1'b0;
        group_done   <= 1'b1;
        group_number <= group_number + 1'b1;
        first_group  <= 1'b0;
        if (write_group == 17'(GROUPS - 1)) begin
          write_group <= '0;
          wrapped     <= 1'b1;
        end else begin
          write_group <= write_group + 1'b1;
        end
      end

      if (abort) begin
        queue_head <= queue_tail;
        streaming  <= 1'b0;
        out_full   <= 1'b0;
      end

      // A new recording starts numbering and addressing from zero. Arming is
      // only allowed once everything from the previous one has left.
      if (arm && !arm_seen) begin
        group_number <= '0;
        write_group  <= '0;
        wrapped      <= 1'b0;
        first_group  <= 1'b1;
      end
    end

  assign out_valid = out_full;
  assign out_data  = out_index == 7'd1 ? group_number : ram_read_data;
  assign out_start = first_group && out_index == 7'd0;

  assign busy = step != Q_IDLE || count != 0 || streaming || queue_head != queue_tail;

  ram_sdp_pw #(.WIDTH(32), .DEPTH(512)) staging (
    .clk     (clk),
    .wr_en   (ram_write),
    .wr_addr (ram_write_addr),
    .wr_data (ram_write_data),
    .rd_en   (read),
    .rd_addr ({stream_slot, read_index}),
    .rd_data (ram_read_data)
  );

endmodule
