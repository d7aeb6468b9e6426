# Testbench

The top-level testbench (`tb_top`) drives `ple_top` at its pins the way the lab would. A client emulator board sends ten LVDS lanes on its own forwarded clock, four RGMII PHY models loop each transmitted frame back through a lab network, a USB host configures the engine through the FT245 port, and a capture deserializes the ten egress lanes. Scoreboards then compare what left the egress pins with what entered the ingress pins. Everything runs in Verilator 5 with `--timing`, and every simulation ends with one line, `RESULT PASS` or `RESULT FAIL <reason>`.

## Models

| Model | File | What it does |
|---|---|---|
| Client emulator board | `client_emu.sv` | 160 MHz forwarded clock with its own ppm offset, ten lanes at 320 Mb/s, records per the specification's lane record, data centred on both clock edges, idle low. Narrow clients each follow their own offset with periods of 49, 50 or 51 lane clocks. In wide mode lane j carries block 10n+j and the ten records of a group start within `skew_max` lane clocks. Blocks are random, with some valid low and some line-code faults. A lane can be dropped (framing garbage or silence) and restored. |
| RGMII PHY | `rgmii_phy.sv` | Decodes TXD/TX_CTL on both TXC edges, checks preamble, SFD, FCS, TX_ER and the interframe gap, and hands frames to the network. Drives RXD/RX_CTL centred on its own 125 MHz receive clock with its own ppm offset. |
| Lab network | `lab_net` in `tb_pkg.sv` | Returns each port's frames on a receive port (map), with delay, jitter, loss, reordering, duplication, bad FCS, port outages and a sequence offset per client. Frames come back with destination and source exchanged, as the peer would send them. |
| USB host | `ft245_host.sv` | FT245 asynchronous FIFO chip and host: write `0x57 addr16 data32` answered `0x06`, read `0x52 addr16` answered `0x06 data32`, anything else `0x15`. Checks RD#, WR#, RXF# and TXE# use. |
| SDRAM | `sdram_model.sv` | SDR SDRAM, four banks, bursts of 8, CAS latency 2 or 3. It applies the pad and board delays of the specification's SDRAM timing budget, drives read data only inside the window the input register can rely on, and checks setup, hold, tRCD, tRP, tRC, tRAS, write recovery, tMRD, the refresh gap and the power-up sequence. |
| Egress capture | `egress_cap.sv` | Samples the ten egress lanes on both edges of the egress forwarded clock, frames records, checks the marker, the start on a rising edge and the 49 to 51 lane-clock period, and groups wide records by start clock. |

The register map is in `tb_regs.sv`, taken from doc/interface.rst.

`tb_top` sets the length of the encapsulators' hold-off after an engine reset through its parameter `HOLDOFF_CYCLES`. It passes the value to `ple_top` and to the reference model, and copies it to `tb_pkg::holdoff_cycles` so that the classes there can use it. The default is 1,024 engine cycles (20.48 µs), so the power-up hold-off ends while the host is still configuring the engine and the scenarios keep their timing. The design's own value is 65,536, and a bench built with `-GHOLDOFF_CYCLES=65536` runs it, but every scenario below ends before its power-up hold-off does (`wide` at 543 µs sends no packet), so such a build needs runs of its own. A netlist has its value built in, so the netlist smoke test synthesizes it with the bench's default. The model comparison bench (`+model`) is built with 4,007 cycles, so its power-up hold-off ends after the clients are enabled and the encapsulators' first grants are compared with the model's, cycle for cycle.

## Checks

Each client has a `stream_check` (in `tb_pkg.sv`) that sees three things: ingress records at the pins with their start times, frames at the transmit pins, and egress records with their start times.

* Every frame is parsed field by field against the specification's packet format (addresses, EtherType, both labels, control word, timestamp, 32 blocks of 68 bits). Its blocks must be the ingress blocks of that client in order, with ingress faults kept. A gap is allowed only over records sent while the lane was coming up, down or in a reset. In wide mode block i must come from lane (first lane + i) mod 10. Timestamps must advance with the record starts (3 lane clocks at most).
* After the first data block reaches an egress lane, every egress record must be exactly the next one of the expected stream: the packet's block if any copy reached the engine with a good FCS, otherwise `BLK_LOST`. So a lost packet shows as exactly 32 local-fault blocks, and a replayed, reordered or misplaced block fails at once. In wide mode the ten records of a group start on one lane clock and block 10n+j leaves on lane j.
* The delay of every data block, from its ingress record start to its egress record start at the pins, is converted to lane clocks of the timestamp reference and must be within one block of the setting (50 lane clocks narrow, 5 wide) once the client has played for `settle_ns`.
* A reset, a lane drop or a reacquisition opens a window in which the egress may move forward to a later position once, never back.
* A reset cuts what its domain is sending at the pins. A frame on the transmit pins while the engine or Ethernet transmit reset is asserted may end short, with a bad FCS or with TX_ER, and an egress record on the pins while the egress reset is asserted arrives broken. The PHY model and the capture count these as cut and drop them, and every later frame and record is checked as usual. After an engine reset, blocks that entered up to 20 µs before it may be missing, which covers a packet being filled and the frames queued ahead of it on its port. A frame that ends whole while the engine is in reset still belongs to the old stream, and the sequence numbers start again at the release.
* A host read cannot meet an engine reset through the host port alone. The reset from `RST_REQ` lasts 17 to 22 engine cycles, while the bridge first sends the write's reply and then needs over 20 cycles for the three bytes of a read command, so that command reaches the register bus about 40 cycles after the write. `meet_counter_reset` therefore puts the `RST_REQ` write on the register bus itself, while the bridge reads the first address byte of a queued read, and the bridge shifts in the whole address after the force is released. The bench probes the bus and fails the run unless the read's access comes after the reset is asserted and at least two cycles before its release, because a status word is loaded a cycle after its access. These reads are not placed on a netlist build.
* Sequence numbers restart at 0 at every release of the engine reset, so each client's packet check starts at packet 0 and not at whichever packet reaches the pins first. In wide mode the four ports' first packets must then continue one stream, block for block, with packet n on port n mod 4.
* From every release of the engine reset, power-up included, the encapsulators give no channel for `HOLDOFF_CYCLES` engine cycles. The bench counts engine cycles from the rising edge of `rst_engine_n`, and no frame may start on a transmit pin until `HOLDOFF_CYCLES` + 108 cycles have passed. The 108 cycles are the least that a first packet needs after its channel is granted: 32 blocks from the block bus, which carries one a cycle at most, and 76 words into the MAC, which starts a frame only once it holds the whole frame. No other slack is allowed, because every further latency makes the gap longer. A block that the encapsulators' bus register loads within `HOLDOFF_CYCLES` - 1 cycles of the release must never appear in a frame (one cycle is left for where the design's count starts), and every block that entered before the hold-off's end may be missing. Once the hold-off has ended with clients enabled, every running client must send a packet and every port that carries one a frame within 25 µs. A port with four enabled clients has only three channels, so there one client, and only one, may stay quiet. The bus probe is left out of netlist builds (`TB_NETLIST`).
* The same hold-off follows every channel that the configuration takes away, a client disabled or a mode change. The bench counts from the engine cycle in which `CLIENT_EN` or `MODE` takes its new value inside the design, which it probes like the block bus, so these scenarios do not run on a netlist. The clients that lost their channel or wait for one must not start a new stream before `HOLDOFF_CYCLES` + 108 cycles have passed. Packets built before the release may still leave, so a frame of such a client that starts in that time fails only if the last of its blocks entered the pins after the release. Their blocks that the bus register loads within `HOLDOFF_CYCLES` - 1 cycles of the release must never appear in a frame, and they must send again within 25 µs of the hold-off's end. The clients that keep their channels get no window at all, so they must lose no block and keep their delay, and each must send at least one packet for every 10.2 µs of the hold-off, less one.
* A playout unit whose client is unacquired (`client_acq` low) must not request a buffer read. `playout_read_check.sv` is bound into `playout_array` and judges every unit on every engine cycle out of reset, with no allowance at an acquisition, a flush or a mode change. Every top-level scenario runs it, start-up included, and `mode_wide` and `refused` add clients disabled or idle while others play. Its summary line gives the requests, those made while another unit was unacquired, and those made while the unit's own client was. With `+plant=acq_late` (`top-plant-read_acq`) it sees acquisition three cycles late and must fail on the first reads after it. The check probes the design, so netlist builds leave it out.

* The rules that make the multi-bit clock crossings safe are checked in every top-level run by `tb_cdc.sv`, which is bound into the design. Every `gray_sync` source count must hold, step by one or clear to zero on each source edge, and a reset request of the FIFO handshake (`async_fifo`, `mac_link`) may fall only after its acknowledge has come back through the synchronizer. The netlist smoke test leaves these checks out, since the netlist has no such modules.

* With `+model` (bench built with `TB_MODEL`), the reference model in `model/` runs beside the design through DPI (`tb_model.sv`). It gets the same ingress records with their pin times and the same received frames, committed `PLE_LAT_RX_COMMIT` engine cycles after their last byte reaches the receive pins. Its frames must equal the frames at the transmit pins byte for byte, and from each lane's first data record on its egress records must equal the captured ones in block and start lane clock, counted from the engine's common-phase release. The model is started at that release with a timebase of zero.

## Scenarios

| Test | What happens | Covers |
|---|---|---|
| narrow_ppm | ten narrow clients from -100 to +100 ppm, board at +37 ppm | rate, order, delay |
| wide | the wide client at +100 ppm with random group skew of up to 2 lane clocks | wide order and lanes |
| loss, reorder, duplicate, bad_fcs | 3 %, 5 %, 5 % and 3 % of frames | 32 lost blocks per lost packet |
| loss_wide | all four impairments on the wide client | the same, wide |
| lane_drop_narrow | lane 3 sends garbage and lane 6 goes silent for 100 µs | dead-lane fill |
| lane_drop_wide | lane 4 sends garbage for 100 µs | in-step fill, readmission (R3) |
| wrap_wide_rx | 600 µs setting, sequence numbers on the wire start 650 packets before the wrap | R1, receive side |
| wrap_wide_long | 600 µs setting for 132 ms, two wraps (sim-long) | R1 |
| reset_egress, reset_engine | one domain reset alone through RST_REQ in mid-traffic, a register read queued behind it | R5, no replay, hold-off |
| reset_engine_wide | the engine reset alone in mid-traffic on the wide client | hold-off, the four ports' first packets continue one stream |
| holdoff_full | the design's hold-off of 65,536 cycles (bench built with `-GHOLDOFF_CYCLES=65536`): clients enabled inside the power-up hold-off, then an engine reset in mid-traffic, each followed by 300 µs of play (3.3 ms) | 1.31 ms without a frame, every client plays again |
| reenable | client 5 disabled in mid-traffic and enabled again 92 engine cycles later | hold-off after a release, the nine others untouched, client 5 plays again from sequence 0 |
| reenable_full | the same with the design's hold-off (bench built with `-GHOLDOFF_CYCLES=65536`), 250 µs after the power-up hold-off (3.1 ms) | 1.31 ms without a new stream of client 5 while the others play |
| mode_wide | narrow to wide in mid-traffic, with client 0 idle in narrow mode and enabled inside the hold-off | hold-off after a mode change, wide start-up after it |
| mode_narrow | wide to narrow in mid-traffic, all ten clients enabled after it | the same, narrow, and the old wide frames dropped as misdirected |
| refused | clients 1, 2, 5 and 9 on port 1, then client 1 disabled | PLAYOUT +5 bit 1, the waiting client takes the freed channel after the hold-off |
| reset_replay | lane, Ethernet transmit and receive port 1 reset alone in turn | no replay through a crossing |
| first_lane, first_engine, first_egress, first_eth_tx, first_rx, first_sdram, first_button | each reset alone with a transfer in the first cycle after its release (below) | doc/spec.rst, Reset of one domain |
| port_down | port 1 drops everything for 150 µs | lost-packet accounting |
| first_lane2 | the network drops wide packets until one starts on lane 2 | blocks on the right lanes |
| reacquire | port 2 is down for 100 µs, then client 2 arrives 1000 sequence numbers behind | late packets make the client reacquire |
| ext_ref_20mhz | 20 MHz on the 10 MHz input for two monitor windows, then a request for it, then the same at 10 MHz (22 ms, no traffic) | a refused change keeps the old source, a good one is taken |
| ref_change_wide | switch to the forwarded lane clock after two monitor windows of wide traffic, no settling allowed from the request on (30 ms, sim-long) | wide delay within 31.25 ns |
| model_narrow, model_wide | the design beside the reference model (`+model`) | egress records and frames cycle for cycle |
| trace | client 3 recorded for 60 µs, all 14 groups read back through READ_DATA | trace format, blocks and gaps against the pins |
| trace_lost | 10 % loss, lost-block trigger, stop 6 groups later | trigger pointer and marks |
| capture | 128 records after a trigger, read from CAP_DATA | capture order and flags |
| inject_ingress, inject_egress | eight known blocks injected once in each direction | injected blocks in place, delay unchanged |
| mdio | PHY register reads and a write through the MDIO register (`mdio_phy.sv`) | MDIO frames, PHY resets |
| meet_mdio_busy | an MDIO write to PHY 2 while a write to PHY 1 shifts, then a write and a read of PHY 3 | the busy write acknowledged and dropped, the PHY sees the first frame only |
| meet_counter_reset | an engine reset in mid-traffic with a read of client 4's PLAYOUT +0 inside it, then a second one with a read of its sent counter, and the counter read again after the release | reset value of a status word, 0x15 for the counter read, the counter at 0 after the reset and counting again |
| meet_mode_client0 | narrow to wide with the MODE write aimed 5 cycles after a client 0 frame is staged on port 0 | every narrow packet judged in wide mode is beyond and misdirected, client 0 stays unacquired until wide packets come, no egress record plays a narrow block |
| meet_reset_two | RST_REQ with the engine and lane bits in one write during narrow traffic | only those two domains reset, the engine released on the common phase, LANE_LIVE, LANE_CLK and PLAYOUT +0 cleared, every client playing again within its budget |
| counters | 3 % loss and 5 % duplicates, then CNT_CLEAR | client counters at 0x1800 |
| meet_port_move, meet_enable_swap | CLIENT_PORT moves enabled client 1 from port 0 to port 2; one CLIENT_EN write disables client 1 and enables client 5 on another port | no channel until the hold-off after the release |
| meet_port_move_full | the move with the design's hold-off (bench built with `-GHOLDOFF_CYCLES=65536`) | the far end reacquires client 1 on its new stream. The bench's 1,024-cycle hold-off is shorter than a narrow region's lap, so there the new stream looks like late copies of the old one until it passes the old newest packet, and `meet_port_move` does not judge the recovery |
| meet_capture_rearm | CAP_CTRL armed again 0 to 6.2 µs after arming, 24 times | record 0 and on are whole records taken after the arming |
| meet_trace_capture | trace started and the capture armed in the next command | no repeated trace record, word 3 counts exactly the records missing |
| meet_inject_in_restart, meet_inject_eg_restart | a repeating injection restarted 30 times, aimed at passing blocks | every write answered 0x06, the injection restarts at entry 0 |
| lane_clock_stop | lane_rx_clk stopped for 0.5 to 22 µs at eight phases | every lane live again within 2.84 µs, clk_lost for stops of 2 µs and more |
| lane_reset_repeat | 32 lane resets at 16 engine-clock phases, board at +100 ppm | every lane live within 2.56 µs, no clk_lost |
| fill_first_block | one CLIENT_EN write, then a broken marker on lane 7 right after its first delivered record | fill slots 50 lane clocks apart from the last block, one block a period |
| mode_deskew | 16 changes to wide with the ten lanes' records within 2 lane clocks | no deskew_err |
| button_egress | reset_n pressed 64 times for 0.1 to 1 µs at 0 to 7.875 lane clocks after a record start | egress lines low until a whole BLK_LOST record |
| slot_wide_lead | wide client at 4,000 lane clocks, every other packet arriving 1,100 down to 488 lane clocks before its slot | every slot wholly its packet, or wholly lost when the packet came under 704 lane clocks ahead, no record dropped |
| slot_reacquire_order, slot_reacquire_reverse | packets 0 to 12 held, returned as 4 then 0 to 3 (or 3 to 0), then 5 to 12 | packet 4 plays first, no reacquisition |
| slot_late_copies | network cut, then late copies of played packets while 25 packets wait | the waiting packets play, no reacquisition |
| slot_mode_staged_wide | MODE written to narrow 0.2 to 2.6 µs after a wide frame ends, seven points | narrow client 0 not acquired, no wide block on lane 0 in narrow mode, JBUF_MISDIRECT counts |
| slot_mode_repeat, slot_mode_aim55 | eight changes to narrow and back with a wide client playing; the MODE write 55 cycles before a client 0 frame is staged | no playout assertion, the wide client plays again |
| loop_gains | wide client at a 3,500 lane-clock setting, LOOP_KP and LOOP_KI written 600 times through the host port, between the wide defaults and half of them, each write aimed at a cycle from 2 before to 9 after the start of one of unit 0's loop updates (`tb_gains.svh`) | wide delay within 5 lane clocks throughout, and at least 4 updates with a negative error in which ki changed between its two partial products and 4 in which kp did |
| ref_flag | a request for an absent external reference, then write-one-to-clear | refused request keeps the oscillator, sticky flag |
| rates_narrow | ten narrow clients at -100, 0 and +100 ppm in turn, so that each port of three has one of each, measured over 10 ms after 500 µs (sim-long) | block rate of every client at the ingress and egress pins, load of every port |
| rates_wide | the wide client at +100 ppm, measured over 10 ms after 200 µs (sim-long) | wide block rate in and out, load of every port |
| rates_peak | the wide client at the 600 µs setting, every port's frames held by the network for 580 µs and then let go (sim-long) | four receive ports back to back for over 1 ms while the client plays at 32 M blocks/s, every frame committed, no overrun, no late hand-over |

The bench's own `HOLDOFF_CYCLES` is 1,024 (20.5 µs) against the design's 65,536, so that the power-up hold-off ends before `configure()` enables the clients and every other scenario keeps its timing. Only `holdoff_full` and `reenable_full` use the design's value, and `model_narrow` and `model_wide` use 4,007.

The far end of every scenario is the engine itself, and disabling a client flushes its region in the buffer at once. So the loopback cannot show what the hold-off after a release protects against, a far end that still holds the old stream, and the new stream is taken with any hold-off (with the restart on a release taken out of `ple_core`, the client counters below come out the same). The full run is kept because it shows the 1.31 ms and the nine other clients playing through it. In both runs one old frame of client 5 is still in the network when the client is enabled again, and it acquires the client. The first three packets of the new stream, which starts at sequence 0, are then late and the fourth makes the client reacquire (client counters: late 3, reacquired 1), as the specification allows. The duplicates that the hold-off prevents are shown by `unit-jbuf-case-quick_restart` and its `-holdoff` run.

A mode change releases all channels, and the board is reconfigured with the engine. In `mode_wide` the client emulator starts its wide groups a record period after the change. A lane whose record starts jump then fails its period check once and comes back as after a drop, all inside the hold-off. Client 0 stays disabled in narrow mode there. `mode_narrow` runs the other direction with client 0 enabled throughout. The wide frames still in the network, and one that left a MAC after the change, come back to a narrow engine with the same label as narrow client 0, and only the wide bit of their control word tells them apart. The specification has the decapsulator drop them as misdirected. The bench does not read the DECAP counters here, and it fails if a block of client 0 plays that its narrow stream never sent. Before the control word carried that bit, the run failed with five packets of old wide blocks played on egress lane 0.

`refused` takes the waiting client and its first sequence number as it finds them, without judging them. It finds client 9 and sequence 0, which is what the specification gives (the highest-numbered of four enabled together waits, and a client's sequence starts at 0 when it gets a channel). Inside the hold-off the waiting client's bit reads clear, because the interface document sets it only while the port's three channels serve other clients, so the bench reads the bit before the release and after the hold-off and only notes it in between.

The clock monitors judge a clock over whole windows of 5.24 ms, and a clock is in range only at the end of the first whole window it runs through. Both reference tests therefore wait 11 ms before a request, which is why the reference change runs outside CI.

There is no register to start the sequence numbers near the wrap, so `wrap_wide_rx` shifts the numbers on the wire instead. That covers the jitter buffer's wrap but not the encapsulator's, which only `wrap_wide_long` reaches.

### First cycle after a reset

The `first_*` scenarios (`tb_resets.svh`, run by `tests/test_first_cycle.py`) reset one domain alone in mid-traffic and aim a transfer at the first cycle after the release, then check what doc/spec.rst (Resets, Reset of one domain) gives for that cycle. A request holds its domain for 17 engine cycles and then two cycles of the domain's own `reset_sync`, so when the reset is asserted the bench knows the release about 340 ns ahead. It computes the first cycle from the clock edges it has seen, moves the transfer onto it, and then confirms through probes that the transfer landed there, printing the offset, which must be 0. The probes reach into `ple_core`, so these scenarios do not run on a netlist.

| Test | Transfer aimed at the first cycle | Checks |
|---|---|---|
| first_lane | the lane record that starts nearest the predicted first lane clock is moved onto it (by 12 pin clocks in the committed run). The bench first learns on lane 0 which pin clock puts a start into the receiver on which lane clock | the receiver takes the marker on the first lane clock, no block of that record reaches the block bus, and every lane is live again no sooner than 200 lane clocks after the release (230 to 285 seen) |
| first_engine | traffic on every port, the engine reset alone | in the first cycle no MAC has `tx_ready` or `rx_valid`, no lane crossing offers a record, the buffer has no `jw_ready` or read grant, `eg_ready` is low and no client is acquired. From then on no port moves a word before its own handshake or the buffer's clear has ended, no client acquires within the hold-off, and the first egress record is `BLK_LOST` starting at least 224 lane clocks after the release (228 seen) |
| first_egress | playout offers records on all ten lanes in the first engine cycle | `eg_ready` is low in that cycle, `tx_bits` are zero in the first egress cycle, and every record handed over after the release leaves the pins with the same latency from its start lane clock as before the reset, to 0.01 ns (1,940 records) |
| first_eth_tx | a frame waits on `tx_valid` at the release of the transmit domain. The reset is repeated up to twelve times until one does | `tx_ready` is low in that cycle, `gtx_en` stays low for at least 12 cycles on every port, the rest of a frame begun before the reset is taken and dropped, a frame not yet begun is stored and leaves whole |
| first_rx | per port, the PHY holds its frames for 10 µs and starts one so that its first preamble byte reaches the receiver on the first receive clock | the frame is dropped (it finds the FIFO handshake running at its SFD), the next frame is committed, and the port's overrun count rises by exactly one |
| first_sdram | an SDRAM reset with the trace idle measures when the trace unit's crossing runs again (24 engine cycles after the request). A second SDRAM reset stops a recording, and the start is written in the first cycle in which the crossing runs | the recording stops with TRACE_STATUS bit 10, does not run again until the start, no SDRAM command comes within 100 µs of a release and none reaches a row before two REFRESH and the MODE write, and the two groups of the new recording read back equal to the pins |
| first_button | a read of ID waits in the USB FIFO while the button is held | RD# falls exactly two engine cycles after the host logic leaves reset (the RXF# synchronizer), the read returns ID, and CLIENT_EN, MODE, TUNNEL and PW_BASE read their reset values |

The host port cannot place a write within 24 cycles of an RST_REQ write, because the next command takes seven bytes of at least 11 cycles each. So `first_sdram` puts the start on the register bus itself for that one write, while the bridge is idle. `first_rx` counts the dropped frame as an overrun, which the specification does not settle (it says only that events during the handshake are not counted, and this frame ends after it). The stream checks of `first_button` end before the button, which clears the configuration.

Each check is run once with a wrong expectation (`+plant=<name>`), and `tests/first_cycle.py` lists the words its failure must start with.

| Plant | Wrong expectation |
|---|---|
| first_lane `taken`, `live` | the record of the first lane clock on the bus; lanes live only after 2,000 lane clocks |
| first_engine `ready`, `lost` | `tx_ready` high in the first cycle; the first egress record 2,240 lane clocks after the release |
| first_egress `ready`, `offset` | `eg_ready` high in the first cycle; records one lane clock later than before the reset |
| first_eth_tx `ready`, `quiet`, `rest` | the waiting frame taken in the first cycle; `gtx_en` low for 2,000 cycles; the rest of a begun frame stored |
| first_rx `commit`, `count` | the frame of the first cycle committed; no overrun counted |
| first_sdram `init`, `shift` | no SDRAM command within 400 µs of the release; each trace block compared with the next one at the pins |
| first_button `strobe`, `values` | RD# one cycle after the release; CLIENT_EN reading 3ff |

The rate scenarios (`tb_rates.svh`) count at the pins and never read a setting back. Record starts are counted on the ingress and egress lane pins, and frames, bytes and clocks on the RGMII pins. Every figure is printed on a line of its own, starting `RATE`, `LOAD` or `PEAK`. A rate is the number of record starts in the window less one, over the time from the first start to the last. Starts sit on whole lane clocks, so each end of that span is off by less than one lane clock, and the ingress tolerance is two lane clocks over the span (1.25 ppm in 10 ms). An egress block may also lie up to one block either side of its setting, so the egress tolerance adds two blocks, 625 ns narrow (64 ppm in 10 ms) and 62.5 ns wide (7.5 ppm). A port's load is the bytes sent with TX_EN plus a 12-byte gap a frame, over the transmit clocks of the window, and the expected load is the expected packet rate of its clients times 326 bytes. A client has as many frames in the window as packets, give or take one, so the load tolerance is one frame a stream (0.08 % for a port of three narrow clients over 10 ms). A shorter window can be set with `+rate_window_us`, which the planted runs use to stay short, and every tolerance follows it.

In `rates_peak` the network holds every port's frames from 750 µs after the traffic starts, for 580 µs, and then lets them go in order, each with its own due time, so every receive port sends back to back until its backlog has drained. A port gets 250 k packets/s and can send 383 k, so the run lasts about 1.87 times the hold, and the first held frame still reaches the receive pins about 12 µs before it is due, which the first `PEAK` line gives. The bench takes each port's longest run of frames 326 byte clocks apart at the receive pins. The four runs must overlap for at least 1 ms, each at line rate within 100 ppm, and over the same window the wide client must play 32 M blocks/s within the wide tolerance. The network is then cut and the counters are read through the host port. Every frame that reached a receive pin must be counted good by its MAC, staged and accepted for client 0, and the staging overruns (DECAP +3), MAC receive overruns, late, duplicate, beyond and reacquired packets, late hand-overs (PLAYOUT +2), late egress records (EG_LATE_COUNT and EG_LATE) and write conflicts (JBUF_CONFLICTS) must all read zero. Each packet comes back on the port it left, and in wide mode a port writes only its own group, so no conflict is allowed. A probe on each decapsulator's `jw_valid` and `jw_ready` also counts the cycles in which a write port was held, which is printed and not judged, because a port waits for every verdict. A netlist build has no such probe, and there the scenario fails.

## The model in the loop

`tb_env +scenario=model` puts the reference model where the engine would be: the client emulator feeds it, its frames go out through the PHYs and the lab network and come back into it, and its egress records drive the egress pins. The same scoreboards as in `tb_top` then check it, and a second model instance checks it through the comparison above. This runs the whole environment and the comparison end to end before the RTL is complete, and it found that a per-group random skew breaks every lane's period check (the emulator now lets a lane's skew wander only across a 50-clock group period).

## Unit benches

`unit/tb_host.sv` runs the FT245 host model against `usb_bridge` and `ple_regs`: reset values, write and read-back of every control register, the loop defaults on a mode change, RST_REQ pulses, status read and write-one-to-clear, and the refusal of an unknown command.

`unit/tb_lane.sv` drives `lane_ingress` with nibbles as the IDDRX2F bridge gives them. Every lane must go live on good records and deliver them in order with no sticky bit, and stamps must advance with the record starts to within one lane clock (two in wide mode, where a group takes the stamp of its lowest live lane). A bad marker, a 47-clock period and a silent lane must set `frame_err` or `period_err`, take the lane out of live and bring fill blocks. After the fault and a clear of ones, the lane must be live and clean again, and a stopped forwarded clock must set `clk_lost` on every lane, every lane being live again 5 µs after the clock returns. The wide run keeps each lane's skew within one lane clock.

Four more runs of the bench, `unit-lane-case-<name>`, each repeat one disturbance. In `clock_stop` the forwarded clock stops twelve times, for 0.7 to 22 µs, and every lane must have `clk_lost` set and be live again 3 µs after the clock returns. In `lane_reset` the lane reset is asserted for 17 engine cycles twenty times, 2 to 5 µs apart, with the clock running, and every lane must be live again 3 µs later with `clk_lost` clear. In `first_block` the ten clients are enabled by one write forty times, at moments swept across lane 7's record period, and the lane 7 record after the first one that the write can reach has a broken marker. Between two delivered blocks of a lane the fill blocks must stand for exactly the records between them. In `to_wide` the lanes keep the wide group timing in narrow mode, and the mode changes to wide and back 24 times at random moments. No lane may read `deskew_err`, and every lane must be admitted 4 µs after each change.

`unit/tb_jbuf.sv` writes packets on the four ports and plays slots as a playout unit would, against a reference of the specification's rules kept in the bench: the slot found from the pointer, the verdict table (accept, late, duplicate, beyond), four counted drops within 32 making a reacquisition while stragglers and late copies are not counted, and a slot reading as data only if it is full with the due sequence number. The wide run crosses the sequence wrap with 700 packets waiting. Each counterexample of the Murphi models, each write-port case and each reacquisition case (`tests/cases/jbuf_*.txt`) is a run of its own, `unit-jbuf-case-<name>`. The two write-port cases are judged cycle by cycle from a record of the run. In `beats_before_flush` a port sends one beat a cycle through the verdict that flushes its slot, so every beat taken before the verdict takes effect (seven cycles after select) must be written once into its own entry, and no beat taken from then on may reach a bank. In `ready_low` an engine reset and two mode changes come while beats and reads wait. `jw_ready` and `rd_gnt` must be low in every cycle that the specification holds, and a waiting read must be granted in every other. We count the cycle in which `rst_n` rises as part of the reset, because the buffer's registers still hold their reset values in it, so the first cycle after the reset is the one after that. Whether a taken beat was written shows only on the group write ports inside `jbuf`, which the bench probes. The bench drives 1 ns after the rising edge and samples on the falling edge, because Verilator resumed it after the buffer's flops had updated and it read `jw_ready` a cycle early, and it keeps one flat queue for responses because an array of queues lost entries.

`unit/tb_pw.sv` drives the block bus into `encap`, parses every frame against the packet format (fields, timestamp of block 0, first lane, the wide bit of the mode the packet was built in, 32 blocks) and feeds the frames into `decap`, whose 32 write beats per packet, one 72-bit entry each, must carry the blocks and metadata nibbles in the jitter buffer's layout. Every seventh frame has a bad FCS and every eleventh a foreign tunnel label, and neither may reach the write port. It runs narrow and wide, with random back-pressure on both sides, and in both runs no client may ever be flagged in `refused`.

A third run (`+case=refused`) puts a fourth narrow client on the bench's port, so clients 1, 2, 5 and 9 share port 1 while the other six are enabled on other ports. Exactly one of the four must be flagged in `refused`, and it must send no frame and count no sent packet. When one of the three served clients is disabled, the waiting client's flag must clear and its frames must start. When the disabled client is enabled again, it is the one that must wait while the other three keep their channels. The run then goes wide, where no client may be flagged, and back to narrow, where one of the four must wait again. Before each change the bus is held until the port has drained, so every packet after it starts on a known block. The flags are judged from the fifth cycle after a change, which allows a cycle to release channels, three to grant them one a cycle after a reset or a mode change, and one for the status register. Before that a flag may only keep its old value or take its new one. The run takes the flagged client and the first sequence number as it finds them, without judging them against the specification's rule (the highest-numbered of four enabled together waits, and its sequence starts at 0).

A fourth run (`+case=mode_bit`) checks bit 16 of the control word, which tells the wide client's packets from narrow client 0's, on both sides. Every frame from `encap` must carry the bit of the mode its packet was built in, with bits 23:17 zero. After a narrow and a wide step of bus traffic the bench holds the bus, lets the port drain and feeds hand-built frames straight into `decap`. They are made with `build_frame` for the current mode, and the ones to be refused are then patched in the control word. Each refused frame must raise the misdirected counter (DECAP +0) by exactly one and write no beat, and the good frames around it must be committed as usual. The frames are offered one at a time, each judged once the decapsulator is done with it, and then once more back to back.

| Mode | Client | Wide bit | First lane | Expected |
|---|---|---|---|---|
| narrow | 0 | 0 | 0 | committed (three times) |
| narrow | 0 | 1 | 0 | misdirected |
| narrow | 0 | 0 | 3 | misdirected |
| narrow | 5 | 0 | 0 | committed |
| narrow | 5 | 0 | 9 | misdirected |
| narrow | 0 | 1 | 4 | misdirected |
| wide | 0 | 1 | 0, 4 and 2 | committed |
| wide | 0 | 0 | 0 | misdirected |
| wide | 0 | 0 | 6 | misdirected |

The run then changes the mode while a frame is leaving, wide to narrow after the frame's first word and narrow to wide after its fortieth, so once before and once after the control word has gone out. The receive side is held until the change and the bus from the change on, so every frame of the old mode reaches the decapsulator in the new mode. The frame that had started must complete with its old bit, and the decapsulator must count it as misdirected and write no beat. The specification drops a partial packet at a mode change but does not say whether a complete packet that has not started is still sent, so the bench takes such packets either way as long as they carry their old bit. In the second change two such packets were waiting, and the encapsulator sent neither.

Hand-built and old-mode frames never get the random bad FCS or foreign label, because a frame that fails an earlier check is counted there and not as misdirected. The misdirected count is judged only across these frames. The design counts the random traffic's frames with a changed tunnel label as misdirected, while the interface document lists a separate counter of foreign frames and does not define either, so that count is left unjudged. With the encapsulator from before the control word carried the bit, the run fails on the first wide frame, and with the decapsulator from then, on the first wide-marked frame in narrow mode.

Another run (`+case=header`) writes one of MAC_LOCAL, MAC_PEER (a 32-bit or 16-bit half at a time), TUNNEL and PW_BASE every 20 to 120 cycles while 400 frames leave. Every frame's header must carry the four registers of one cycle, from the cycle in which the previous frame's last word was first offered to the one in which its own first word is, and at least 20 frames must have had a register written while their header was sent. The bench then puts the configured values back into the header, so the rest of the frame and the decapsulator are judged as in the other runs. With the encapsulator of release 1.1, which reads the registers word by word, 11 of the 400 frames carry a mixture.

`unit/tb_loop.sv` runs `playout_loop` alone against the recovery loop's arithmetic (doc/spec.rst, Recovery loop), which the bench keeps with one pair of gains an update, the pair at the inputs in the cycle the error is loaded. Over 1,621 updates in wide and narrow mode, with errors within a block, phase steps and lost slots, both gains change in the load cycle, at one of the update's steps or not at all, 1,195 times during an update, and the period and the integral must equal the reference after every update and hold between updates. The first update is the reported case, e = -180/256 with kp going from 0x4000 to 0x5000 before the high half.

`unit/tb_pstore.sv` drives `playout_store` as ten lanes would and keeps a reference store. Every fetched block must equal block b of the word written for that lane and slot, narrow words and wide words that write four lanes at once, and must return three cycles after its grant. Grants go to the lowest requesting lane without a fetch in flight, a fetch one cycle after its write returns the new block, withdrawn requests still return, and lanes that request once in 30 cycles wait at most 12 cycles.

`unit/tb_stats.sv` drives `client_stats` from all sixteen event sources and keeps its own count of every event. Each kind of event on each port must count for its client and kind alone, long random runs at the real packet spacing and at back-to-back commits must count every event, host reads must be acknowledged within 16 cycles, counters must saturate, and the overflow flag must rise on a lost event, stay through a clear and fall on its write-one-to-clear.

The clear checks follow the interface document. We let a read return the counter as it stood in any cycle from its issue to its acknowledge, and a clear written in cycle c starts a new count in cycle c + 1. In that count an event made after the clear must appear once it is 40 cycles old, an event made up to 40 cycles before the clear (the clear's own cycle included) may appear once or not at all, and an older event must not appear. The reset is taken as a clear, because the documents give no count after reset. Five phases aim at the clear. Events are placed on both edges of the 40-cycle window. Every counter holds a count when the clear is written, and reads follow one another from the next cycle on, each counter being the first one read in one of the rounds. A clear is written from three cycles before a read's issue to six cycles after it, and two to four clears come one to eight cycles apart. Finally every source commits every 32 cycles while clears land on every offset from the commit cycle, and the overflow flag must stay low. A separate run (`+hot_reads`) aims host reads at counters with an event in the last 64 cycles, where a count's write can meet the read and the RAM must never be read and written in one cycle.

`unit/tb_trace.sv` drives `trace` with ten narrow clients on the block bus and ten egress lanes, through the I/O registers of `ple_top` and an SDRAM model (`unit/sdram_unit_model.sv`) with 4 ns of pad and board delay each way. A recording of client 3, with both injectors part way, is read back group by group and compared with the blocks taken at the bus and at the hand-over. In every run the controller and the SDRAM must never drive DQ together, and the DQ enable must be high for the whole cycle before the first word of every write burst reaches the pads. Three runs aim at requests that meet. In `+case=capture_rearm` the capture is armed again after 4 to 64 records, 24 times, and each capture must hold whole records taken after its arming, each direction in order. In `+case=with_capture` the capture is armed with the recording and the SDRAM is read while the recording writes, and every group must still hold each block once. In `+case=inject_restart` a repeating injection is restarted 30 times in each direction, every other write in the cycle of a passing block, and each write must be acknowledged and followed by entry 0 with no late flag. In `+case=select_change` TRACE_SELECT is written 30 times and the mode changed 10 times during one recording, 2 to 12 µs apart. The bench notes the direction, client or lane and cycle of every block that passes, and every block read back must be of the client or lane in its group's word 0, must have passed in that word's mode (either mode within two cycles of a mode change) and must appear once and in order, with at least 10 blocks of each direction following a change.

Two more runs write a setting while an injection or a recording uses it. In `trace-inject-length` (`+case=inject_length`) INJ_IN_LENGTH is written to 3 after 5 blocks of a once run of 8, and INJ_EG_LENGTH to 4 in the second lap of a repeat run of 7. Each run must keep its own length (exactly 8 blocks, then the 7 entries in turn), the next control write must take the new one, and the register must read back the value written, clamped to 1 to 256.

In `trace-settings` (`+case=trace_settings`) a recording started with trigger 3 has the trigger field written to 0 during it and must not trigger before an injection starts. A recording started with TRACE_POST 10 has 3 written after group 5 and must stop 10 to 14 groups after its trigger, because up to four groups are still staged when the count ends it. The next recording, and a start written while a recording runs, must take the values written, and both registers must read them back.

`unit/tb_playout.sv` with `+delay_write` (`playout-delay-write`) writes DELAY for clients 0 to 7 in their start-up holds, 1,900 down to 190 lane clocks before block 0 is due, and again about 1 ms later while they play, by 40 to 300 lane clocks either way. Block 0 of the first slot must start within one lane clock of its due time at the setting its metadata were read with. After a write every data block may lie between the old and the new setting, widened by one block, and once 1,600 records and one more per lane clock of the change have passed it must be within 5 lane clocks of the new setting.

## Running

| Target | What it runs |
|---|---|
| `make sim-short` | environment self-test, unit benches and CI scenarios (pytest, eight simulations at a time) |
| `make sim-long` | the long scenarios |
| `make tb-env` | the environment self-test alone |
| `make tb-lint` | Verilator lint of the models |
| `make mutants` | plants each fault of `tests/mutants/table.csv` in a copy and requires its check to fail |

Each bench is built once per content hash under `build/tb/obj/`, and logs go to `build/tb/runs/`. One simulation can be run by hand with `tests/runsim.py top-narrow_ppm` or directly, for example `build/tb/obj/top-*/Vtb_top +scenario=loss +seed=3`. Tests that cannot pass yet are listed in `tests/known_misses.py` and marked `xfail(strict=True)`, so that a test that starts to pass fails the run until the list is updated.

The runner starts simulations and builds from several threads. Such a start has failed with EFAULT ("Bad address") before the program ran, with the cause not known, so `run_process` in `tests/tbsim.py` tries a start that fails with EFAULT up to three times, a second apart. Every retry is listed at the end of the pytest output under "process starts tried again", and a start that fails three times fails its test. `tests/test_harness.py` checks this with a stand-in for the start. Removing the retry, or retrying every error, makes it fail.

## Seeing each check fail

Each check has been run once on a bad input. The planted runs stay in the suite as tests that must fail, and a row whose bad input is the RTL of release 1.1 was run once on that RTL:

| Check | Bad input | Result |
|---|---|---|
| block content and order at the egress | `tb_env +plant=flip` flips one bit on egress lane 3 | `RESULT FAIL client 3: egress lane 3 ... carries 7710..., expected 7510...` |
| delay | `tb_env +plant=late` delays the egress lanes by 400 ns | `RESULT FAIL client 0: block 192 delay 4064.00 lane clocks, setting 4000` |
| egress framing | `tb_env +scenario=lanes_wide +plant=flip` | `RESULT FAIL egress lane 3 ... has 1 within eight bits of the previous record or a gap` |
| network fate accounting | `tb_env +plant=net` counts the sixth packet of client 1 once more | `RESULT FAIL client 1 packet ... arrived good 2 times, network sent 1` |
| host protocol | `tb_env +plant=host` corrupts one read | `RESULT FAIL host read a5a50100 from 00000000` |
| encap and decap formats | `tb_pw +plant=ts` expects each timestamp one higher | `RESULT FAIL frame 1 timestamp 1234000f, block 0 was stamped 12340010` |
| channel refusal | `tb_pw +case=refused +plant=refused` expects no client to wait with four on the port | `RESULT FAIL clients 9 refused 5 cycles after the last change, expected none` |
| wide bit from the encapsulator | `tb_pw +case=mode_bit +plant=wide_bit` expects the other mode's bit in the first frame | `RESULT FAIL frame 1 of client 1 sequence 0 has wide bit 0, expected 1 (built in narrow mode)` |
| control word bits 23:17 | `tb_pw +case=mode_bit +plant=control` sets bit 17 of the first frame as it is captured | `RESULT FAIL frame 1: control word 00020000` |
| misdirected count | `tb_pw +case=mode_bit +plant=misdirected` expects no count for the first refused hand-built frame | `RESULT FAIL narrow mode, client 0, wide bit 1, first lane 0: misdirected count rose by 1, expected 0` |
| no beats of a refused frame | `tb_pw +case=mode_bit +plant=drop` lists the first good hand-built frame as one to refuse | `RESULT FAIL client 0 sequence 4000 reached the write port, expected to be misdirected` |
| good frames committed | `tb_pw +case=mode_bit +plant=commit` also expects the first refused frame on the write port | `RESULT FAIL narrow mode, client 0, wide bit 1, first lane 0: client 0 sequence b001 not written to the buffer within 5000 cycles` |
| old bit across a mode change | `tb_pw +case=mode_bit +plant=old_mode` expects the new mode's bit in the frame leaving at the change | `RESULT FAIL frame 11 of client 0 sequence 17 has wide bit 1, expected 0 (built in wide mode before the mode change)` |
| lane stamps | `tb_lane +plant=stamp` expects every stamp three lane clocks later | `RESULT FAIL lane 5 stamps 51 lane clocks apart for records 53 apart` |
| jitter buffer verdicts | `tb_jbuf +plant=verdict` expects beyond in place of late | fails. Of the Murphi cases, only `flush_during_commit` has a planted copy (`+plant=stray`) |
| flush of a commit in the jitter buffer | `tb_jbuf +case=beats_before_flush +plant=flush_early` expects the flush a cycle early (`flush_late` a cycle late) | `RESULT FAIL entry 0 of the restart taken 7 cycles after its select, expected 6`, and entry 14 is reported written after the flush (entry 15 not written for `flush_late`) |
| jitter buffer holds | `tb_jbuf +case=ready_low +plant=hold_early` expects every hold a cycle early (`hold_late` a cycle late) | `RESULT FAIL cycle 122 is held, yet jw_ready is 1111 and rd_gnt 0000000000` |
| reference refusal | `tb_top +scenario=ext_ref_20mhz +plant_ref10` keeps the input at 10 MHz | `RESULT FAIL reference 1 in use after a request for a 20 MHz external input` |
| register access | `tb_host +plant=read` expects every value with bit 0 flipped | `RESULT FAIL ID (0000) reads 504c4531, expected 504c4530` |
| client counter clear | `tb_stats +plant=late_clear` hands every clear to the unit 48 cycles after the bench takes it | `RESULT FAIL events around a clear: client 5 duplicate reads 5, expected 0 to 1` |
| model comparison | `tb_env +scenario=model +plant=compare` starts the second model one lane clock late | `RESULT FAIL model compare: port 1 frame differs from the model's at byte 29` |
| hold-off | `tb_top +scenario=reset_engine +plant_holdoff` expects twice the bench's hold-off | `RESULT FAIL port 0 frame started 1596 engine cycles after the engine reset's release, within the hold-off of 2048 and the 108 cycles of a first packet` |
| hold-off after a release | `tb_top +scenario=reenable +plant=release` expects twice the bench's hold-off, and the same in `refused` and `mode_wide` | `RESULT FAIL port 1 frame of client 5 started 1678 engine cycles after client 5 disabled, within the hold-off of 2048 and the 108 cycles of a first packet` |
| blocks held after a release | `tb_top +scenario=reenable +plant=held` widens the bus probe by 64 cycles | `RESULT FAIL client 5: packet 0 block 0 reached the encapsulators 1026 engine cycles after client 5 disabled, inside the hold-off` |
| clients that keep their channels | `tb_top +scenario=reenable +plant=keep` expects two packets more in the hold-off than a client can send | `RESULT FAIL client 0 sent 2 packets in the hold-off after client 5 disabled, at least 3 expected` |
| the client back after the hold-off | `tb_top +scenario=reenable +plant=no_enable` leaves client 5 disabled | `RESULT FAIL client 5 sent no packet within 25.0 us of the hold-off's end after client 5 disabled`, followed by the failures of its data and of its acquired bit |
| refused bit | `tb_top +scenario=refused +plant=none` expects no client to wait | `RESULT FAIL clients 9 refused a channel, expected none` |
| no packet while refused | `tb_top +scenario=refused +plant=served` judges a served client of the port as the waiting one | `RESULT FAIL client 1 waits for a channel, yet 21 of its packets left the pins and 21 were counted as sent` |
| refused bit after the hold-off | `tb_top +scenario=refused +plant=kept` expects the waiting client still flagged | `RESULT FAIL client 9 PLAYOUT +5 reads 00000001 after the hold-off, expected its refused bit 1` |
| Gray count steps | `tb_top +scenario=reset_engine +cdc_plant=gray` makes every step by one look like a step by two | `RESULT FAIL tb_top.dut.core.ingress.u_lane_count_sync.cdc_gray: Gray source count went from 0 to 2 in one source cycle` |
| reset handshake of the FIFOs | `tb_top +scenario=reset_engine +cdc_plant=link` hides every acknowledge from the check | `RESULT FAIL tb_top.dut.core.trace.read_request_fifo.cdc_rd_link: reset request fell before its acknowledge was seen` |
| client counter read in an engine reset | `tb_top +scenario=meet_counter_reset +plant=counter_ack` expects the read acknowledged | `RESULT FAIL client counter read in the engine reset answered 15, expected 06 and the count` |
| read placed inside the engine reset | `tb_top +scenario=meet_counter_reset +plant=early` writes RST_REQ as soon as the read is queued | `RESULT FAIL client 4 PLAYOUT +0 read in an engine reset: read on the register bus in engine cycle ..., outside the engine reset from ... to ...` |
| MDIO write while busy | `tb_top +scenario=meet_mdio_busy +plant=taken` expects the second write carried out | `RESULT FAIL PHY model saw 1 MDIO write frames after a write while busy, expected 2` |
| staged packet across a mode change | `tb_top +scenario=meet_mode_client0 +plant=early` writes MODE 35 cycles early, so no client 0 packet is staged across the change | `RESULT FAIL no client 0 packet of the narrow mode was staged across the change to wide ...` |
| two domains in one reset request | `tb_top +scenario=meet_reset_two +plant=expect +fail_limit=100` makes every check of the scenario expect one more | `RESULT FAIL LANE_LIVE reads 00000000 right after the engine and lane reset, expected 00000001`, and the five other checks fail too |
| move and swap hold-off | `tb_top +scenario=meet_port_move +plant=release` (and `meet_enable_swap`) expects twice the bench's hold-off | fails with `moved to port 2, within the hold-off of 2048` |
| recovery checks | `top-plant-fill_first_block-fill_count` expects one fill block more, `mode_deskew-skew` skews the lanes by up to 24 lane clocks, `button_egress-stale` drives one high pulse on egress lane 3 after the release | each fails with its check's words |
| slot checks | `top-plant-slot_wide_lead-late` expects every packet down to 200 lane clocks ahead played, `slot_reacquire_order-first` expects packet 5 first, `slot_mode_staged_wide-acquired` expects client 0 acquired | each fails with its check's words |
| host path checks | `top-plant-meet_capture_rearm-late`, `-meet_trace_capture-drops`, `-meet_inject_in_restart-entry1` and `-meet_inject_eg_restart-entry1` expect a wrong record, drop count or entry | each fails with its check's words |
| SDRAM DQ enable | `top-plant-trace-sdram_late` raises the enable with the first write word, as the controller once did | fails with `SDRAM WRITE at` |
| loop gains, once an update | `tb_loop` on the loop of release 1.1, which reads the gains at every step. `unit-loop-plant-gain` lets the reference apply a gain written during an update at once | `RESULT FAIL wide, e -180/256 with kp written at step 3: e -0.7031, kp 04000 ki 00400 taken, 05000 00400 written at step 3: period 51.000000, integral -0.002747, expected 50.046692 and -0.002747` |
| wide delay with gains written | `top-loop_gains` on the loop of release 1.1 | `RESULT FAIL client 0: block 3266 delay 3494.46 lane clocks, setting 3500, limit 5.0`, after one update whose ki changed between its partial products |
| gain writes that meet the loop | `top-plant-loop_gains-few` writes the gains 16 times only | `RESULT FAIL only 1 updates of unit 0 with a negative error had ki change between its partial products and 0 had kp, at least 4 of each expected` |
| one cycle's header registers | `tb_pw +case=header` on the encapsulator of release 1.1 | `RESULT FAIL frame 52 header holds no single cycle's registers from cycle 8725 to its first word in cycle 8959; against that cycle: pseudowire label 21749 (PW_BASE 07765 + client 1)` |
| header writes that meet frames | `unit-pw-plant-quiet` writes no header register | `RESULT FAIL only 0 frames had a header register written while their header was sent, at least 20 expected` |
| trace groups of one select and mode | `tb_trace +case=select_change` on the trace unit of release 1.1, which writes word 0 when a group closes | `RESULT FAIL group 6 block 0 is of client 3, word 0 a5910020 gives client 1` |
| select changes that meet the recording | `trace-plant-still` changes neither | `RESULT FAIL only 0 and 0 recorded blocks follow a change of select or mode, at least 10 expected` |
| DELAY taken with each slot | `playout-delay-write` on the playout unit of release 1.1, which adds the setting live | `RESULT FAIL client 0: first data block -40 lane clocks from its due time at setting 4000, DELAY now 3960` |
| injection length kept by a run | `trace-inject-length` on the injector of release 1.1 | `RESULT FAIL ingress injection: block bcfd438cfbcfd438c in place of 71c64480176c9711e, entry 0 (475ee82c3833ca991) expected`, and with `+fail_limit=100000` `once run of 8 with INJ_IN_LENGTH written to 3 after 5 blocks played 515 blocks` |
| trigger and TRACE_POST kept by a recording | `trace-settings` on the trace unit of release 1.1 | `RESULT FAIL trigger 3 at the start and 0 written during the recording: status 0000021a with no injection, expected recording and not triggered` |
| four-state outputs after reset | `xcheck_top +plant=x` forces X onto the data of the egress lane bridge once the resets are released. `make xcheck` runs it after the clean run and requires it to fail | `RESULT FAIL 1 ports unknown after reset: lane_tx` |
| client rates and port loads | `tb_top +scenario=rates_narrow +plant=rate +rate_window_us=2000` expects every rate 1 % higher (the same for `rates_wide` over 1 ms) | `RESULT FAIL client 0 ingress rate 3199678.4 blocks/s, expected 3231676.8 within 20.2`, followed by the egress rate of every client and the load of every port (`rates_wide`: `RESULT FAIL wide ingress rate 32003204.2 blocks/s, expected 32323232.0 within 404.1`) |
| four ports back to back for 1 ms | `tb_top +scenario=rates_peak +plant=short_hold` holds the frames for 300 µs only | `RESULT FAIL all four ports back to back for 552.9 us, at least 1000.0 us expected` |
| every frame committed, no overrun, no late record | `tb_top +scenario=rates_peak +plant=counts` expects one more of every count | `RESULT FAIL port 0 MAC counts 707 good frames, expected 708, the frames at its receive pins`, followed by every other count of the scenario |

The environment self-test (`tb_env.sv`) needs no design. It loops the client emulator through a delay line into the egress capture, packs the ingress records into real frames with a stand-in packer, sends them through the RGMII PHYs and the lab network with every impairment on, and runs the host model against a stand-in FIFO responder.

## Planted faults

`tests/mutants/plant.py draw` adds rows to `tests/mutants/table.csv`, each a file, a line drawn from the seed 20261220 and an operator from a fixed list (invert a condition, add one to a constant, flip a comparison, swap the sites of two pins, drop a FREQUENCY line), with the check that must catch it. `plant.py check` copies the design to `build/mutants/<id>/`, plants the fault and runs the check there. A fault counts as caught only when the check ends with a failing result; a crash of the check or a copy that does not build is reported as such. A row that reads the same as the design is kept with the reason in its note and another is drawn.

## Simulator notes

Benches are built with `--x-initial unique`, and the unit benches and the self-test run with `+verilator+rand+reset+2`, so state that no reset sets starts random. The top-level scenarios start from zeroed state for now, because with random power-up state the assertion in `playout_lane` fires before the first reset edge.

A function call passed as an argument to a class constructor can arrive as zero, so such values go through a variable first.


Verilator 5.046 gets three constructs wrong, and the testbench avoids them:

* A variable declared with an initializer inside a static block (an `initial` or `always`) is set once, not on every pass. Declarations in loops are split from their assignments.
* A push onto a queue that is a member of an element of an array of objects (`lanes[i].recs.push_back`) can land in the wrong element. Such pushes go through a handle.
* A null test inside a logical operator (`on && h == null`) can give the wrong answer. Null tests stand alone or in nested `if`s.

The four-state run (`make xcheck`) elaborates the design in Icarus 13, which fails on two constructs that Verilator and yosys accept, and the RTL avoids both:

* A member of a struct held in an unpacked array (`queue[0].last`) stops Icarus with an internal assertion. Such arrays are packed.
* A variable index into the outer dimension of a packed array followed by another select (`wr_bank[l][b]`) is rejected as a non-constant index. The element is taken into a signal of its own first, or the bit is read from a flat copy.

The run fails on any Icarus message that is not listed in `flow/xcheck.py` as harmless.
