# Place and route with narrower engine paths

Device LFE5U-85F, speed grade 8, CABGA756; yosys 0.69 (`read_slang`,
`synth_ecp5`), nextpnr-ecp5 0.11.1, heap placer, seed 1, the floorplan of
`flow/floorplan.py` unless stated. This record follows
`runs/pnr-floorplan.md`, where router2 turned at about 33,000 overused wires
on every full run and the engine's wide paths were named as the cause.

## What changed in the netlist

| Netlist | Commit | Logic cells (TRELLIS_COMB) | Flip-flops | Change |
|---|---|---|---|---|
| N4 | `bd1cf32` | 63,285 (75%) | 47,199 | as in `runs/pnr-floorplan.md` |
| N5 | `1a1fd68` | 62,793 (75%) | 44,429 | playout lane queue of two stages and a head (three words) instead of three stages and a head |
| N6 | `cec141f` | 60,339 (72%) | 41,853 | jitter-buffer write port one 72-bit entry a beat instead of one 288-bit word |

The logic-cell figures are nextpnr's packing counts, the flip-flop figures
yosys's. N6 uses 56,953 LUT4s (68%) by nextpnr's count.

Three words is the least the playout lane can hold: the unit starts a slot's
loop only when the slot's timestamp in word 2 has arrived, and block 0 keeps
word 0 in the head until then. With one stage (two words) the playout bench
played one data block and stalled.

The decapsulator's staging RAM delivers one 72-bit entry a cycle, and the
old write port gathered four of them into a 288-bit word only to write it at
once. With one entry a beat the decapsulator outputs, the 4 by 4 crossbar and
its registers are a quarter as wide and the gather registers are gone.

## Runs

Overuse is router2's `overuse` at the end of each iteration.

| Run | Netlist | Placement | Placed wire length | Overuse by router2 iteration | End |
|---|---|---|---|---|---|
| R5 | N4 | as committed | 597,586 | 122,893, 73,336, 52,374, 42,364, 38,273, 35,954, 35,218 | stopped (`runs/pnr-floorplan.md`) |
| T1 | N4 | as committed but without `--seed`, and `--router2-alt-weights` | 619,059 | 69,136, 59,094, 53,696, 49,549, 47,002, 45,030, 43,521, 42,201, 41,353, 40,304, 39,729 | stopped: starts lower, falls about 3% an iteration |
| T2 | N5 | as committed | 546,971 | 117,182, 65,982, 43,983, 33,403, 27,960, 24,539, 22,262, 20,616, 20,350, 20,318, 19,983, 20,225 | flattened at about 20,000, stopped |
| T4 | N5 | as committed, and the egress lanes in a box beside their pins | 612,305 | 118,591, 69,093, 48,065, 37,523, 32,336 | stopped: above T2 at every iteration |
| T5 | N6 | as committed | 507,111 | 109,091, 60,777, 40,339, 29,633, 23,122, 20,297, 18,398, 16,920, 16,685 | flattening at about 16,700, stopped |
| T6a | N6 | as committed, but the 24 RAMs of each group side by side instead of interleaved with the other group of the row | 524,420 | 110,326, 61,346, 40,645, 30,009, 24,039, 20,669 | stopped: on the course of T5 |
| T6b | N6 | one group per EBR row (22, 46, 70, 82), its RAMs side by side | none | none | the heap placer had not finished its first pass after 17 minutes (row 22 lies in the MAC boxes); stopped |
| K3 | N6 | as T5; only the nets feeding clk_engine routed (`flow/domain_only.py`) | 507,111 | 93,609, 50,898, 32,833, 22,629, 16,796, 13,046, 10,708, 8,584, 7,434, 6,454, 5,854, 5,352, 4,990, 4,707, 4,457, 4,383, 4,535, 4,442, 4,524 | turned at about 4,400, stopped |

T4 placed the egress lanes in one box beside their pins (columns 96 to 125,
rows 6 to 50). The box of `runs/pnr-floorplan.md` could not be legalized
because the packer joins some egress cells with cells of other units in one
slice; here every cell tied to an egress cell by a dedicated slice connection
(carry, wide-function multiplexer, LUT to its flip-flop, LUT RAM write port)
went into the box as well, 224 cells from other units, and the placement was
legal. T1, T4, T6a, T6b and K3 used scripts that are not part of the flow.

## What the runs show

* Each netlist change lowered both the placed wire length and the level at
  which router2 stops improving: 597,586 and about 35,000 (N4), 546,971 and
  about 20,000 (N5), 507,111 and about 16,700 (N6). Neither change was enough
  for router2 to finish, and the engine domain alone still turns at about
  4,400 overused wires on N6 (K3), against about 20,600 on N1 (K2 in
  `runs/pnr-floorplan.md`).
* router2's congestion report for T5 (`--router2-heatmap`) puts the
  overused wires of iteration 7 in the span-2 and span-6 wires (V02 4,216,
  H02 2,492, H06 2,941, V06 1,467 wires used twice), and those of iteration
  9 in a region of columns 80 to 111 and rows 56 to 79, centred on EBR row 70
  where bank groups 2 and 3 sit among the playout units and the egress lanes.
  By net, the playout lanes' word queues carry 13.1% of the congestion, the
  buffer's group write data 7.8%, logic that synthesis renamed after the
  `led` outputs (cones inside the playout units and the ingress lanes) 5.8%,
  the egress lanes' crossings 5.3%, the RAM outputs of the bank groups 5.1%
  and the response words to the lanes 4.4%.
* Moving the egress lanes next to their pins (T4) lengthened the wire
  (612,305) and left router2 above T2 at every iteration, so it is not used.
  Laying the RAMs of a group side by side (T6a) made no difference.
* `--router2-alt-weights` (T1) starts lower but falls by only about 3% an
  iteration and was still near 40,000 after eleven.

## The routed run T3

router1 finished run T3 (netlist N5, commit `1a1fd68`) after 13,436 s of
routing, 3.7 hours, on top of about 20 minutes of placement. It is the first
full place and route of the design, and every clock meets its target.
`flow/report.py` on its report and log:

```
Resource           used  available   share
LUT4              59423      83640   71.0%
FF                44429      83640   53.1%
DP16KD/PDPW16KD     126        208   60.6%
MULT18X18D           10        156    6.4%
IO                  156        365   42.7%
PLL                   2          4   50.0%

Clock               target MHz  achieved MHz  margin
osc_clk                   25.00        452.49  18.10x ok
clk_engine                50.00         62.32   1.25x ok
clk_frame                 10.00       1154.73  115.47x ok
clk_egress                80.00        100.54   1.26x ok
clk_eth_tx               125.00        135.69   1.09x ok
clk_sdram                100.00        122.00   1.22x ok
clk_lane                  80.00        120.44   1.51x ok
clk_rx[0]                125.00        160.64   1.29x ok
clk_rx[1]                125.00        164.88   1.32x ok
clk_rx[2]                125.00        181.23   1.45x ok
clk_rx[3]                125.00        186.12   1.49x ok
ext_ref                   10.00        477.78  47.78x ok
```

The placer had estimated 48.60 MHz for clk_engine, 104.80 MHz for
clk_eth_tx, 90.66 MHz for clk_sdram and 75.36 MHz for clk_egress, all below
target; routed, each is a fifth to a third faster. The engine's worst path
runs from the buffer's mode register through the read arbiter to the read
pipeline, 16.05 ns of which 12.42 ns is routing:

```
Info:   clk-to-q  0.40  0.40 Source core.buffer.u_ctrl.wide_TRELLIS_FF_Q.Q
...
Info:      setup  0.00  16.05 Source core.buffer.u_ctrl.read1_last_TRELLIS_FF_Q.M
Info: 3.63 ns logic, 12.42 ns routing
```

`ecppack --compress` made a bitstream of 1,641,493 bytes from its
configuration; it was not loaded into a device. The picture shows T3's
routed placement, one colour a unit, drawn by `flow/placement.py`. The
playout units (red) and the egress lanes (purple) share the lower half, the
jitter buffer (green) lies along EBR rows 46 and 70, the MACs (blue) and the
decapsulators (orange) are at the top, the ingress lanes (yellow) on the left
by their pins and the trace unit (magenta) at the lower left.

![placement](pnr-narrow.png)

The placer's estimates for T5 (netlist N6), before routing:

```
'$glbnet$clk_sdram': 75.05 MHz (FAIL at 100.00 MHz)
'$glbnet$clk_lane': 106.08 MHz (PASS at 80.00 MHz)
'$glbnet$clk_eth_tx': 100.24 MHz (FAIL at 125.00 MHz)
'$glbnet$clk_egress': 83.60 MHz (PASS at 80.00 MHz)
'$glbnet$clk_engine': 44.33 MHz (FAIL at 50.00 MHz)
```

## router1

router1 routes one connection at a time and rips up on conflict, on one
core. It keeps lowering its count of unrouted connections (arcs) on these
netlists where router2 stops, but slowly. Arcs left, by elapsed routing time:

| Run | Netlist | Placement | start | about 1,000 s | about 2,500 s | about 4,700 s | about 5,600 s | about 7,100 s | about 8,700 s | End |
|---|---|---|---|---|---|---|---|---|---|---|
| T3 | N5 | as T2 | 291,379 | 183,267 | 126,404 | 87,597 | 63,678 | 41,809 | 25,404 | routed after 13,436 s |
| T7 | N6 | as T5 | 277,473 | 201,907 (1,349 s) | 134,210 (2,428 s) | 83,933 (4,648 s) | 55,773 (5,555 s) | | | still routing: 2,868 after 12,348 s |

Between about 9,800 s and 11,300 s T3 gained only about 1,500 arcs, and then
picked up again and finished. T7, on the current netlist, had not finished
when this record was written.

## What failed or was not run

The routed run T3 is netlist N5 (`1a1fd68`). The current netlist N6
(`cec141f`) has not finished routing (T7), so its clocks are not shown after
routing; N6 differs from N5 only in the jitter buffer's write port and the
decapsulator's output. This nextpnr reports no hold analysis, so hold is
unchecked. Only seed 1 was routed, and `make seeds` was not run. The
bitstream was made but not loaded into a device. router2 did not finish on
any netlist: its runs were stopped once their overuse had flattened or
turned, and T6b was stopped in placement. The netlists N5 and N6 were
synthesized from working trees equal to commits `1a1fd68` and `cec141f` in
their RTL, and T3 ran with `--threads 4` where `make pnr` uses 8 (the heap
placer gave T2, with six threads, the same placement as T3).
