# Jitter buffer out-of-context timing

Runs 1 to 3 below were made while the unit was written; run 3 is the RTL
of commit `07470d6`. Run 4 is commit `cec141f`.

The jitter buffer (`jbuf` with `jbuf_ctrl`, four `jbuf_group` and 96
`ram_pdpw16kd`) was synthesized alone with yosys 0.69 and placed and routed
out of context with nextpnr-ecp5 0.11.1 against a 67 MHz clock, a third above
the 50 MHz engine clock. The current RTL meets it on every seed tried, at 81.9
to 88.0 MHz without a floorplan.

```
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_slang -DSYNTHESIS rtl/pkg/ple_pkg.sv rtl/fpga/ram_pdpw16kd.sv \
  rtl/jbuf/jbuf_group.sv rtl/jbuf/jbuf_ctrl.sv rtl/jbuf/jbuf.sv --top jbuf
synth_ecp5 -nowidelut -top jbuf -json jbuf.json

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json jbuf.json --pre-pack clk.py --seed N       # clk.py: ctx.addClock("clk", 67)
```

## Results

| Run | RTL | Seed | Fmax after routing | Critical path |
|---|---|---|---|---|
| 1 | first version | 1 | 27.7 MHz, fail | 39 logic levels through the loop-coded arbiters and `clearing` |
| 2 | verdict in seven stages, registered table updates and mode | 2 | 32.3 MHz, fail | read arbiter, 30 levels |
| 2 | same | 3 | 33.2 MHz, fail | read arbiter |
| 3 | round-robin picks by masking, as committed | 1 | 88.0 MHz | group grant to the crossbar data registers |
| 3 | same | 4 | 86.9 MHz | read grant to the read pipeline |
| 3 | same | 5 | 81.9 MHz | read grant to the read pipeline |
| 3 | same, one bank group per EBR row | 4 | 78.0 MHz | group grant to the write address registers |

The first version coded each round-robin arbiter as a loop over the request
positions, which yosys builds as a chain, and took the verdict, the pointer
update and the table write in one cycle. We split the verdict into seven
stages with one verdict in flight, registered the mode, the client enables
and the table's set and clear decodes, and moved the pointer update one cycle
after the read grant (run 2). The arbiters then still formed a 30-level path,
and rewriting them as a mask above the last grant followed by an isolation of
the lowest set bit (run 3) closed timing with 11 ns paths, of which about 9 ns
is routing.

Report lines of run 3, seed 1:

```
Info:     Total LUT4s:     12646/83640    15%
Info:         logic LUTs:  12200/83640    14%
Info:         carry LUTs:    446/83640     0%
Info: 	              DP16KD:      96/    208    46%
Info: 	          TRELLIS_FF:    4726/  83640     5%
Info: 	        TRELLIS_COMB:   12788/  83640    15%
Info: Max frequency for clock 'clk': 88.03 MHz (PASS at 67.00 MHz)
```

## Utilization

yosys reports 96 `PDPW16KD` cells, which nextpnr packs into 96 `DP16KD` sites
(46% of 208), 12,200 logic LUT4s, 223 `CCU2C` and 4,726 flip-flops. The
requirements estimate 7,500 LUTs for this unit, so we are 63% above it. The
split after synthesis with the hierarchy kept is:

| Part | LUT4 | Flip-flops |
|---|---|---|
| write crossbar and return bus (`jbuf`) | 4,324 | 1,728 |
| four bank groups, 3-to-1 row select and output register | 2,328 | 1,160 |
| control (`jbuf_ctrl`) | 5,558 | 1,844 |

The 288-bit datapath alone takes 6,650 LUT4s, because without wide LUTs
(`-nowidelut`) a 4-to-1 multiplexer bit costs three LUT4s. The slot-state
table takes about 3,000 of the control's LUTs: 768 flip-flops with their set,
clear and flush logic (about two LUT4s each) and two 768-to-1 read
multiplexers (one for the verdict, one for the read path).

## Floorplan

The placement below is run 3, seed 4, with each group's 24 RAMs constrained
to one EBR row (group 0 blue at Y 22, group 1 teal at Y 46, group 2 purple at
Y 70, group 3 green at Y 82), control logic in red and datapath logic in
yellow. The picture is drawn by `runs/jbuf_placement.py` from the routed
netlist.

![placement](jbuf-ooc.png)

The constraint was a pre-place script:

```
rows = [22, 46, 70, 82]
for group, y in enumerate(rows):
    ctx.createRectangularRegion("row%d" % group, 0, y, 127, y)
for name, cell in ctx.cells:
    if cell.type in ("DP16KD", "PDPW16KD"):
        for group in range(4):
            if ("g_group[%d]" % group) in name:
                ctx.constrainCellToRegion(name, "row%d" % group)
```

It gave 78.0 MHz against 86.9 MHz for the same seed without it, because the
crossbar then reaches across three rows from the middle of the die. The
unconstrained placer spreads every group over three rows and still closes, so
we do not propose the row floorplan for the full design on this evidence.

## Write port one entry a beat

Commit `cec141f` narrows the write port to one 72-bit entry a beat (the four
decapsulator outputs, the 4 by 4 crossbar and its registers), because the
whole design did not route and the write path was a large share of its
wiring. Timed with `make pnr-ooc UNIT=jbuf FREQ=67`, which asks for 1.33 times
67 MHz (89.1 MHz), on seeds 1, 4 and 5 against the unchanged RTL of the
commit before:

| Run | RTL | LUT4 | Flip-flops | Seed 1 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|---|
| 3b | `1a1fd68`, word beats | 12,658 | 4,726 | 86.44 MHz | 86.00 MHz | 85.03 MHz |
| 4 | `cec141f`, entry beats | 10,142 | 3,878 | 91.51 MHz | 89.68 MHz | 90.05 MHz |

Run 3b misses the flow's 1.33 margin over 67 MHz on every seed, and run 4
meets it by little. The worst path of run 4 is in the control, from the
verdict's client to the read pipeline through the read arbiter. The placer's
wire length did not fall (73,451 against 71,335), because the 72-bit write
data of a group now reaches all 24 of its RAMs instead of 36 bits reaching
three. The decapsulator side of the saving is outside this unit.

## Slot-state table in RAM

Run 5 moves the slot-state table of `jbuf_ctrl` out of 768 flip-flops into
two copies of a 768 by 34 RAM (specification, "Slot-state table"). A flush
becomes a step of the client's generation, a played slot empties when the
pointer moves past it, and a scrubber empties stale entries, so the table
takes one write a cycle. It was made on top of commit `043dc38`, whose RTL
gives run 4's figures again for seed 1 (10,142 LUT4s, 91.51 MHz). Seed 1 is
`make pnr-ooc UNIT=jbuf FREQ=67`, and seeds 4 and 5 are the same
nextpnr-ecp5 command on the same netlist.

| Run | RTL | LUT4 | Flip-flops | EBR | Seed 1 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|---|---|
| 4 | `cec141f`, table in flip-flops | 10,142 | 3,878 | 96 | 91.51 MHz | 89.68 MHz | 90.05 MHz |
| 5 | table in RAM | 8,340 | 3,425 | 100 | 89.61 MHz | 88.27 MHz | 92.46 MHz |

The table saves 1,802 LUT4s (18%) and 453 flip-flops for four DP16KD. That
is less than the 3,000 LUT4s that the flip-flop table took, because the
generations, their selection by client for the verdict, the playout and the
scrubber, the scrubber's copies of the client's pointer and the 34-bit
compares take part of it back. The unit is still 11% above the customer's
7,500.

```
Info:     Total LUT4s:      8340/83640     9%
Info:         logic LUTs:   7652/83640     9%
Info:         carry LUTs:    688/83640     0%
Info: 	              DP16KD:     100/    208    48%
Info: 	          TRELLIS_FF:    3425/  83640     4%
Info: Max frequency for clock 'clk': 89.61 MHz (PASS at 67.00 MHz)
```

Run 5 meets 67 MHz on every seed and the flow's 1.33 margin (89.11 MHz) on
seeds 1 and 5. It misses the margin on seed 4 by 0.84 MHz. Its worst path on
all three seeds is the one of run 4, from the granted unit (`read1_unit`) or
the verdict's client through the read arbiter back to the read registers,
which the table does not touch. Six earlier netlists of the change gave 82.7,
88.1, 93.7, 86.5, 85.5 and 86.7 MHz on seed 1, and the read arbiter was the
worst path in four of them, so this path moves by several MHz with the
placement alone. Two of those netlists differ only by an equivalent rewrite of
one case item (93.7 and 86.5 MHz).

Three paths of the table were the worst one in some of those netlists, and
each was cut by a register:

| Path | Worst | Fix |
|---|---|---|
| scrubber's RAM read through a 16-bit subtraction to its state | 78.8 MHz, seed 4 | entry registered before the check |
| scrubber's slot through the expected sequence number (three adders) to its state | 83.0 MHz, seed 5 | expected number registered before the check |
| verdict's RAM read and the 16-bit generation selection to `slot_full` | 85.5 MHz, seed 1 | generation registered in the slot stage |

The playout copy was also moved to take its address from `read2_slot`, a
cycle after the bank read, so that `read1_unit` no longer drives RAM address
pins next to the arbiter. The run that followed did not show whether this
helped.

The RAM's clock-to-output is 4.26 ns of the 11.2 ns, which is why each of
its outputs now meets only registers and compares.

## What failed or was not run

Runs 1 and 2 missed 67 MHz, as listed. Run 5 misses the 1.33 margin on seed 4
(88.27 MHz) through the read arbiter. One run of the run-2 netlist with seed 1
stayed in the static placer with 25% of the RAMs overlapping for over 30
minutes and was stopped. The LUT count is above the customer's estimate and
belongs in the known-issues list. Hold time is not reported by an
out-of-context run. The unit was not timed inside the full design, and no seed other
than 1, 4 and 5 was run on the committed RTL.
