# Place and route with a floorplan

Device LFE5U-85F, speed grade 8, CABGA756; yosys 0.69 (`read_slang`,
`synth_ecp5`), nextpnr-ecp5 0.11.1 with router2 unless stated, seed 1 unless
stated. This record follows `runs/pnr-first.md`, where no run finished
routing and router2 was seen lowering its overuse by about a fifth per
iteration. Here the runs were followed until their course was clear, or
stopped where the table says.

## Netlists

| Netlist | Commit | Logic cells (TRELLIS_COMB) | Flip-flops | Block RAMs | Change |
|---|---|---|---|---|---|
| N1 | `e0a315a` | 63,494 (75%) | 47,163 | 126 | as in `runs/pnr-first.md`, with the RGMII register stages |
| N2 | `c09fdb1` | 60,301 (72%) | 45,519 | 186 | head word read by block index; both lane crossings in block RAM |
| N3 | `17e6531` | 61,679 (73%) | 46,359 | 156 | egress crossing back in LUT RAM |
| N4 | `bd1cf32` | 63,285 (75%) | 47,199 | 126 | ingress crossing back in LUT RAM too: N1 with the head word read by block index |

The logic-cell figures are nextpnr's packing counts from the runs' logs; the
flip-flop and block RAM figures are yosys's counts. N4 has as many logic
cells as N1 although its only logic change removes about 1,300 LUT4s, because
yosys-abc's `&mfs` step aborted on N2, N3 and N4 (it did not on N1) and yosys
kept the mapping written before that step.

## Runs

Overuse is the router2 figure `overuse` at the end of each iteration. The
placed wire length is the final figure of the placer's refinement.

| Run | Netlist | Placement | Placed wire length | Overuse by router2 iteration | End |
|---|---|---|---|---|---|
| A | N1 | heap, nothing fixed | 690,026 | 126,879, 76,386, 55,973 | stopped after 3 iterations, superseded by B |
| B | N1 | heap, bank groups on EBR rows 22, 46, 70, 82 | 632,927 | 124,195, 74,607, 53,471, 43,669, 39,230, 36,832, 36,083, 36,804, 38,315, 40,267 | rising again, stopped |
| C | N1 | static, as B | 680,739 | 129,746, 85,053, 65,540, 59,587, 58,359, 60,694 | stopped |
| D | N1 | heap, group pairs on rows 70 and 82 | 649,197 | 124,185, 74,145, 54,799, 44,631, 40,029 | stopped, slower than E |
| E | N1 | heap, group pairs on rows 46 and 70 | 613,704 | 122,628, 71,795, 51,079, 41,352, 36,104, 33,823, 33,276, 33,235, 34,328, 35,757, 37,582 | rising again, stopped |
| F | N1 | as E, router1 | 613,704 | router1: 290,826 arcs left at the start, 214,061 after 203,000 iterations (603 s), falling slowly | stopped for other runs |
| G | N1 | as E, and each MAC in a box over its pins | 622,982 | 122,886, 72,465, 51,706, 42,323, 37,191, 34,488, 33,980, 34,408, 35,616, 36,980 | rising again, stopped |
| K1 | N1 | as G; only the nets feeding the 125, 100 and 80 MHz domains routed | 622,982 | routed, 0 overuse after 50 iterations | finished, clocks below |
| K2 | N1 | as G; only the nets feeding clk_engine routed (107,225 nets) | 622,982 | 106,349, 61,219, 42,472, 32,398, 27,173, 23,868, 22,078, 21,304, 21,068, 20,599, 21,524 | rising again, stopped |
| M2 | N2 | as G | 664,758 | 128,785, 77,989, 58,374 | stopped for N3 |
| R1 | N3 | `make pnr`: heap, eight threads, `flow/floorplan.py` (pair rows 46 and 70, MAC boxes from the pin positions) | 666,188 after 30 refinement iterations | none | stopped before routing for N4 |
| R4 | N3 | as R1 with `--placer-heap-beta 0.75`, seven threads | 711,480 after 5 refinement iterations, equal to R1's at the same point | none | stopped: the setting changed nothing |
| R5 | N4 | `make pnr PNR_TIMING_GATE=0` at `bd1cf32`: heap, eight threads, `flow/floorplan.py` | 597,586 | 122,893, 73,336, 52,374, 42,364, 38,273, 35,954, 35,218 | stopped after seven iterations, on the course of G, to free the machine for R6b and R7 |
| R6 | N4 | as R5, router1, four threads (the same placement: the heap placer gave equal results with 2, 4, 7 and 8 threads) | as R5 | router1: 298,400 arcs left after 1,000 iterations, 220,777 after 177,000, 187,288 after 289,000 (977 s), still falling | stopped in error at that point while still falling; repeated as R6b |
| R7 | N4 | as R5 with `--no-tmdriv` (placement by wire length only), seven threads | 616,920 | 128,293, 73,990, 50,786, 41,582, 37,695, 37,492, 38,490 | rising again, stopped |
| R6b | N4 | as R6, seven threads | 597,586 | router1: 297,498 arcs left after 2,000 iterations, 183,494 after 300,000 (1,148 s), 117,853 after 594,000 (4,420 s), about 18 arcs a second | still routing when this record was written; at that rate it needs about two more hours |

Runs K1 and K2 are analysis runs, not results: a script before routing
(`flow/domain_only.py`, run with `--pre-route`) disconnected every net that
does not feed a register of the chosen clocks, so the router saw only those
nets. K1 gives routed delays for the small clock domains on a real placement,
without the congestion of the rest of the design. K2 shows that the engine
domain alone, 107,225 of about 135,000 nets, already stops converging at
about 20,600 overused wires.

## What the runs show

* Fixing the 96 jitter-buffer RAMs on EBR sites lowered the placed wire
  length from 690,026 (A) to 632,927 (B) on the same netlist and placer. Two
  bank groups per row, with the six RAMs of a column side by side, lowered it
  to 613,704 (E). The heap placer gave less wire than the static placer
  (B against C). With `flow/floorplan.py` the final netlist N4 places at
  597,586 (R5), the lowest of all runs.
* router2 falls fast for five iterations and then turns: the overuse rises
  again from about 33,000 overused wires in every full run, and from about
  20,600 with the engine's nets alone. router1 keeps lowering its count of
  unrouted arcs, slowly: on the final netlist it went from 297,498 to
  117,853 in 74 minutes (R6b), and whether it finishes is not known. No run
  has routed this design.
* The congestion is spread over the die, not one spot: after nine iterations
  of E it lay in a band along EBR row 46 and in the lower right quarter, where
  the playout units meet the egress lanes. In the placement of G the ten
  playout units hold 33,100 of about 110,000 placed cells. After seven
  iterations of E two thirds of the span-2 wires (H02, V02) were in use, and
  the nets with the most overuse were the playout lanes' word queues, the
  jitter buffer's write crossbar and read multiplexers, and the egress
  lanes.
* With each MAC held in a box over its RGMII pins, the placer's estimates for
  the receive clocks rose from 98 to 117 MHz (E) to 158 to 211 MHz (G), and in
  the routed analysis run K1 every 125 MHz clock met with room:

| Clock | Target MHz | K1, routed without the engine's nets, MHz |
|---|---|---|
| clk_rx[0] | 125 | 180.41 |
| clk_rx[1] | 125 | 155.40 |
| clk_rx[2] | 125 | 153.28 |
| clk_rx[3] | 125 | 152.91 |
| clk_eth_tx | 125 | 138.01 |
| clk_sdram | 100 | 110.96 |
| clk_lane | 80 | 104.36 |
| clk_egress | 80 | 94.46 |

  These are delays without the congestion of the engine's nets, so they are
  optimistic; they show that the placement leaves these clocks room. The
  critical path of clk_eth_tx is eight LUT levels in the transmit FIFO's read
  side (7.25 ns). The placer's estimate for clk_engine stayed at 44 to 50 MHz
  against 50 MHz in every run, and no run has shown the engine's routed paths.
* Moving both lane crossings into block RAM (netlist N2) saved about 1,800
  logic cells but raised the placed wire length from 622,982 (G) to 664,758
  (M2) on the same floorplan, with more overuse at every router iteration
  compared, because records and stamps then travel to the EBR rows and
  back. It also made the placer's estimate for clk_egress fall to 57 MHz,
  the block's read data being late and the block away from the serializer.
  N3 and N4 moved the crossings back to LUT RAM.

## Placement of run R5

![placement](pnr-floorplan.png)

Drawn by `make pnr-placed-picture` from the placement that `make pnr` wrote
before routing, one colour a unit. The ingress lanes (blue) sit by their pins
on the left, the MACs (yellow) in their boxes along the top, the decapsulators
(orange) at the top right, the jitter buffer (green) on EBR rows 46 and 70,
the playout units (red) over the lower half, the egress lanes (purple) in the
lower right, away from their pins at rows 14 to 41 on the right edge, and the
trace unit (lime) by the SDRAM pins at the lower left. Grey cells were renamed
by synthesis after a net and carry no unit.

The placer's estimates for this placement, before routing:

```
'clk_frame': 1739.13 MHz (PASS at 10.00 MHz)
'$glbnet$clk_sdram': 86.30 MHz (FAIL at 100.00 MHz)
'$glbnet$ext_ref$TRELLIS_IO_IN': 475.74 MHz (PASS at 10.00 MHz)
'$glbnet$osc_clk$TRELLIS_IO_IN': 505.56 MHz (PASS at 25.00 MHz)
'$glbnet$clk_lane': 107.49 MHz (PASS at 80.00 MHz)
'$glbnet$clk_rx[3]': 189.47 MHz (PASS at 125.00 MHz)
'$glbnet$clk_rx[2]': 166.42 MHz (PASS at 125.00 MHz)
'$glbnet$clk_rx[1]': 166.28 MHz (PASS at 125.00 MHz)
'$glbnet$clk_eth_tx': 113.66 MHz (FAIL at 125.00 MHz)
'$glbnet$clk_rx[0]': 148.65 MHz (PASS at 125.00 MHz)
'$glbnet$clk_egress': 77.94 MHz (FAIL at 80.00 MHz)
'$glbnet$clk_engine': 44.20 MHz (FAIL at 50.00 MHz)
```

## What failed or was not run

No run of the full design finished routing, so no clock is shown met on the
routed design, no bitstream was made and hold is unchecked. Run R6b was
still routing, with router1, when this record was written. The engine
domain's routed paths are unknown. Regions for the egress lanes beside their
pins could not be legalized by the heap placer (a slice shared by lane logic
and logic of other units cannot sit in two boxes) and were dropped. A
heap placement with `--placer-heap-beta 0.8` (on B's setup) or `0.75` (R4)
gave the same placement as the default, so this nextpnr does not spread the
cells further with it, and a lower density could not be tried that way.
