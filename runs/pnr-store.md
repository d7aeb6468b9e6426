# Place and route with the playout block store

Device LFE5U-85F, speed grade 8, CABGA756; yosys 0.69 (`read_slang`,
`synth_ecp5`), nextpnr-ecp5 0.11.1, heap placer, seed 1, the floorplan of
`flow/floorplan.py` unless stated. This record follows `runs/pnr-narrow.md`,
where router2 flattened at about 16,700 overused wires on netlist N6 and
router1 needed 3.7 hours, and where the playout lanes' word queues and the
response words to the lanes carried a sixth of the congestion.

## What changed in the netlist

The ten playout lanes held their three words each in flip-flops, and the
288-bit response word went to all ten. Netlist N7 writes the response words
once into a block store of eight PDPW16KD (`playout_store`), and each lane
fetches one block at a time into a queue of two (doc/spec.rst, Lane block
store).

| Netlist | Commit | LUT4 | Logic cells (TRELLIS_COMB) | Flip-flops | Block RAMs | Placed wire length |
|---|---|---|---|---|---|---|
| N6 | `cec141f` | 56,953 (68%) | 60,339 (72%) | 41,853 | 126 | 507,111 (T5) |
| N7 | `1922937` | 56,800 (68%) | 60,186 (71%) | 36,078 | 134 | 470,127 (U1, U3) |

LUT4, logic-cell and block-RAM figures are nextpnr's, the flip-flop figures
yosys's. Commit `e599f5e` changed the client counters and the host read
decode after these runs, so its netlist is not N7. Its figures come from
the place and route in CI (below).

## Runs

| Run | Netlist | Router | Result |
|---|---|---|---|
| U1, U2 | N7 | router2 (U2 with `--router2-heatmap`) | overuse by iteration 99,491, 53,435, 32,719, 21,971, 16,305, 12,818, 9,958, 8,420, 7,185, 6,372, 5,548, 5,175, 4,812, 4,470, 4,418, 4,318, 4,193, then rising to 5,445 at iteration 22; stopped |
| U3 | N7 | router1 | routed in 1,722 s, every clock met |
| V2 | N7 | router2, bank groups 2 and 3 on EBR row 82 instead of 70 | stopped early, see below |
| V3 | N7 | router2, bank groups 2 and 3 spread over EBR rows 70 and 82 | best 2,009 at iteration 18, then rising; stopped |
| V4 | N7 | router1, floorplan of V3 | slower than U3 (77,600 arcs left at 937 s against 54,000 at 1,038 s); stopped |
| S1 to S4 | N7 | router1, `make seeds` | every clock met on all four seeds |

U3 ran `nextpnr-ecp5` with the options of `make pnr` but six threads and
without the pre-route placement dump; the heap placer gives the same placement
for any thread count. Placement took 214 s (HeAP) and 393 s (refinement), and
the whole run 40 minutes of wall time in 2.2 GB.

## The routed run U3

`flow/report.py` on its report and log:

```
Resource           used  available   share
LUT4              56800      83640   67.9%
FF                36078      83640   43.1%
DP16KD/PDPW16KD     134        208   64.4%
MULT18X18D           10        156    6.4%
IO                  156        365   42.7%
PLL                   2          4   50.0%

Clock               target MHz  achieved MHz  margin
osc_clk                   25.00        493.34  19.73x ok
clk_engine                50.00         64.91   1.30x ok
clk_frame                 10.00       1154.73  115.47x ok
clk_egress                80.00        103.95   1.30x ok
clk_eth_tx               125.00        145.71   1.17x ok
clk_sdram                100.00        122.99   1.23x ok
clk_lane                  80.00        102.16   1.28x ok
clk_rx[0]                125.00        183.05   1.46x ok
clk_rx[1]                125.00        152.32   1.22x ok
clk_rx[2]                125.00        174.64   1.40x ok
clk_rx[3]                125.00        180.93   1.45x ok
ext_ref                   10.00        452.90  45.29x ok
```

Against run T3 (netlist N5) the engine went from 62.32 to 64.91 MHz, the
egress domain from 100.54 to 103.95 MHz and clk_eth_tx from 135.69 to
145.71 MHz, and routing took 1,722 s instead of 13,436 s. The engine's worst
path is no longer in the buffer's read arbiter. It runs in the ingress side,
from the lane-cycle register through the stamp-void carry chain to the enable
of a lane's live flag:

```
Info:   clk-to-q  0.40  0.40 Source core.ingress.lane_cycle_seen_LUT4_Z_3_C_LUT4_C_Z_TRELLIS_FF_Q_2.Q
...
Info:      setup  0.00  15.41 Source core.ingress.g_lane[1].u_rx.live_sync_..._TRELLIS_FF_Q.CE
Info: 4.86 ns logic, 10.55 ns routing
```

`ecppack --compress` made a bitstream of 1,570,931 bytes from the
configuration; it was not loaded into a device. The picture shows U3's routed
placement, one colour a unit (`flow/placement.py`). The store's eight RAMs
are part of the playout units (red) in the lower half.

![placement](pnr-store.png)

## router2

router2 fell twice as far as on N6 before it turned: 4,193 overused wires at
iteration 17 against 16,685 at iteration 9 of T5, at about 30 s an
iteration. Its congestion report for iteration 17 (U2) still centres on
columns 80 to 115 and rows 55 to 80, around EBR row 70. By net, the buffer's
group write data carry 7.2%, the bank groups' RAM outputs 6.0% (8.5% with
their row multiplexers), the egress lanes' crossings, records and serializer
about 20% together, and the buffer's read control (`read_acq`, `client_ok`,
`read_slot`, `slot_full`, `read_due`) 13.1%. The playout lanes themselves are
down to 2.3%.

## Netlist N8 in CI

`make ci` from a clean clone at `e599f5e` (netlist N8: N7 with the client
counter and host read changes) placed, routed and packed the design with
seed 1 and every clock met. Five other simulation jobs ran on the machine at
the same time, and the whole CI run took 64 minutes, of which placement
took 800 s (HeAP 276 s, refinement 523 s) and router1 2,566 s.

```
Resource           used  available   share
LUT4              56452      83640   67.5%
FF                36079      83640   43.1%
DP16KD/PDPW16KD     134        208   64.4%

Clock               target MHz  achieved MHz  margin
clk_engine                50.00         65.57   1.31x ok
clk_egress                80.00        112.38   1.40x ok
clk_eth_tx               125.00        150.44   1.20x ok
clk_sdram                100.00        129.90   1.30x ok
clk_lane                  80.00        112.27   1.40x ok
clk_rx[0]                125.00        168.15   1.35x ok
clk_rx[1]                125.00        161.16   1.29x ok
clk_rx[2]                125.00        174.49   1.40x ok
clk_rx[3]                125.00        176.93   1.42x ok
```

The engine's worst path now runs from the buffer's mode register
(`core.buffer.u_ctrl.wide`) through a playout unit's read request logic to
the read grant of unit 5, 3.25 ns of logic and 12.00 ns of routing.

A placement with `--parallel-refine` (four threads) on the same netlist was
stopped after 18 minutes without progress in its refinement, which had
reached a wire length of 501,483 after five iterations against 485,769 for
the serial refinement.

## Four seeds

`make seeds` placed and routed N7 with seeds 1 to 4, each with router1 and
the committed floorplan. Every clock met its target on every seed, and
nextpnr reported no hold violation on any of them.

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_engine (50) | 64.91 | 61.31 | 65.53 | 64.85 |
| clk_egress (80) | 103.95 | 105.74 | 113.37 | 104.07 |
| clk_eth_tx (125) | 145.71 | 133.00 | 130.67 | 141.06 |
| clk_rx[0..3] (125) | 152.32 to 183.05 | 153.89 to 194.06 | 170.24 to 190.33 | 152.56 to 189.43 |
| clk_sdram (100) | 122.99 | 117.41 | 115.51 | 127.32 |
| clk_lane (80) | 102.16 | 108.94 | 110.69 | 105.45 |
| Routing time (s) | 1,722 | 1,835 | 1,394 | 1,273 |

The lowest margin is clk_engine on seed 2 (1.23x). Seed 1's figures equal
run U3's.

## Floorplan variants

Runs V2 to V4 moved bank groups 2 and 3 off EBR row 70, where router2's
congestion centres. Row 82 alone (V2) was stopped before routing showed a
trend. Spreading the two groups over rows 70 and 82 (V3) took router2 to
2,009 overused wires at iteration 18, half of U1's turn, but it rose again
after that, and router1 routed the same placement more slowly than U3 (V4).
None was adopted, so `flow/floorplan.py` keeps both groups on row 70.

## What failed or was not run

router2 does not finish on N7, so `make pnr` keeps router1. Hold is checked
only by nextpnr's own analysis of the routed design at speed grade 8, which
prints a count of hold violations when there are any; no routed run printed
one. No other timing corner was analysed. The bitstream was not loaded into
a device.
