# Release 1.0

Release 1.0 is commit `8866bd2`. Its netlist, N13, is the RTL of `564e61c`,
which differs from N12 in two places. The egress serializers now leave reset
with their edge clocks stopped, and the frame toggle has a reset synchronizer
of its own (design review C3). The slot scrubber also has a plain `case`.

We cloned `8866bd2` into an empty folder and ran `make release` there with
its default settings. It passed in 84 minutes. The make target runs three
chains side by side under `make -k`:

| Chain | Steps | Time |
|---|---|---|
| implementation | synthesis, utilization, four seeds of place and route with their timing, crossing and I/O reports, packing, placement picture and unit regions | 6.9 min synthesis, 76.7 min seeds |
| long | `sim-long` (five full-length scenarios), `model-long` (23 cases) | 53.7 min, then 4 min |
| short | pin plan, specification figures, lint, `sim-short`, coverage, netlist smoke test, four-state run, Murphi models | 59 min |

The machine was shared during the run. From minute 37 a CI dry run of
`2826b26` ran beside it, and for a few minutes so did one `top-rates_peak`
simulation. The seed, crossing and I/O tables below were printed from the
run's `build/release` by `flow/release_tables.py`. That script was committed
after the run, in `4a2c7b9`. The release itself did not run it.

## Results

| Check | Result |
|---|---|
| Lint (Verilator `-Wall`) | clean |
| Pin plan against the Trellis database (`iodb.json`) and the LPF | 156 ports, 178 pins, 22 LVDS pairs, no violation, also on the synthesized netlist |
| Short scenarios and unit benches | 168 passed, 2 listed misses (`unit-jbuf-case-quick_restart`, `unit-trace-spec-format`) |
| Long scenarios | 5 of 5 pass: `top-wrap_wide_long`, `top-ref_change_wide`, `top-rates_narrow`, `top-rates_wide`, `top-rates_peak` |
| Model long runs | 0 of 23 cases missed (`runs/model-long.md`, written by this run) |
| Murphi models | 15 of 15 as expected |
| Line coverage | 97.0% (2,986 of 3,079 lines), bar 90% |
| Netlist smoke test | passes |
| Four-state run | no unknown output after reset, and the planted unknown is caught |
| Place and route | every clock met on all four seeds, hold violations 0 |
| Crossings | report passes on all four seeds, 2,563 paths in 31 rows |
| I/O budgets | a margin in every budget on every seed |
| Bitstream | packed from seed 1 |

## Seeds

Here are the Fmax figures in MHz from `flow/report.py` on each seed's
report. The options were `--pre-place flow/floorplan.py --placer heap
--router router1 --threads 8`, with no allow-fail or allow-unconstrained
option. For this netlist nextpnr reports 56,094 LUT4s (67.1%), 36,182
flip-flops, 138 block RAMs, 10 multipliers and 156 I/O.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| osc_clk | 25 | 446.83 | 416.32 | 493.83 | 458.72 |
| clk_engine | 50 | 63.91 | 62.16 | 63.89 | 63.42 |
| clk_frame | 10 | 511.51 | 629.33 | 514.67 | 565.61 |
| clk_egress | 80 | 113.93 | 104.30 | 111.81 | 107.69 |
| clk_eth_tx | 125 | 159.36 | 161.16 | 160.36 | 155.74 |
| clk_sdram | 100 | 132.49 | 119.50 | 117.33 | 129.05 |
| clk_lane | 80 | 103.91 | 106.36 | 104.42 | 105.81 |
| clk_rx[0] | 125 | 198.22 | 158.43 | 183.79 | 185.43 |
| clk_rx[1] | 125 | 181.72 | 200.16 | 191.46 | 201.25 |
| clk_rx[2] | 125 | 205.00 | 195.54 | 209.82 | 208.59 |
| clk_rx[3] | 125 | 194.40 | 192.20 | 182.75 | 192.68 |
| ext_ref | 10 | 451.47 | 437.45 | 453.31 | 462.75 |
| hold violations | | 0 | 0 | 0 | 0 |

The tightest clock is clk_engine, at 1.24x on seed 2. HeAP took 302 to 355 s
per seed, simulated annealing 427 to 564 s and router1 2,697 to 3,574 s. From
the log of seed 1:

```
Info: Max frequency for clock            '$glbnet$clk_engine': 46.07 MHz (FAIL at 50.00 MHz)
Info: Routing complete.
Info: Router1 time 2696.99s
Info: Max frequency for clock            '$glbnet$clk_egress': 113.93 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$clk_engine': 63.91 MHz (PASS at 50.00 MHz)
Info: Program finished normally.
```

The FAIL line is the estimate made before routing. The gate is the figure
after routing.

![Placement of seed 1](release-1.0.png)

The picture shows the placement of seed 1. `doc/pins.rst` (Floorplan) gives
each unit's region from the same design.

## Crossings

Every path between two clocks falls in one row of `flow/crossings.csv` on
every seed. Paths are counted per seed. The worst delay and the least margin
are over all four seeds.

| What | Paths | Worst (ns) | Bound (ns) | Least margin (ns) |
|---|---|---|---|---|
| lane records with stamps | 940 | 1.62 | 12.5 | 10.88 |
| FIFO reset handshake | 170 | 1.76 | 8 to 12.5 | 6.24 |
| lane-clock count for stamp conversion | 15 | 1.22 | 12.5 | 11.28 |
| sticky error events | 20 | 1.19 | 20 | 18.81 |
| lane live status | 10 | 1.13 | 20 | 18.87 |
| egress records | 920 | 1.38 | 12.5 | 11.12 |
| late record count | 40 | 1.24 | 12.5 | 11.26 |
| egress period count | 12 | 1.58 | 12.5 | 10.92 |
| transmit frames | 80 | 1.41 | 8 | 6.59 |
| receive frames | 80 | 1.80 | 8 | 6.20 |
| frame and error counts | 96 | 1.60 | 8 | 6.40 |
| edge counts | 42 | 1.13 | 8 to 20 | 6.87 |
| trace records | 20 | 1.42 | 10 | 8.58 |
| trace read-back | 67 | 1.18 | 10 | 8.82 |
| SDRAM controller status | 2 | 1.12 | 20 | 18.88 |
| common-phase search | 3 | 1.17 | 3.125 | 1.96 |
| phase found | 1 | 0.92 | 20 | 19.08 |
| PLL lock | 1 | 1.40 | 20 | 18.60 |
| egress hold | 1 | 0.97 | 12.5 | 11.53 |
| domain reset requests | 32 | 7.17 | none | |
| serializer reset | 11 | 2.21 | none | |

The serializer-reset row now holds the ten lane serializers and the
forwarded-clock serializer. On N12 it had 12 paths of up to 10.46 ns with the
frame toggle. The two reset rows have no bound (README, known issue 17).

## I/O budgets

Here is each budget's margin in ns from `make io-timing` on every seed. Paths
through dedicated routing give the same figures on all four seeds.

| Budget | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Ingress lanes, margin in the bit | 1.343 | 1.343 | 1.343 | 1.343 |
| Egress lanes, data valid around each clock edge | 2.913 | 2.913 | 2.913 | 2.913 |
| RGMII transmit, setup / hold at the PHY | 0.466 / 0.666 | same | same | same |
| RGMII receive, ports 0 to 2, setup / hold | 1.045 / 0.753 | same | same | same |
| RGMII receive, port 3, setup / hold | 1.579 / 0.057 | same | same | same |
| SDRAM command, setup / hold | 3.122 / 3.822 | same | same | same |
| SDRAM read at IDDRX1F, setup / hold | 4.239 / 2.132 | same | same | same |
| USB FIFO, RD# low to data valid | 23.517 | 23.429 | 23.201 | 23.489 |
| USB FIFO, data hold after RD# rises | 3.956 | 3.800 | 3.866 | 3.664 |
| USB FIFO, data hold after WR# rising | 18.336 | 18.084 | 18.022 | 18.231 |
| MDIO, read data hold at the synchronizer | 24.243 | 23.932 | 24.538 | 23.986 |

Port 3's receive hold is still 0.057 ns before the clock network's insertion
delay, because its RXC reaches the network through general routing (README,
known issue 8).

## Utilization

`make utilization` divides the flat netlist among the customer's estimate
rows:

```
Unit                                         n  LUT est    LUT4  ratio      FF RAM est  RAM mult est mult
ingress lane receiver, deskew, checks       10    4,500   6,444   1.43   3,829      10    0        0    0
encapsulator                                 4   10,800   4,854   0.45   2,938      16    8        0    0
RGMII MAC with FIFOs, counters               4    8,000   5,289   0.66   4,306      16    8        0    0
decapsulator                                 4    8,800   3,367   0.38   3,414       8    8        0    0
banked jitter buffer, wide crossbar          1    7,500   8,885   1.18   3,424      96  100        0    0
playout                                     10    9,500  12,775   1.34  10,888       0    8       10   10
trace capture, SDRAM controller              1    3,200   3,572   1.12   2,304       6    5        0    0
host bridge, registers, clock monitors       1    3,500   5,946   1.70   2,249       2    1        0    0
other (no estimate)                                       4,962          2,830            0             0
  egress lanes                                            4,702          2,612            0             0
total                                            55,800  56,094   1.01  36,182     154  138       10   10
```

Five rows exceed their LUT estimate (README, known issue 3). The estimates
were neither padded nor cut.

## Simulation figures

From the long scenarios of this run:

- `top-rates_narrow`: every narrow client's rate out is within 0.6 ppm of
  3.2 M × (1 + offset) at -100, 0 and +100 ppm, and its rate in is within
  0.5 ppm. The ports with three clients run at 78.24%, and those with two at
  52.16%.
- `top-rates_wide`: in 32,003,180 blocks/s (+99.4 ppm), out 32,003,200
  blocks/s (+100.0 ppm). Port loads are 65.20 to 65.23%.
- `top-rates_peak`: 49,079,755 blocks/s into the buffer over the four ports
  together for 1,077 µs, with wide out at 32,003,159 blocks/s. All 2,827 of
  2,827 frames were committed, with no staging overrun, no late hand-over and
  no egress late flag. The scenario checked only lane 0's flag in this run.
  Commit `2826b26` checks all ten flags, and that version passes too.
- `top-wrap_wide_long`: 132 ms of wide traffic over two sequence wraps, with
  a worst settled delay error of 4.25 lane clocks against 5.
- `top-ref_change_wide`: 30 ms with a reference change, worst settled error
  4.37 lane clocks.

The netlist smoke test played 15,280 blocks of the wide scenario as data and
checked each of them. The settled delay error was within 2.93 lane clocks.
The test runs on a netlist synthesized with the flow's mapping and a 1,024-cycle
hold-off, with eleven wrappers linked as behavioural models. The four-state
run released the last domain reset at 5,760 ns. On N12 this was 5,060 ns,
and the 700 ns more is the edge-clock stop. The Murphi runs took 171 s for
the message model's variant 0 and 252 s for the pipeline model's, against
the 300 s limit. Every other variant took under 5 s.

## What was not run or not met

- router2 was not tried on N13, so routing is router1's.
- `unit-jbuf-case-quick_restart` and `unit-trace-spec-format` stay listed
  misses (README, known issues 4 and 5).
- Hold is nextpnr's analysis at speed grade 8 only, and no bitstream was
  loaded into a device.
- The seed, crossing and I/O tables above came from a script that the
  release commit does not contain.
