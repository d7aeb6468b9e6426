# Release 1.2

Release 1.2 is commit `613797d`. Its netlist, N15, mends one class of defect
found after release 1.1: a computation that runs over several cycles read a
register that the host can write while it ran, so one result could mix the
old and the new value. This record gives the cause and fix of each case, the
tests that show them, and the sign-off run. No ECO was used, and no ECO or
metal-change script exists in the tree.

## Defects and their fixes

The recovery loop forms k·e on one shared multiplier in two 16-bit halves of
the error, ki at steps 0 and 1 and kp at steps 2 and 3, and it read both
gains from the registers at every step. In wide mode with DELAY[0] at 5,000
lane clocks and the default gains, an update with e = -180/256 lane clocks
met a LOOP_KP write of 0x5000 between steps 2 and 3. kp·e came out as
0x4000 × 0xFF4C + 0x5000 × (-1) × 2^16, -4.04 lane clocks where -0.044 was
due, the control clamped to -1, and the period ran at 51 lane clocks for
three groups. The block played 5.01 lane clocks over its setting, beyond the
one-block bound. `playout_loop` now takes both gains with the error in the
cycle an update starts, so a gain written during an update applies from the
next one.

Looking for the same cause in every unit that a host register feeds found
five more cases:

* The encapsulators built the header from MAC_PEER, MAC_LOCAL, TUNNEL and
  PW_BASE word by word as it was sent, so a frame sent during a write could
  carry old and new values. The four are now taken when the frame starts
  (136 flip-flops in each encapsulator).
* The trace wrote a group's word 0 with the select and mode in force when the
  group closed, so a group closed after a TRACE_SELECT or MODE write gave the
  new select over blocks taken before it, and blocks of the new select could
  join a group opened under the old one. Each tap record now carries the
  select and mode of the cycle it was taken, and a record that differs from
  its direction's open group closes that group first.
* The trace compared blocks with the trigger field and counted groups
  against TRACE_POST as they stood, so a write during a recording changed
  the recording under way. A recording now keeps both from its start.
* An injection run compared its count with INJ_*_LENGTH as it stood, so a
  shorter length written during a once run let it pass its end and play on
  (515 blocks for a run of 8). A run now keeps the length of its control
  write.
* A playout unit added DELAY to each slot's timestamp in every cycle, and the
  start-up hold steers over many records towards that sum, so a write during
  the hold moved the target of a start-up under way. A unit now takes the
  setting with each slot's timestamp, and a start-up keeps that of its first
  slot.

The decapsulators, MDIO, the reference selection, the timebase and the
MODE, CLIENT_EN and CLIENT_PORT rules were read for the same cause and take
each register at one cycle per result. Capture and injection follow a
TRACE_SELECT or MODE write at once, which is their documented rule
(README, known issue 23).

## Tests of the fixes

Every test below was run on the RTL of `9f532ff`, which is the RTL of
release 1.1, and failed. Each passes on N15 in the release run.

| Test | Defect | First failure on the RTL of release 1.1 |
|---|---|---|
| `unit-loop` | gains read at every step of an update | `period 51.000000, integral -0.002747, expected 50.046692 and -0.002747` (the reported case) |
| `top-loop_gains` | the same, judged against the wide delay bound | `client 0: block 3266 delay 3494.46 lane clocks, setting 3500, limit 5.0` |
| `unit-pw-header` | header registers read word by word | `frame 52 header holds no single cycle's registers` (11 of 400 frames) |
| `trace-select-change` | word 0 written at close | `group 6 block 0 is of client 3, word 0 a5910020 gives client 1` |
| `trace-settings` | trigger and TRACE_POST read live | `trigger 3 at the start and 0 written during the recording: status 0000021a with no injection, expected recording and not triggered` |
| `trace-inject-length` | INJ_*_LENGTH read live | `once run of 8 with INJ_IN_LENGTH written to 3 after 5 blocks played 515 blocks` |
| `playout-delay-write` | DELAY added live during the start-up hold | `client 0: first data block -40 lane clocks from its due time at setting 4000, DELAY now 3960` |

`top-loop_gains` writes LOOP_KP and LOOP_KI 600 times while the wide client
plays at a 3,500 lane-clock setting, each write aimed at a cycle from 2
before to 9 after the start of one of unit 0's updates, alternating between
the wide defaults and half of them. On seeds 1 to 6 of the bench it failed
every time on the old loop and passed every time on the new one, with a
worst settled error of 3.06 to 4.03 lane clocks. The first four tests each
have a planted run that must fail (`unit-loop-plant-gain`,
`top-plant-loop_gains-few`, `unit-pw-plant-quiet`, `trace-plant-still`).
The last three were seen failing on the RTL of release 1.1, and their other
checks on temporary edits of their benches, which are not kept
(`tb/README.md`).

## The release run

We cloned `613797d` into an empty folder and ran `make release` there with
its default settings and an empty HOME. It ran for 103 minutes (20:30 to
22:13 by the machine's clock). The three chains ran side by side under
`make -k`. Beside them ran, for the first 35 minutes, a place and route of
seed 1 of the same netlist, from 21:06 for 12 minutes the flow selftest,
`model-short` and the planted faults of the same commit, and from 21:34 for
about 20 minutes the Murphi models (below).

| Chain | Steps | Time |
|---|---|---|
| implementation | synthesis, utilization, four seeds of place and route with their timing, crossing and I/O reports, packing, placement picture, unit regions and tables | 103 min |
| long | `sim-long` (five full-length scenarios), `model-long` (23 cases) | 52.8 min for `sim-long` |
| short | pin plan, specification figures, lint, `sim-short`, coverage, netlist smoke test, four-state run, Murphi models | 18.9 min for `sim-short` |

Every step passed except the Murphi models, which the machine could not run:

```
model/murphi/run_model.sh: 22: rumur: not found
FAIL jbuf_msg_v0: rumur
make[2]: *** [model/murphi/model.mk:17: model-msg] Error 1
```

So `make release` ended with an error. We installed Debian's rumur
(2025.02.02) and ran `make model` in the same clone, which gave 17 of 17 as
expected. The Murphi figures below come from that run.

## Results

| Check | Result |
|---|---|
| Lint (Verilator `-Wall`) | clean |
| Pin plan against the Trellis database (`iodb.json`) and the LPF | 156 ports, 178 pins, 22 LVDS pairs, no violation, also on the synthesized netlist |
| Short scenarios and unit benches | 233 passed, 2 listed misses (`unit-jbuf-case-quick_restart`, `unit-trace-spec-format`) |
| Long scenarios | 5 of 5 pass. `top-wrap_wide_long` 4.25 and `top-ref_change_wide` 4.37 lane clocks of settled wide delay error. Peak: four ports back to back for 1,077.1 µs at the least, 2,827 of 2,827 frames committed, 0 staging overruns, 0 late hand-overs |
| Model long runs | 0 of 23 cases missed (`runs/model-long.md`, written by this run; only its wall times changed) |
| Murphi models (`make model` after the release run) | 17 of 17 as expected. `jbuf_msg` variant 0: 74,099,424 states in 841 s with eight threads (limit 1,800 s). `jbuf_pipe` variant 0: 6,235,897 states in 148 s with four threads (limit 900 s) |
| Line coverage | 97.0% (3,086 of 3,181 lines), bar 90% |
| Netlist smoke test | passes: wide scenario, 15,280 blocks played as data and checked, settled delay error within 2.88 lane clocks |
| Four-state run | no unknown output after the last release at 5,760 ns, and the planted unknown is caught |
| Place and route | every clock met on all four seeds, hold violations 0 |
| Crossings | report passes on all four seeds, 2,523 paths in 32 rows, least margin 2.00 ns |
| I/O budgets | a margin in every budget on every seed |
| Bitstream | packed from seed 1 |

## Seeds

Fmax in MHz from `flow/report.py` on each seed's report, printed by
`flow/release_tables.py`. The options were `--pre-place flow/floorplan.py
--placer heap --router router1 --threads 8`, with no allow-fail option. For
N15 nextpnr reports 56,842 LUT4s (68.0%), 37,743 flip-flops, 138 block RAMs,
10 multipliers and 156 I/O.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| osc_clk | 25.00 | 453.51 | 431.78 | 494.56 | 423.01 |
| clk_engine | 50.00 | 61.87 | 64.28 | 61.97 | 65.08 |
| clk_frame | 10.00 | 529.94 | 497.02 | 692.04 | 537.63 |
| clk_egress | 80.00 | 99.07 | 110.71 | 105.64 | 106.25 |
| clk_eth_tx | 125.00 | 156.52 | 160.80 | 155.57 | 158.91 |
| clk_sdram | 100.00 | 123.35 | 126.60 | 125.75 | 130.48 |
| clk_lane | 80.00 | 111.96 | 107.08 | 115.83 | 100.34 |
| clk_rx[0] | 125.00 | 198.93 | 194.86 | 156.86 | 202.72 |
| clk_rx[1] | 125.00 | 141.66 | 168.46 | 159.06 | 148.28 |
| clk_rx[2] | 125.00 | 205.72 | 189.25 | 182.62 | 190.91 |
| clk_rx[3] | 125.00 | 198.93 | 186.67 | 195.62 | 199.52 |
| ext_ref | 10.00 | 477.78 | 494.56 | 453.31 | 423.55 |
| hold violations |  | 0 | 0 | 0 | 0 |

The tightest clock is clk_engine, at 1.24x on seed 1 (61.87 MHz). HeAP took
220 to 303 s per seed and router1 1,853 to 4,859 s, the longest on seed 1.
From the log of seed 1:

```
Info: Max frequency for clock            '$glbnet$clk_engine': 45.22 MHz (FAIL at 50.00 MHz)
Info: Router1 time 4859.01s
Info: Max frequency for clock            '$glbnet$clk_engine': 61.87 MHz (PASS at 50.00 MHz)
Info: Program finished normally.
```

The first line is the estimate made before routing. A place and route of
the same netlist and seed with `make pnr`, run beside the release, gave the
same figures on every clock, with router1 at 4,284 s.

The placement of seed 1 is drawn in `runs/release-1.2.png`, and its unit
regions are in `doc/pins.rst` (Floorplan). The crossing and I/O tables of
the four seeds are in `doc/spec.rst` (Crossing report, Routed margins of
release 1.2).

## Out of context

Each changed unit was placed and routed alone with `make pnr-ooc
UNIT=<module> FREQ=66.5` on seed 1, where the flow's 1.33 margin asks
88.45 MHz. The RTL before the mends is that of `9f532ff` (release 1.1), and
after them that of `fce4e21`, which N15 shares.

| Unit | Before (MHz) | After (MHz) | Margin |
|---|---|---|---|
| `playout_array` | 76.58 | 80.59 | missed |
| `encap` | 106.08 | 96.03 | met |
| `trace`, clk_engine | 104.11 | 103.98 | met |
| `trace`, clk_sdram | 137.19 | 136.26 | met |

The playout units missed the margin before the mends too, and they had not
been timed alone before. Their worst path runs through one unit's
scheduling (`start_next` to `sched` to `phase_last`), not through the loop.
The encapsulator's worst path runs from the round-robin pointer through the
channel choice (`round_robin` to `start_channel`) to a buffer's clock enable. The full device closes clk_engine with
1.24x to spare, so the playout miss is listed in the README (known issue 3)
and not mended.

## Before and after

| Figure | Release 1.1 (N14) | Release 1.2 (N15) |
|---|---|---|
| LUT4s | 56,708 | 56,842 |
| flip-flops | 36,602 | 37,743 |
| clk_engine, seed 1 / least of four, MHz | 66.62 / 62.32 | 61.87 / 61.87 |
| router1 on seed 1, s | 2,840 | 4,859 |
| crossing paths, rows, least margin | 2,523, 32, 2.01 ns | 2,523, 32, 2.00 ns |
| SDRAM DQ enable before the first word / after the last, least of four | 7.062 / 4.205 ns | 6.471 / 4.209 ns |
| short tests | 222 passed, 2 listed misses | 233 passed, 2 listed misses |
| coverage | 97.0% (3,056 of 3,152) | 97.0% (3,086 of 3,181) |

## Utilization

`make utilization` on N15:

```
Unit                                         n  LUT est    LUT4  ratio      FF RAM est  RAM mult est mult
---------------------------------------------------------------------------------------------------------
ingress lane receiver, deskew, checks       10    4,500   6,421   1.43   3,855      10    0        0    0
encapsulator                                 4   10,800   4,874   0.45   3,488      16    8        0    0
RGMII MAC with FIFOs, counters               4    8,000   5,289   0.66   4,295      16    8        0    0
decapsulator                                 4    8,800   3,361   0.38   3,437       8    8        0    0
banked jitter buffer, wide crossbar          1    7,500   9,555   1.27   3,805      96  100        0    0
playout                                     10    9,500  12,895   1.36  11,429       0    8       10   10
trace capture, SDRAM controller              1    3,200   3,588   1.12   2,361       6    5        0    0
host bridge, registers, clock monitors       1    3,500   5,877   1.68   2,240       2    1        0    0
other (no estimate)                                       4,982          2,833            0             0
  egress lanes                                            4,669          2,612            0             0
  core glue                                                  28             22            0             0
  device top: pin bridges, PLLs, resets                     285            199            0             0
---------------------------------------------------------------------------------------------------------
total                                            55,800  56,842   1.02  37,743     154  138       10   10
```

The playout row grew by 326 LUT4s and 540 flip-flops with the gain and
delay copies, and the encapsulators by 546 flip-flops with the header copies.

## Not checked

The Murphi models ran after the release run, not in it. The blocks that a
close at a change of select or mode can drop are counted but not judged by
any test. `playout-delay-write` runs in narrow mode only. `top-loop_gains`
reads probes inside the design, so it cannot run on a netlist. No CI run of
N15 had finished when this record was written. The I/O figures rest on
nextpnr's nominal model, with the primary network's insertion delay and the
DELAYG step assumed (README, known issue 8). The netlist smoke test runs a
resynthesized netlist with twelve wrappers kept as behavioural boxes, not the
placed netlist. router2 was not tried.
