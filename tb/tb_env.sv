// Environment self-test: the board, network and host models looped on themselves
`timescale 1ns / 1ps

module tb_env;
  import ple_pkg::*;
  import tb_pkg::*;

  string   scenario;
  string   plant;
  longint  seed;
  real     loop_ns;

  // lane loop through a delay line
  logic                 lane_clk, eg_clk;
  logic [NUM_LANES-1:0] lane_data, eg_data;

  client_emu u_client (.lane_clk(lane_clk), .lane_data(lane_data));
  egress_cap u_cap    (.eg_clk(eg_clk), .eg_data(eg_data), .cut_ok(1'b0));

  typedef struct {
    realtime              t;
    logic                 clk;
    logic [NUM_LANES-1:0] data;
  } change_t;
  change_t line[$];

  initial begin
    eg_clk = 0;
    eg_data = '0;
  end

  always @(lane_clk or lane_data) begin
    change_t c;
    c.t = $realtime + loop_ns;
    c.clk = lane_clk;
    c.data = lane_data;
    if (plant == "flip" && $realtime > 60_000 && $realtime < 60_004) c.data[3] = !c.data[3];
    if (plant == "late" && $realtime > 60_000) c.t += 400.0;
    line.push_back(c);
  end

  bit model_mode;

  initial forever begin
    wait (line.size() > 0);
    if (line[0].t > $realtime) #(line[0].t - $realtime);
    if (!model_mode) begin
      eg_clk = line[0].clk;
      eg_data = line[0].data;
    end
    void'(line.pop_front());
  end

  // packets built from the ingress records and sent on the RGMII pins
  logic [NUM_PORTS-1:0]      txc, tx_ctl, rxc, rx_ctl;
  logic [NUM_PORTS-1:0][3:0] txd, rxd;
  lab_net      net;
  stream_check check[NUM_CLIENTS];
  frame_cfg_t  fcfg;
  typedef byte unsigned bytes_t[$];
  bytes_t      tx_frames[NUM_PORTS][$];
  longint      rx_good[NUM_PORTS], rx_bad[NUM_PORTS], sent_frames;
  int          rx_count[longint];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    rgmii_phy #(.PORT(p)) u_phy (
      .phy_rst_n(1'b1), .cut_ok(1'b0), .txc(txc[p]), .txd(txd[p]), .tx_ctl(tx_ctl[p]),
      .rxc(rxc[p]), .rxd(rxd[p]), .rx_ctl(rx_ctl[p]));

    // transmitter with TXC a quarter period after the data
    initial begin
      byte unsigned bytes[$];
      byte unsigned current;
      int gap;
      bit active;
      gap = 0;
      txc[p] = 0;
      txd[p] = 0;
      tx_ctl[p] = 0;
      forever begin
        if (bytes.size() == 0 && gap >= 12 && tx_frames[p].size() > 0) bytes = tx_frames[p].pop_front();
        active = bytes.size() > 0;
        if (active) begin
          current = bytes.pop_front();
          gap = 0;
        end else if (gap < 100) begin
          gap++;
        end
        txd[p] = active ? current[3:0] : 4'h0;
        tx_ctl[p] = active;
        #2;
        txc[p] = 1;
        #2;
        txd[p] = active ? current[7:4] : 4'h0;
        #2;
        txc[p] = 0;
        #2;
      end
    end

    // receiver
    initial begin
      byte unsigned bytes[$];
      logic [3:0] low;
      bit was_active;
      was_active = 0;
      forever begin
        @(posedge rxc[p]);
        low = rxd[p];
        @(negedge rxc[p]);
        if (rx_ctl[p]) begin
          bytes.push_back({rxd[p], low});
          was_active = 1;
        end else if (was_active) begin
          byte unsigned frame[$];
          was_active = 0;
          frame = bytes[8 : bytes.size() - 1];
          if (fcs_good(frame)) begin
            byte unsigned body[$];
            pkt_t pk;
            body = frame[0 : frame.size() - 5];
            // the network returns frames with the addresses exchanged
            for (int i = 0; i < 6; i++) begin
              byte unsigned keep;
              keep = body[OFS_DST + i];
              body[OFS_DST + i] = body[OFS_SRC + i];
              body[OFS_SRC + i] = keep;
            end
            pk = parse_frame(fcfg, body);
            rx_good[p]++;
            if (!pk.ok) fail($sformatf("looped frame does not parse: %s", pk.error));
            else rx_count[longint'(pk.client) * 65536 + longint'(pk.seq)]++;
          end else begin
            rx_bad[p]++;
          end
          bytes.delete();
        end
      end
    end
  end

  // a stand-in packer: 32 ingress records per packet, a timestamp from the record start
  class packer;
    blk_t        blocks[$];
    realtime     t0;
    int          lane0;
    logic [15:0] seq;
    int          seen;
  endclass
  packer pack[NUM_CLIENTS];

  always @(posedge lane_clk)
    for (int c = 0; c < NUM_CLIENTS; c++)
      if (check[c] != null) if (!model_mode) pack_client(c);

  function automatic void pack_client(int c);
    packer k = pack[c];
    if (k == null) begin
      k = new;
      pack[c] = k;
    end
    while (k.seen < check[c].in_blk.size()) begin
      int i = k.seen;
      if (k.blocks.size() == 0) begin
        k.t0 = check[c].in_t[i];
        k.lane0 = check[c].in_lane[i];
      end
      // blocks the engine would drop before the lane is live never reach a packet
      if (!check[c].in_may[i] || k.blocks.size() > 0) k.blocks.push_back(check[c].in_blk[i]);
      k.seen++;
      if (k.blocks.size() == BLOCKS_PER_PKT) send_packet(c, k);
    end
  endfunction

  function automatic void send_packet(int c, packer k);
    blk_t blocks[BLOCKS_PER_PKT];
    byte unsigned frame[$];
    int port = u_client.wide ? int'(k.seq[1:0]) : c % NUM_PORTS;
    foreach (blocks[i]) blocks[i] = k.blocks[i];
    build_frame(fcfg, c, k.seq, k.lane0, u_client.wide, 32'(longint'(k.t0 / LANE_NS)), blocks, frame);
    append_fcs(frame);
    for (int i = 0; i < 8; i++) frame.push_front(i == 0 ? 8'hD5 : 8'h55);
    tx_frames[port].push_back(frame);
    sent_frames++;
    k.seq++;
    k.blocks.delete();
  endfunction

  // host FIFO against a stand-in register responder
  wire  [7:0] usb_d;
  logic       rxf_n, txe_n, rd_n, wr_n;
  logic [7:0] resp_drive;
  bit         resp_driving;
  logic [31:0] regs[logic [15:0]];

  ft245_host u_host (.d(usb_d), .rxf_n(rxf_n), .txe_n(txe_n), .rd_n(rd_n), .wr_n(wr_n));
  assign usb_d = resp_driving ? resp_drive : 8'bz;

  task automatic fifo_get(output byte unsigned value);
    wait (!rxf_n);
    #20 rd_n = 0;
    #40 value = usb_d;
    rd_n = 1;
    #20;
  endtask

  task automatic fifo_put(byte unsigned value);
    wait (!txe_n);
    #20 resp_drive = value;
    resp_driving = 1;
    wr_n = 0;
    #40 wr_n = 1;
    #10 resp_driving = 0;
    #20;
  endtask

  initial begin
    byte unsigned command, b;
    logic [15:0] addr;
    logic [31:0] data;
    rd_n = 1;
    wr_n = 1;
    resp_driving = 0;
    forever begin
      fifo_get(command);
      if (command == 8'h57 || command == 8'h52) begin
        fifo_get(b); addr[15:8] = b;
        fifo_get(b); addr[7:0] = b;
        if (command == 8'h57) begin
          for (int i = 3; i >= 0; i--) begin
            fifo_get(b);
            data[8*i +: 8] = b;
          end
          regs[addr] = data;
          fifo_put(8'h06);
        end else begin
          data = regs.exists(addr) ? regs[addr] : 32'h0;
          if (plant == "host") data ^= 32'h100;
          fifo_put(8'h06);
          for (int i = 3; i >= 0; i--) fifo_put(data[8*i +: 8]);
        end
      end else begin
        fifo_put(8'h15);
      end
    end
  end


`ifdef TB_MODEL
  // The reference model stands in for the engine: it takes the ingress records and
  // the received frames, and its frames and egress records go out on the pins.
  import tb_model::*;

  chandle  model;
  realtime release_time = 1_000.0;
  longint  cycle;
  bit      model_running;

  import tb_model_check::*;
  model_check mirror;

  // feeds the stand-in engine, and the mirror beside it as tb_top would
  class model_feed extends tb_listener;
    virtual function void record(int lane, longint clock, realtime t_pin, blk_t b);
      ple_model_push_record(model, lane, longint'(clock), longint'(t_pin * 1e6), b[31:0], b[63:32], 32'(b[67:64]));
      mirror.record(lane, clock, t_pin, b);
    endfunction
    virtual function void received(int port, const ref bytes_t frame, input realtime t_last);
      int length = frame.size() - 4;
      longint at = longint'((t_last - release_time) / 20.0);
      if (length == PKT_FRAME_BYTES) begin
        for (int i = 0; i < length; i++) ple_model_frame_byte(model, i, frame[i]);
        ple_model_push_frame(model, port, at + longint'(LAT_RX_COMMIT), length, int'(fcs_good(frame)));
      end
      mirror.received(port, frame, t_last);
    endfunction
  endclass

  task automatic model_start(bit wide);
    model_feed feed = new;
    model = ple_model_new(int'(wide));
    for (int c = 0; c < NUM_CLIENTS; c++)
      ple_model_set_client(model, c, int'(!wide || c == 0), c % NUM_PORTS, 32'(longint'(loop_ns / LANE_NS)));
    ple_model_set_mac(model, 64'(fcfg.mac_local), 64'(fcfg.mac_peer));
    ple_model_set_labels(model, 32'(fcfg.tunnel), 32'(fcfg.pw_base));
    ple_model_set_engine_clock(model, longint'(release_time * 1e6), 64'd20_000_000);
    ple_model_set_timebase(model, 64'd0, 32'(TB_INC_NOM));
    if (ple_model_start(model) != 0) fail("model refused its configuration");
    mirror = new(wide, 0.0);
    for (int c = 0; c < NUM_CLIENTS; c++)
      mirror.set_client(c, !wide || c == 0, c % NUM_PORTS, longint'(loop_ns / LANE_NS));
    // the planted fault gives the mirror a release one lane clock late
    mirror.start(fcfg, release_time + (plant == "compare" ? LANE_NS : 0.0), 0);
    u_client.listener = feed;
    g_port[0].u_phy.listener = feed;
    g_port[1].u_phy.listener = feed;
    g_port[2].u_phy.listener = feed;
    g_port[3].u_phy.listener = feed;
    net.listener = mirror;
    u_cap.listener = mirror;
    model_running = 1;
  endtask

  // engine cycles from the release, and what the model has ready in each
  // one class per lane, because arrays of queues indexed at run time lose updates here
  class lane_queue;
    logic [REC_BITS-1:0] bits[$];
    longint              start[$];
  endclass
  lane_queue           egq[NUM_LANES];
  longint              model_frames, model_records;

  initial for (int lane = 0; lane < NUM_LANES; lane++) egq[lane] = new;

  function automatic void model_cycle();
    int port, length, lane, rec_kind;
    longint ready, start, handover;
    int unsigned w0, w1, w2;
    ple_model_advance(model, cycle);
    mirror.step();
    // outputs of a call in a loop condition are not reliably copied back, so it is called alone
    forever begin
      byte unsigned frame[$];
      if (ple_model_pull_frame(model, port, ready, length) == 0) break;
      for (int i = 0; i < length; i++) frame.push_back(ple_model_frame_out_byte(model, i));
      append_fcs(frame);
      for (int i = 0; i < 8; i++) frame.push_front(i == 0 ? 8'hD5 : 8'h55);
      tx_frames[port].push_back(frame);
      model_frames++;
    end
    forever begin
      lane_queue q;
      blk_t b;
      if (ple_model_pull_record(model, lane, start, handover, w0, w1, w2, rec_kind) == 0) break;
      q = egq[lane];
      b = {w2[3:0], w1, w0};
      q.bits.push_back({b, REC_MARKER});
      q.start.push_back(start);
      model_records++;
    end
  endfunction

  initial begin
    wait (model_running);
    #(release_time - $realtime);
    forever begin
      model_cycle();
      cycle++;
      #(release_time + real'(cycle) * 20.0 - $realtime);
    end
  end

  // egress lanes on lane clock k from the release, forwarded clock a quarter period later
  initial begin
    longint tick;
    logic [REC_BITS-1:0] shift[NUM_LANES];
    int bits[NUM_LANES];
    wait (model_running);
    #(release_time - $realtime);
    tick = 0;
    forever begin
      longint k;
      k = tick / 4;
      case (tick % 4)
        0, 2: begin
          for (int lane = 0; lane < NUM_LANES; lane++) begin
            lane_queue q;
            q = egq[lane];
            // the model schedules its first idle records before the release
            while (tick % 4 == 0 && q.start.size() > 0 && q.start[0] < k && k <= 100) begin
              void'(q.start.pop_front());
              void'(q.bits.pop_front());
            end
            if (tick % 4 == 0 && q.start.size() > 0 && q.start[0] <= k) begin
              if (q.start[0] < k)
                fail($sformatf("model record for lane %0d at lane clock %0d came late", lane, q.start[0]));
              shift[lane] = q.bits.pop_front();
              void'(q.start.pop_front());
              bits[lane] = REC_BITS;
            end
            eg_data[lane] = bits[lane] > 0 ? shift[lane][0] : 1'b0;
            if (bits[lane] > 0) begin
              shift[lane] = shift[lane] >> 1;
              bits[lane]--;
            end
          end
        end
        1: eg_clk = 1;
        default: eg_clk = 0;
      endcase
      tick++;
      #(release_time + real'(tick) * LANE_NS / 4.0 - $realtime);
    end
  end

  task automatic run_model(bit wide);
    model_mode = 1;
    loop_ns = wide ? 20_000.0 : 40_000.0;
    model_start(wide);
    u_client.wide = wide;
    u_client.board_ppm = 0.0;
    u_client.skew_max = 2;
    for (int c = 0; c < NUM_CLIENTS; c++) u_client.client_ppm[c] = wide ? 100.0 : -100.0 + 20.0 * c;
    u_client.seed = seed;
    for (int c = 0; c < (wide ? 1 : NUM_CLIENTS); c++) begin
      check[c] = new($sformatf("client %0d", c), wide, loop_ns / LANE_NS, LANE_NS);
      net.sink[c] = check[c];
      u_client.sink[c] = check[c];
      u_cap.sink[c] = check[c];
    end
    net.wide = wide;
    if (plant == "lossy") begin
      net.loss_ppm = 20_000;
      net.dup_ppm = 20_000;
      net.badfcs_ppm = 20_000;
      net.reorder_ppm = 20_000;
      net.reorder_ns = 2_000.0;
    end
    u_cap.wide = wide;
    u_cap.enable = 1;
    u_client.clock_on = 1;
    u_client.enable = 1;
    #(wide ? 300_000 : 600_000);
    $display("SUMMARY model frames=%0d records=%0d cycles=%0d", model_frames, model_records, cycle);
    mirror.summary();
  endtask
`endif

  // scenarios
  task automatic run_lanes(bit wide);
    real delay_lc;
    u_client.wide = wide;
    u_client.board_ppm = 60.0;
    u_client.skew_max = 2;
    u_client.skew_fixed = 1;
    for (int c = 0; c < NUM_CLIENTS; c++) u_client.client_ppm[c] = -100.0 + 20.0 * c;
    u_client.seed = seed;
    u_client.live_ns = 0;
    loop_ns = wide ? 4_000.0 : 25_000.0;
    delay_lc = loop_ns / LANE_NS;
    for (int c = 0; c < (wide ? 1 : NUM_CLIENTS); c++) begin
      check[c] = new($sformatf("client %0d", c), wide, delay_lc, LANE_NS);
      check[c].settle_ns = 0;
      net.sink[c] = check[c];
      u_client.sink[c] = check[c];
      u_cap.sink[c] = check[c];
    end
    net.wide = wide;
    u_cap.wide = wide;
    u_cap.group_tolerance = longint'(u_client.skew_max);
    u_cap.enable = 1;
    u_client.clock_on = 1;
    u_client.enable = 1;
    #(wide ? 150_000 : 400_000);
  endtask

  task automatic run_net();
    net.loss_ppm = 30_000;
    net.dup_ppm = 30_000;
    net.badfcs_ppm = 30_000;
    net.reorder_ppm = 30_000;
    net.jitter_ns = 500;
    loop_ns = 25_000.0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      check[c] = new($sformatf("client %0d", c), 0, loop_ns / LANE_NS, LANE_NS);
      net.sink[c] = check[c];
      u_client.sink[c] = check[c];
    end
    u_client.seed = seed;
    u_client.clock_on = 1;
    u_client.enable = 1;
    #400_000;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      stream_check k = check[c];
      longint compared = 0;
      foreach (k.pkts[u]) begin
        int seen = rx_count.exists(longint'(c) * 65536 + u) ? rx_count[longint'(c) * 65536 + u] : 0;
        if (plant == "net" && compared == 5 && c == 1) seen = k.pkts[u].good + 1;
        compared++;
        // frames still in flight at the end are not counted
        if (k.pkts[u].good != seen && seen != 0)
          fail($sformatf("client %0d packet %0d arrived good %0d times, network sent %0d",
                         c, u, seen, k.pkts[u].good));
        if (seen == 0 && k.pkts[u].good > 0 && u + 8 < k.last_useq)
          fail($sformatf("client %0d packet %0d never arrived", c, u));
      end
      if (compared < 30) fail($sformatf("client %0d: only %0d packets compared", c, compared));
    end
  endtask

  task automatic run_host();
    bit ok;
    logic [31:0] value;
    for (int i = 0; i < 16; i++) begin
      u_host.reg_write(16'(i * 4), 32'hA5A5_0000 + i, ok);
      if (!ok) fail("host write not acknowledged");
    end
    for (int i = 0; i < 16; i++) begin
      u_host.reg_read(16'(i * 4), value, ok);
      if (!ok) fail("host read not acknowledged");
      else if (value != 32'hA5A5_0000 + i) fail($sformatf("host read %h from %h", value, i * 4));
    end
    u_host.send_raw(8'h33);
    #5_000;
    if (u_host.from_engine.size() != 1 || u_host.from_engine[0] != 8'h15)
      fail("unknown command not refused");
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "lanes";
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    net = new(seed);
    fcfg.mac_local = 48'h02_00_00_00_00_01;
    fcfg.mac_peer  = 48'h02_00_00_00_00_02;
    fcfg.tunnel    = 20'd16;
    fcfg.pw_base   = 20'd1024;
    net.cfg = fcfg;
    connect_phys();
    u_host.enable = 1;
    $display("scenario %s seed %0d plant '%s'", scenario, seed, plant);

    case (scenario)
      "lanes":      run_lanes(0);
      "lanes_wide": run_lanes(1);
      "net":        run_net();
      "host":       run_host();
`ifdef TB_MODEL
      "model":      run_model(0);
      "model_wide": run_model(1);
`endif
      default:      fail($sformatf("unknown scenario %s", scenario));
    endcase

    for (int c = 0; c < NUM_CLIENTS; c++) if (check[c] != null) check[c].summary();
    net.summary();
    if (scenario inside {"lanes", "lanes_wide", "model", "model_wide"})
      for (int c = 0; c < (scenario inside {"lanes", "model"} ? NUM_CLIENTS : 1); c++)
        if (check[c].delay_checked < 100) fail($sformatf("client %0d: only %0d blocks checked", c, check[c].delay_checked));
    if (fail_count == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %s", first_failure);
    $finish;
  end

  task automatic connect_phys();
    g_port[0].u_phy.net = net;
    g_port[1].u_phy.net = net;
    g_port[2].u_phy.net = net;
    g_port[3].u_phy.net = net;
    g_port[0].u_phy.enable = 1;
    g_port[1].u_phy.enable = 1;
    g_port[2].u_phy.enable = 1;
    g_port[3].u_phy.enable = 1;
    g_port[0].u_phy.ppm = 80;
    g_port[1].u_phy.ppm = -80;
    g_port[2].u_phy.ppm = 20;
    g_port[3].u_phy.ppm = -20;
  endtask

endmodule
