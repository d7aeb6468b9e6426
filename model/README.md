# Reference model

The reference model is a bit-exact C++17 description of the engine's data path. It takes lane records in at the pins, stamps and converts them to the timebase, puts their blocks on the block bus, packs byte-exact frames, unpacks received frames into the jitter buffer with the slot rules of the specification, and plays each client out through its numerically controlled oscillator and recovery loop. What comes out is every egress record with its block and the egress lane clock on which it must start. The same engine serves two users: the long-run program, which wraps it in a client emulator, a lab network and a checker, and the top-level testbench, which drives it through a small C interface.

## Building and running

Everything builds with `g++ -O2` into `build/model/`:

```
make -f model/model.mk model-lib      # build/model/libple_model.a
make -f model/model.mk model-short    # CI check, about 20 s
make -f model/model.mk model-long     # full runs, writes runs/model-long.md
```

`model-long` runs its cases in up to eight processes (`MODEL_JOBS`), takes about four minutes on an idle machine and exits non-zero if any case misses. A single case can be run by name, optionally shortened:

```
build/model/longrun list
build/model/longrun case wide-2 1.0
```

`model-short` runs the C interface loopback (narrow and wide), the same loopback with one corrupted frame, which must fail, and seventeen short cases. Ten of those are ordinary short versions of the long cases. The other seven carry a planted fault in the engine (a slot played on a sequence match without its full bit, slots addressed by sequence number alone, a lost slot one block short, the wide first lane taken from the sequence number, a reference accepted without its range check, a loop with the wrong sign, a flipped payload bit), and each must be reported as a failure.

## Time and clocks

Engine cycles are the master time axis, and nothing is stepped per picosecond. The oscillator sets the engine clock, and PLL A puts egress lane clock *L* exactly at engine cycle 5*L*/16. The forwarded clock runs at its own offset, so the pin edge of forwarded lane clock *n* falls at the exact rational cycle (5*n*(1 + *osc*) + *phase*) / (16 (1 + *fwd*)). Each client's offset is taken from nominal, not from the forwarded clock, and a client's record starts are the ceiling of *k* · 50 (1 + *fwd*) / (1 + *client*) in forwarded lane clocks, which gives the occasional 49 or 51. Offsets are given in parts per billion. The forwarded clock and the oscillator are taken at ±100 ppm in the long runs, so a client can be 200 ppm from the oscillator.

The timebase is kept as a piecewise-linear function of the engine cycle, with the increment changing only at slew steps. Its value at a pin edge is computed exactly and then cut to 2^-24 lane clock (0.37 fs), which is the resolution of every delay figure. A record's timestamp is the integer part of the timebase at the edge that sampled its first marker bit. This is what the specified conversion `tb_int - (lane_now - stamp) + offset` gives once its offset filter has settled, because the model has no filter of its own.

Reference selection is modelled as a monitor check followed by a slew. A candidate more than 500 ppm from its nominal frequency, measured against the oscillator, is refused and keeps the old source. An accepted one moves the increment toward its target by 54 LSB (1 ppm of `TB_INC_NOM`) every 65,536 cycles (1.31 ms). Both figures are assumptions until the specification gives them, and they sit in `model/include/ple_latency.h`.

## What is modelled

| Part | Modelled as |
|---|---|
| Lane checks | period check (49 to 51), live after four good periods, dead after 64 lane clocks without a start |
| Deskew | groups by arrival within 8 lane clocks, group stamp from the lowest-numbered admitted lane, readmission at a group boundary after four records in the window |
| Dead-lane fill | narrow and all-dead wide at 50 timebase lane clocks, wide in step with the live lanes |
| Block bus | one entry per block with lane, timestamp and a fixed latency, no contention |
| Encapsulation | byte-exact frames (302 bytes, destination address to last block), sequence per client, wide port *n* mod 4 |
| Network | per-port serialization at 326 byte times each way, delay and jitter, loss, hold-back reordering, duplication, bad FCS, port outage |
| Decapsulation | length, EtherType, both labels and their S bits, client map, FCS |
| Jitter buffer | pointer-relative slot addressing, full bits, all five verdicts, reacquisition |
| Playout | 8.24 NCO, start = floor(phase), recovery loop with the specified widths, wide groups with the first lane from the control word |
| Timebase | 56-bit count, increment per cycle, slew after a reference change |

Latencies that the RTL will settle (bus, encapsulation, receive commit, slot claim, record handover) are named constants in `model/include/ple_latency.h`. Blocks, their order, the local-fault count per lost packet, the slot verdicts and the delay at the pins do not depend on them, except that a packet arriving within the claim lead of its slot is late.

Not modelled: the RAM words, banks and crossbar of the buffer, back-pressure and FIFO depths, the MACs below the frame interface, the egress crossing, resets, trace and the host port. The deskew window is checked only against the first record of a group.

## Checks

The long-run checker keeps every block that went onto the bus and compares each egress record with it. Every run checks that:

* every data block comes out unchanged, in order, on the lane it came in on, with its valid and line-code-fault bits;
* every lost slot plays exactly 32 local-fault blocks aligned to one packet, only for packets that never arrived or arrived late, and the count matches the packets lost in the network;
* no block is skipped or repeated and no packet is late or beyond the buffer, apart from late copies of packets already taken;
* the delay of every block at the pins, ingress record start to egress record start in the timebase, is within one block of the setting (312.5 ns narrow, 31.25 ns wide) once the loop has settled (10 ms narrow, 2 ms wide after acquisition), or after a stated recovery time in the outage cases.

The delay error is also split into its parts (egress conversion, loop residual, stamp and lane skew) in the text output, which helps when a figure moves.

## C interface

`model/include/ple_model.h` uses plain C types only, so the testbench can import it through DPI-C with `chandle`, `int`, `int unsigned`, `longint` and `byte unsigned`.

| Function | Use |
|---|---|
| `ple_model_new(wide)` | create a model |
| `ple_model_set_client`, `_set_mac`, `_set_labels`, `_set_loop` | configuration, as in `cfg_t` |
| `ple_model_set_engine_clock(release_fs, period_fs)` | engine cycle 0 is the common-phase release |
| `ple_model_set_timebase(value, inc)` | timebase at cycle 0, and `_set_increment(cycle, inc)` for later changes |
| `ple_model_start` | fix the configuration |
| `ple_model_push_record(lane, lane_clock, start_fs, w0, w1, w2)` | ingress record with its forwarded lane-clock count and pin time |
| `ple_model_frame_byte`, `ple_model_push_frame(port, cycle, length, good)` | received frame, committed at an engine cycle (or `_push_frame_bytes` from C) |
| `ple_model_advance(cycle)` | run claims, fill and handover up to a cycle |
| `ple_model_pull_frame`, `ple_model_frame_out_byte` | expected frames from the encapsulators |
| `ple_model_pull_record` | expected egress records: lane, egress lane clock, handover cycle, block, kind |
| `ple_model_counter(client, which)` | verdict and lane counters |

Calls must come in time order. Egress start times are full counts since the release, and the RTL's 16-bit `eg_start` is their low half. Records of kind idle are the `BLK_LOST` records sent before acquisition and after a restart.

## Decisions where the specification is silent

* A wide group's blocks all carry the group stamp on the bus, so a packet's timestamp is the group stamp of its block 0.
* The first block 0 starts on the egress lane clock whose converted timebase equals its timestamp plus the setting, found a claim lead (160 lane clocks) ahead.
* The loop error is saturated to 24 bits and the integral to the 8.24 range. With an integer error and 0.18 gains the products are exact, so the rounding rule has no effect.
* A reacquisition keeps the integral and drops the proportional term. Records not yet handed over are withdrawn, and the lane sends `BLK_LOST` at the nominal period until the new start.
* A wide slot whose control word disagrees with the lane that continuity predicts is counted as a first-lane mismatch, and continuity wins.
* A narrow frame with a nonzero first lane, or a wide frame for a client other than 0, is misdirected.
* "Within 32" for reacquisition means a signed sequence distance of at most 32.

## Known issues

The model follows the specification, and two results of the long runs are misses of the specification rather than of the model. Both are listed in `runs/model-long.md` with their figures.

* A narrow client whose port is down for 13.5 s (review finding R2) still plays exactly 32 local-fault blocks per missing packet, but its pointer drifts while the playout holds the period of the last data slot. That period includes the proportional term of the slot's error (156 ppm for one lane clock), and the integral alone is quantized to 9.8 ppm steps. The returning packets fall beyond the 160 µs of headroom that a 76-slot region leaves over a 600 µs setting, and the client reacquires. With two study options together, lost slots holding 50 - integ (`hold_integral`) and 8 fraction bits in the loop error (`error_fraction`), the same run passes, with the pointer 31 µs off when the port returns and the delay back within one block inside 200 ms.
* The wide delay budget holds with little margin: the worst block in the 10 s runs is 29.6 ns against 31.25 ns. The error is biased early, because the stamp is the integer part of the timebase, the group stamp comes from the earliest lane and `start_tb` uses `tb_int`. A constant trim of about two lane clocks in the target (`target_trim`, off by default) would centre it.
