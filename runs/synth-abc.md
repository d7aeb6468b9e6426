# Synthesis without the aborted `&mfs` step

yosys 0.69 (`read_slang`, `synth_ecp5`) with its own yosys-abc, on the RTL of
`043dc38`. The figures come from two full syntheses run side by side on the
same machine, one with the flow scripts of `043dc38` and one with the scripts
of this change.

## Cause

`synth_ecp5` maps the whole flat design to LUTs in one `abc9 -W 300` call.
The default ABC9 script ends with `&if` and then `&mfs`, and yosys has ABC
write the `&if` result before `&mfs` starts. On this design `&mfs` dies on an
assertion, yosys reads the file that `&if` left and goes on, and the run ends
with exit code 0 and a single warning:

```
ABC: + &write -n <abc-temp-dir>/output.aig
ABC: + &mfs
ABC: yosys-abc: src/misc/util/abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.
ABC: Aborted
Warning: ABC: execution of command ""<yosys-exe-dir>/yosys-abc" -s -f <abc-temp-dir>/abc.script 2>&1" failed: return code 134.
```

The assertion is the one in `Gia_ManInsertMfs`, where `&mfs` puts its result
back into a network with boxes. It takes every node with a single fan-in from
a box output for the buffer in front of a box, and a LUT that `&mfs` has
reduced to one such fan-in breaks it. ABC pull request 567 ("&mfs: Don't take
black-box-driven internal nodes for CI buffers") describes the same fault on
flip-flops with an asynchronous reset feeding a carry chain, which this design
has in every unit. We did not rebuild ABC to confirm it, and the machine's
yosys-abc has no fix.

## Fix

`flow/synth_map.tcl` sets `abc9.nomfs` before `synth_ecp5`, so the ABC9 script
stops at `&if`, writes its result and checks it with `&verify` ("Networks are
equivalent", 15.8 s). This is the mapping that the aborted runs used anyway.
`flow/synth_check.py` now reads the yosys log after every synthesis (`make
synth`, `make pnr-ooc`, `make netlist-smoke`) and fails on an ABC assertion,
an abort, a tool that exits with a non-zero code, an `ERROR` line or a log
without yosys's closing line. `make flow-selftest` runs it on a log of the
abort above, on logs of an error and of a stopped run, on a missing log, and
on a real yosys run of `tests/cases/flow/synth/small.v` whose ABC is made to
abort after writing its mapping.

| | Before (`&mfs` aborts) | After (`&mfs` left out) |
|---|---|---|
| ABC9 call | aborted, code 134 | finished, `&verify` equivalent |
| LUT4 cells | 42,330 | 42,242 |
| CCU2C | 6,012 | 6,012 |
| TRELLIS_DPR16X4 | 444 | 444 |
| LUT4s as nextpnr counts them | 57,018 | 56,930 |
| Flip-flops | 36,266 | 36,266 |
| Block RAMs, multipliers | 134, 10 | 134, 10 |
| yosys wall time | 638.6 s | 628.2 s (619.1 s in a second run) |

The 88 fewer LUT4 cells do not come from `&mfs`, whose result was never used.
The four reset nets of `ple_top` now carry `keep` in the flow as well as in the
smoke test, which adds four outputs to the ABC network (37,040 to 37,044) and
changes some of `&dch`'s choices.

## Netlist smoke test

`flow/netlist_smoke.tcl` and `flow/synth.tcl` both map through
`flow/synth_map.tcl`, with the same `SYNTH_OPTS`. The smoke netlist differs
from the placed one only where the testbench needs it:

| Difference | Reason |
|---|---|
| the ten wrappers of `SMOKE_BOXES` are read as interfaces only, and their instances lose the parameters that are not their own | the cell library has no simulation model of the primitives inside them, so the testbench links their behavioural models |
| `HOLDOFF_CYCLES` is 1,024 instead of 65,536 | the full hold-off would outlast the scenario |
| Verilog instead of JSON, and two `select` assertions (no MULT18X18D, four reset nets) | output for Verilator, and checks that change nothing in the netlist |

The smoke test used to synthesize with `-nodsp`. No `$mul` outside `mult18`
reaches `mul2dsp` in this design, so the option changed nothing, and the smoke
script now stops with an error if a MULT18X18D ever appears outside the box.

## Per-unit utilization

A synthesis with the units kept as modules was tried first and abandoned. It
came to 72,085 LUT4s and 44,944 flip-flops against 56,930 and 36,266 flat,
because neither a constant nor an unused output crosses a kept boundary. The
host row alone grew to 18,150 LUT4s and 10,386 flip-flops. Most of that is in
`ple_regs`, whose clear pulses for 256 status words take 8,192 flip-flops of
which the units use few, and whose read multiplexers then cover the status
words that `ple_core` ties to zero. `make utilization` therefore shares out the
flat netlist that the flow places. Flip-flops, carry cells, RAMs and
multipliers go by the RTL file in their `src` attribute, or by instance path
for the shared library modules, and each LUT4 goes with the cells it drives.
Only 289 of 42,242 LUT4s (0.7%) drive cells of more than one row. Outside the
host and encapsulator rows the flip-flop counts agree with the kept-hierarchy
run within 5 a row.

| Unit | n | LUT estimate | LUT4 | Ratio | Flip-flops | RAM estimate | RAM | Multiplier estimate | Multipliers |
|---|---|---|---|---|---|---|---|---|---|
| ingress lane receiver, deskew, checks | 10 | 4,500 | 6,438 | 1.43 | 3,829 | 10 | 0 | 0 | 0 |
| encapsulator | 4 | 10,800 | 4,847 | 0.45 | 2,940 | 16 | 8 | 0 | 0 |
| RGMII MAC with FIFOs, counters | 4 | 8,000 | 5,258 | 0.66 | 4,274 | 16 | 8 | 0 | 0 |
| decapsulator | 4 | 8,800 | 3,323 | 0.38 | 3,086 | 8 | 8 | 0 | 0 |
| banked jitter buffer, wide crossbar | 1 | 7,500 | 9,917 | 1.32 | 3,877 | 96 | 96 | 0 | 0 |
| playout | 10 | 9,500 | 12,765 | 1.34 | 10,892 | 0 | 8 | 10 | 10 |
| trace capture, SDRAM controller | 1 | 3,200 | 3,567 | 1.11 | 2,304 | 6 | 5 | 0 | 0 |
| host bridge, registers, clock monitors | 1 | 3,500 | 5,807 | 1.66 | 2,243 | 2 | 1 | 0 | 0 |
| other: egress lanes | | | 4,697 | | 2,608 | | 0 | | 0 |
| other: `ple_core` glue | | | 29 | | 22 | | 0 | | 0 |
| other: device top (pin bridges, PLLs, resets) | | | 282 | | 191 | | 0 | | 0 |
| total | | 55,800 | 56,930 | 1.02 | 36,266 | 154 | 134 | 10 | 10 |

The rows hold these modules. The lane row has `lane_ingress`, `lane_rx` and
`lane_deskew`, and the MAC row the MAC modules and `mdio_master`. The host row
has `usb_bridge`, `ple_regs`, `clk_monitor`, `ref_select`, `timebase` and
`client_stats`. The playout row has the playout modules with their shared
block store and `mult18`. The estimate has no row for the egress lanes
(`lane_egress`, `lane_eg`), so they are listed under "other". The lane
crossings use LUT RAM, so the ten RAMs estimated for the lane row are not
there, while the playout block store takes eight.

## Place and route

`make pack` on the new netlist, seed 1, with the options of `make pnr`, met
every clock with no hold violation. Routing with router1 took 2,951 s beside
a loaded machine, and nextpnr's 56,930 LUT4s equal the count above.

```
LUT4              56930      83640   68.1%
FF                36266      83640   43.4%
clk_engine                50.00         63.89   1.28x ok
clk_egress                80.00        107.76   1.35x ok
clk_eth_tx               125.00        166.56   1.33x ok
clk_sdram                100.00        116.92   1.17x ok
clk_lane                  80.00        106.85   1.34x ok
clk_rx[2]                125.00        142.49   1.14x ok
Hold violations: 0
```

## Not checked

* Only seed 1 of the new netlist was routed.
* `make release` was not run end to end. `seeds-complete` and `release-pack`
  were run on the seed folders of an earlier release run, where the stopped
  seed 2 now fails the release and seeds 1, 3 and 4 pack a bitstream.
* No other way of getting back what `&mfs` saved was tried (`synth_ecp5 -dff`,
  another ABC script, a newer ABC).
* The LUT shares in the table follow a rule, not a measurement. A LUT that
  feeds two rows is counted once, in the row with more of its loads.
