# Closure of netlist N12: four seeds, crossings, I/O budgets, utilization

Device LFE5U-85F, speed grade 8, CABGA756; yosys 0.69 (`read_slang`,
`synth_ecp5` with `abc9.nomfs`, `runs/synth-abc.md`), nextpnr-ecp5 0.11.1,
heap placer, router1, the floorplan of `flow/floorplan.py`. This record
follows `runs/pnr-reset.md`, whose netlist N11 met every clock on seeds 1
and 3.

## What changed in the netlist

Netlist N12 is the RTL of `0b31f32`, synthesized by `make synth` at
`050b119`. Against N11 it has:

- the receive FIFO's Gray decode split over two registers (`ROOM_STAGE`),
- the decapsulator's three-place output queue, so that `jw_ready` reaches
  only the queue's pointers and flags,
- the slot-state table in four DP16KD with per-client generations and a
  scrubber (`runs/jbuf-ooc.md`, run 5),
- saturating playout counters,
- synthesis without ABC's `&mfs` and with the four reset nets kept by name.

| Netlist | Commit | LUT4 | Flip-flops | Block RAMs | Multipliers | I/O |
|---|---|---|---|---|---|---|
| N11 | `75a1914` | 57,018 (68.2%) | 36,266 | 134 | 10 | 156 |
| N12 | `0b31f32` | 56,659 (67.7%) | 36,173 | 138 | 10 | 156 |

## Seeds

`make seeds` ran the four seeds side by side with `--threads 4` (the heap
placer gives the same placement for any thread count), while a CI run from a
clean clone, the coverage run and the netlist smoke test shared the machine.
Every seed met every clock with no hold violation, and router1 took 45 to 76
minutes. Figures in MHz, from `flow/report.py` on each seed's report and log.

| Clock (target MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_engine (50) | 64.26 | 62.14 | 63.71 | 64.19 |
| clk_egress (80) | 111.58 | 108.70 | 100.41 | 112.15 |
| clk_eth_tx (125) | 157.21 | 163.99 | 155.13 | 147.25 |
| clk_rx[0] (125) | 180.28 | 174.76 | 195.24 | 189.83 |
| clk_rx[1] (125) | 182.25 | 186.60 | 148.32 | 147.25 |
| clk_rx[2] (125) | 209.60 | 187.37 | 198.22 | 184.47 |
| clk_rx[3] (125) | 213.63 | 204.04 | 170.10 | 181.69 |
| clk_sdram (100) | 124.95 | 123.53 | 119.25 | 120.64 |
| clk_lane (80) | 103.05 | 106.53 | 106.27 | 114.40 |
| Hold violations | 0 | 0 | 0 | 0 |
| HeAP / refinement / router1 (s) | 365 / 572 / 3,613 | 299 / 678 / 3,302 | 323 / 496 / 2,694 | 334 / 520 / 4,574 |

The receive clocks, which N10 seed 1 had met at 1.01x through the receive
FIFO's decode, now meet at 1.18x or more on every seed (147.25 MHz, clk_rx[1] of seed 4). The engine clock keeps
its margin of 1.24x to 1.29x.

```
Clock               target MHz  achieved MHz  margin
clk_engine                50.00         64.26   1.29x ok
clk_egress                80.00        111.58   1.39x ok
clk_eth_tx               125.00        157.21   1.26x ok
clk_sdram                100.00        124.95   1.25x ok
clk_lane                  80.00        103.05   1.29x ok
clk_rx[0]                125.00        180.28   1.44x ok
Hold violations: 0
```

The picture shows seed 1's routed placement, one colour a unit
(`flow/placement.py`). The four slot-state RAMs are part of the buffer
(green). Cells named after the kept reset nets are grouped as "renamed".

![placement](pnr-closure.png)

## Crossings

`flow/crossings.py` read each seed's routed JSON with the SDF of the same run.
On seed 3, the first to finish, it failed:

```
crossings FAIL: 2561 paths in 31 rows, 2 problems
crossings: crossing clk_engine to clk_eth_tx listed in no row: resets.pll_b_sync.chain_TRELLIS_FF_DI/Q to rst_eth_tx_n_TRELLIS_FF_Q/LSR
crossings: crossing clk_engine to clk_lane listed in no row: rst_lane_n_TRELLIS_FF_Q_LSR_LUT4_Z_D_TRELLIS_FF_Q/Q to rst_lane_n_TRELLIS_FF_Q/LSR
```

Both are the asynchronous assert of a domain reset into the last flop of its
`reset_sync`. The synthesis now keeps the reset nets by name for the netlist
smoke test, so that flop is named after the net and fell outside the row's
pattern. The row takes those names since `49245f5`, and the report was run
again on every seed's own routed design: every seed passes, with 2,564 paths in 31
rows. `make seeds` itself reported the failure of seed 3 (`seeds FAIL:
committed seed 1 met, others met: 2, 4 of 2, 3, 4, crossing report failed
on: 3`), because seeds 2 and 3 had finished before the table was fixed; their
reports were then run by hand with the same command. Worst delay and least
margin over the four seeds, in ns:

| What | Paths | Worst | Bound | Least margin |
|---|---|---|---|---|
| lane records with stamps | 940 | 1.57 | 12.5 | 10.93 |
| FIFO reset handshake | 170 | 1.70 | 8 to 12.5 | 6.30 |
| lane-clock count for stamp conversion | 15 | 1.16 | 12.5 | 11.34 |
| sticky error events | 20 | 1.21 | 20 | 18.79 |
| lane live status | 10 | 1.14 | 20 | 18.86 |
| egress records | 920 | 1.40 | 12.5 | 11.10 |
| late record count | 40 | 1.16 | 12.5 | 11.34 |
| egress period count | 12 | 2.10 | 12.5 | 10.40 |
| transmit frames | 80 | 1.44 | 8 | 6.56 |
| receive frames | 80 | 1.63 | 8 | 6.37 |
| frame and error counts | 96 | 1.36 | 8 | 6.64 |
| edge counts | 42 | 1.25 | 8 to 20 | 6.83 |
| trace records | 20 | 1.36 | 10 | 8.64 |
| trace read-back | 67 | 1.33 | 10 | 8.67 |
| SDRAM controller status | 2 | 1.11 | 20 | 18.89 |
| common-phase search | 3 | 1.14 | 3.125 | 1.99 |
| phase found | 1 | 0.91 | 20 | 19.09 |
| PLL lock | 1 | 1.23 | 20 | 18.77 |
| egress hold | 1 | 1.12 | 12.5 | 11.38 |
| domain reset requests | 32 | 7.81 | none | |
| serializer and frame-toggle reset | 12 | 10.46 | none | |

The two reset rows have no bound. The serializer and frame-toggle reset row
is the unsynchronized release of design review C3.

## I/O budgets

`make io-timing` ran on every seed. Every budget has a margin on all four. The
I/O paths use dedicated routing except USB, MDIO and RXC of port 3, so the
figures barely move between seeds.

| Budget | Seed 1 | Least over four seeds |
|---|---|---|
| Ingress lanes, margin in the bit | 1.343 ns | 1.343 ns |
| Egress lanes, data valid around each clock edge | 2.913 ns | 2.913 ns |
| RGMII transmit, setup at the PHY | 0.466 ns | 0.466 ns |
| RGMII transmit, hold at the PHY | 0.666 ns | 0.666 ns |
| RGMII receive, port 0 setup | 1.045 ns | 1.045 ns |
| RGMII receive, port 0 hold | 0.753 ns | 0.753 ns |
| RGMII receive, port 1 setup | 1.045 ns | 1.045 ns |
| RGMII receive, port 1 hold | 0.753 ns | 0.753 ns |
| RGMII receive, port 2 setup | 1.045 ns | 1.045 ns |
| RGMII receive, port 2 hold | 0.753 ns | 0.753 ns |
| RGMII receive, port 3 setup | 1.579 ns | 1.579 ns |
| RGMII receive, port 3 hold | 0.057 ns | 0.057 ns |
| SDRAM, command setup at the SDRAM | 3.122 ns | 3.122 ns |
| SDRAM, command hold at the SDRAM | 3.822 ns | 3.822 ns |
| SDRAM, read setup at IDDRX1F | 4.239 ns | 4.239 ns |
| SDRAM, read hold at IDDRX1F | 2.132 ns | 2.132 ns |
| USB FIFO, RD# low pulse | 28.398 ns | 27.946 ns |
| USB FIFO, RD# low to data valid | 23.691 ns | 23.097 ns |
| USB FIFO, data hold after RD# rises | 4.001 ns | 3.769 ns |
| USB FIFO, WR# low pulse | 28.398 ns | 27.946 ns |
| USB FIFO, data setup to WR# rising | 78.398 ns | 77.946 ns |
| USB FIFO, data hold after WR# rising | 18.398 ns | 17.946 ns |
| MDIO, MDIO setup to MDC rising at the PHY | 229.102 ns | 228.879 ns |
| MDIO, MDIO hold after MDC rising at the PHY | 229.872 ns | 229.741 ns |
| MDIO, read data setup at the synchronizer | 134.860 ns | 134.860 ns |
| MDIO, read data hold at the synchronizer | 24.400 ns | 23.975 ns |

## Utilization

`make utilization` shares the flat netlist N12 among the rows of the
customer's estimate. A flip-flop, carry, RAM or multiplier goes to the row
of the RTL file in its `src` attribute, and a LUT to the row of the cells it
drives (261 of 41,741 LUT4s drive more than one row). LUT4 here counts each
L6 and PFU multiplexer input as nextpnr does. A synthesis with the hierarchy
kept gave 72,085 LUT4s on the RTL of `043dc38`, because nothing is optimized
across the kept boundaries, so these shares come from the netlist that is
placed.

| Unit | Count | LUT estimate | LUT4 | Ratio | Flip-flops | RAM estimate | Block RAMs | Multiplier estimate | Multipliers |
|---|---|---|---|---|---|---|---|---|---|
| Ingress lane receiver, deskew, checks | 10 | 4,500 | 7,049 | 1.57 | 3,832 | 10 | 0 | 0 | 0 |
| Encapsulator | 4 | 10,800 | 4,886 | 0.45 | 2,939 | 16 | 8 | 0 | 0 |
| RGMII MAC with FIFOs, counters | 4 | 8,000 | 5,292 | 0.66 | 4,290 | 16 | 8 | 0 | 0 |
| Decapsulator | 4 | 8,800 | 3,351 | 0.38 | 3,432 | 8 | 8 | 0 | 0 |
| Banked jitter buffer, wide crossbar | 1 | 7,500 | 8,859 | 1.18 | 3,424 | 96 | 100 | 0 | 0 |
| Playout | 10 | 9,500 | 12,780 | 1.35 | 10,891 | 0 | 8 | 10 | 10 |
| Trace capture, SDRAM controller | 1 | 3,200 | 3,581 | 1.12 | 2,304 | 6 | 5 | 0 | 0 |
| Host bridge, registers, clock monitors | 1 | 3,500 | 5,853 | 1.67 | 2,245 | 2 | 1 | 0 | 0 |
| Egress lanes (no row in the estimate) | 10 | | 4,707 | | 2,609 | | 0 | | 0 |
| Core glue and device top | | | 301 | | 207 | | 0 | | 0 |
| Total | | 55,800 | 56,659 | 1.02 | 36,173 | 154 | 138 | 10 | 10 |

The lane crossings sit in LUT RAM, so the lane receivers use no block RAM
against an estimate of one each. The playout units' eight RAMs are the shared
block store. The estimates were neither padded nor cut.

## router2

router2 was run on placed designs loaded from a routed JSON with its routing
removed (`--no-pack --no-place --router router2 --router2-heatmap`, four
threads), to read its congestion where it turns.

| Run | Placement | Overused wires by iteration | Best |
|---|---|---|---|
| W1 | N11 seed 1 | 83,162, 50,258, 32,030, 21,683, 16,043, 12,616, 9,731, 8,113, 7,018, 6,160, 5,346, 4,963, 4,316, 4,159, 4,033, 3,928, 4,114, 4,280, 4,186, 4,193, then rising to 6,115 at 24 | 3,928 (16) |
| W2 | N12 seed 3 | 81,065, 47,986, 29,994, 19,624, 13,930, 10,597, 8,426, 6,983, 6,151, 5,303, 4,322, 3,652, 3,466, 3,068, 2,749, 2,659, 2,567, 2,559, 2,547, 2,646, 2,776, 2,882 | 2,547 (19) |

The slot-state table in RAM took the turn from 3,928 to 2,547 and removed
`slot_full` (3.5% of W1's overuse at its turn). By net at W2's best
iteration, the egress lanes carry 24.2% and their block inputs (`eg_blk`,
`eg_blk_lane`) another 6.1%, the playout units 13.8%, the bank groups 10.0%
and the buffer's write data 6.1%. By place, 72% of the overuse lies in
columns 80 to 119 and rows 40 to 79, the egress lanes' region beside their
pins and the east end of EBR row 70. So the egress lanes, packed beside their
pins together with the playout logic that feeds them, are now the main cause.
router2 still turns, so `make pnr` keeps router1.

## CI

`.ci/run` from a clean clone at `104cfb4` passed in 88 minutes (5,304 s),
with 167 tests passed and the 2 listed misses, every planted fault caught,
and seed 1 of N12 routed with every clock met and packed. It shared the
machine with the four seeds above, the coverage run and the netlist smoke
test. Its stages ran one after the other as follows:

| Stage | Wall time |
|---|---|
| Debian and Python packages, flow self-test, lint, model cases | about 1 minute |
| Synthesis | 10.7 minutes |
| Placement (HeAP 445 s, refinement 701 s) | 21.4 minutes |
| Routing (router1 3,339 s) and report | 56.0 minutes |
| Packing | 0.3 minutes |
| Simulations and planted faults, beside synthesis and placement | 29.8 minutes |

Seed 1 routed in CI gave the same Fmax to the hundredth on every clock as
seed 1 of `make seeds` with four threads instead of eight, as expected of the
heap placer. The run is 68 minutes over the twenty-minute aim, nearly all of
it router1 on the congested die (README known issue 2).

## Not run or not met

- The xcheck run on the RTL of N12 fails on one line: Icarus reports that the
  scrubber's `unique case` meets an unknown state at the first engine clock
  edge (2.66 µs), before the engine reset is asserted. No control output is
  unknown after the release. The scrubber takes a plain `case` from
  `564e61c` on, and the release record (`runs/release-1.0.md`) has the run
  that passes.
- router2 does not finish (W2), and CI stays beyond its time aim.
- Hold is nextpnr's analysis at speed grade 8 only, and no bitstream was
  loaded into a device.
- `make release` was not run as a whole. Its parts were run one by one on
  N12's RTL, as the README's status table says.
