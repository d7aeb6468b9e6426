# First place and route of the whole design

Device LFE5U-85F, speed grade 8, CABGA756. yosys 0.69 (`read_slang`,
`synth_ecp5`), nextpnr-ecp5 0.11.1, seed 1, `constraints/ple_top.lpf` with a
FREQUENCY line for every clock. No run here finished routing, so no bitstream
came from it and no clock is shown met after routing.

## Runs

| Run | Netlist | Logic cells (TRELLIS_COMB) | Placer, router | Outcome |
|---|---|---|---|---|
| 1 | first integration, counters per client in every encapsulator and decapsulator, flat 576-word status multiplexer | 81,354 (97%) | static, router1 | stopped after 93,000 router iterations with 316,383 arcs still to route |
| 2 | per-client counters turned into events and counted once (`client_stats`, 336 status words) | 72,189 (86%) | static, router1 | stopped after 80,000 iterations, 280,009 arcs left and not falling |
| 3 | as 2 | 72,189 (86%) | static with parallel refinement, router2 | stopped in placement refinement |
| 4 | status words read through registered 16-word banks | about 70,000 (84%) | heap and static, router2 | stopped in placement |
| 5a | client counters in one block RAM (commit `8c7e0c7` with the phase-step loop change then in progress) | 62,055 (74%) | static, router2, one thread | router2 iteration 3: 77,293 overused wires, stopped |
| 5b | as 5a | 62,055 (74%) | heap, router2, four threads | router2 iteration 5: 39,019 overused wires (140,818, 97,554, 56,021, 46,054 before), stopped |
| 6 | commit `d9f7ae8` | 63,494 (75%) | static, router2, eight threads (`make pack PNR_TIMING_GATE=0`) | placed in about 35 minutes; router2 at about 5 minutes an iteration, 112,870, then 101,503 wires of overuse at iterations 2 and 3, still routing when the session ended |
| P | commit `d9f7ae8`, placement only (`--no-route`) | 63,494 (75%) | static, four threads | see below |

Runs 1 and 2 showed the cause. Router1 never brought the overuse down, and the
congestion sat where thousands of counter bits met one read multiplexer in the
register file and where every unit's per-client counters fanned in. We took
three steps that each lowered the load without cutting function: the 280
per-port counters became events counted once per client, the status read was
split into registered banks, and the 80 client counters moved into a block RAM
with a read-modify-write. The logic cells fell from 97% to 75%. router2 then
lowered the overuse steadily, by about a fifth per iteration in run 5b, but
at five to ten minutes an iteration it needs several hours to reach zero. That
is longer than a session or a CI run on this machine.

## Utilization of run P

```
Info:     Total LUT4s:     60124/83640    71%
Info:         logic LUTs:  45530/83640    54%
Info:         carry LUTs:  11990/83640    14%
Info:           RAM LUTs:   1736/10455    16%
Info: 	          TRELLIS_IO:     156/    365    42%
Info: 	              DP16KD:     126/    208    60%
Info: 	          MULT18X18D:      10/    156     6%
Info: 	             EHXPLLL:       2/      4    50%
Info: 	          TRELLIS_FF:   47099/  83640    56%
Info: 	        TRELLIS_COMB:   63494/  83640    75%
```

The 126 block RAMs are the 96 PDPW16KD of the jitter buffer (R7), 8 in the
decapsulators, 8 in the encapsulators, 8 in the MACs, 5 in the trace,
injection and capture buffers and 1 for the client counters. The
156 I/O are the 178 pins, 22 of them LVDS pairs.

## Placement of run P

![placement](pnr-first.png)

The picture is drawn by `flow/placement.py` from the placed netlist, one colour
a source file, and cut to a 32-colour palette. The lane receivers sit by the ingress pins on the left,
the jitter buffer's groups (lime and light green) spread over the lower RAM
rows, and the playout units (orange and yellow) fill the middle.

The placer's timing estimates before routing (routing was not run):

| Clock | Target MHz | Estimate MHz | |
|---|---|---|---|
| clk_engine | 50 | 48.56 | short |
| clk_egress (divided) | 80 | 73.98 | short |
| clk_lane (divided) | 80 | 94.30 | met |
| clk_eth_tx | 125 | 74.97 | short |
| clk_rx[0] | 125 | 90.36 | short |
| clk_rx[1] | 125 | 145.41 | met |
| clk_rx[2] | 125 | 132.98 | met |
| clk_rx[3] | 125 | 102.60 | short |
| clk_sdram | 100 | 104.80 | met |
| osc_clk, ext_ref, clk_frame | 25, 10, 10 | 367, 279, 1739 | met |

The estimates run ahead of routing in both directions, so they decide
nothing on their own. The MAC met 180 MHz and more on every clock out of
context, so the short Ethernet clocks point at long paths between the MACs
and their pins across the die. After this run the RGMII bridges got a
register stage on each side of their I/O cells, which has not been placed
yet. The run was made with `-q`, so its log holds no critical paths, and
loading the placed netlist into nextpnr again for a timing report stopped on
an assertion in its packer.

## What failed or went unchecked

No run routed, so setup and hold after routing, the routed delays of the clock
crossings and the bitstream are all unshown. This nextpnr prints no hold
report. The I/O timing budgets of `doc/spec.rst` are not checked against the
placed design.
