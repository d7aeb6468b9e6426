# Place and route after the Ethernet transmit reset fix

Device LFE5U-85F, speed grade 8, CABGA756; yosys 0.69 (`read_slang`,
`synth_ecp5`), nextpnr-ecp5 0.11.1, heap placer, router1, the floorplan of
`flow/floorplan.py`. This record follows `runs/pnr-store.md`, whose last
netlist, N8, met every clock in CI with clk_eth_tx at 150.44 MHz.

## Netlist N9 misses clk_eth_tx

`make seeds` on the netlist of `bdee71c` (N9: N8 with the encapsulator
hold-off, the client counters' immediate clear and the four-state fixes)
missed clk_eth_tx on seeds 1 and 2. A CI run from a clean clone at `c54465d`,
which has the same netlist, failed on seed 1 in the same way.

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_engine (50) | 65.30 | 66.84 | 64.77 | 64.35 |
| clk_egress (80) | 107.99 | 105.25 | 107.97 | 108.08 |
| clk_eth_tx (125) | **118.91** | **121.48** | 127.13 | 126.42 |
| clk_rx[0..3] (125) | 152.16 to 202.18 | 150.15 to 171.47 | 160.64 to 180.73 | 165.70 to 187.30 |
| clk_sdram (100) | 104.85 | 117.94 | 121.30 | 109.65 |
| clk_lane (80) | 109.97 | 104.64 | 108.30 | 105.85 |
| Router1 time (s) | 3,813 | 3,496 | 3,044 | 3,857 |

No seed reported a hold violation. The routing times are longer than those
of `runs/pnr-store.md` because five routers and a CI run shared the machine.

On seeds 1 to 3 the worst clk_eth_tx path starts at the one transmit-reset
synchronizer in `ple_resets`, which the placer put at the far corner from the
MAC boxes, and runs through the FIFO clear's LUT to a flip-flop of port 1:

```
clk-to-q  0.40  0.40 Source resets.eth_tx_sync.chain_TRELLIS_FF_DI.Q
 routing  3.73  4.13 Net resets.eth_tx_sync.chain_TRELLIS_FF_DI_Q (114,90) -> (72,47)
   logic  0.18  4.31 Source resets.eth_tx_sync.chain_TRELLIS_FF_DI_Q_LUT4_D.F
 routing  3.81  8.12 Net resets.eth_tx_sync.chain_TRELLIS_FF_DI_Q_LUT4_D_Z (72,47) -> (35,3)
   setup  0.29  8.41 Source core.g_port[1].mac.transmit.fifo.rd_pending_..._TRELLIS_FF_Q_2.LSR
0.86 ns logic, 7.55 ns routing
```

Seed 4's worst path lay inside the transmit FIFO of port 1: the frame count
from the Gray synchronizer, its decode and the compare with the done count,
about ten levels of logic into `rd_pending`.

## Fixes

Each `eth_mac` now releases its own copy of the transmit reset through a
`reset_sync` of its own, asserted at once by the shared reset and released two
cycles later. The copy lies in the port's floorplan box with the MAC. The
synchronizer's flip-flops carry `keep`, because yosys merged four identical
copies into one in a small trial synthesis; the N11 netlist holds all four
(`core.g_port[0..3].mac.tx_reset.chain`). This is netlist N10 (`f379c72`).

The transmit FIFO then registers the decoded frame count before the compare
(`mac_fifo` parameter `SEEN_STAGE`), so a frame starts one clk_eth_tx cycle
later. The receive FIFO keeps its timing, so the receive latency that the
model comparison uses is unchanged. This is netlist N11 (`75a1914`).

## Results

| Clock (target MHz) | N10 seed 1 | N10 seed 3 | N10 seed 4 | N11 seed 1 | N11 seed 3 |
|---|---|---|---|---|---|
| clk_engine (50) | 65.39 | 62.85 | 63.10 | 64.69 | 62.41 |
| clk_egress (80) | 96.49 | 109.25 | 97.49 | 112.85 | 111.35 |
| clk_eth_tx (125) | 140.15 | 152.93 | 157.95 | 150.60 | 164.20 |
| clk_rx[0..3] (125) | **125.77** to 183.18 | 162.58 to 176.80 | 162.52 to 188.15 | 155.18 to 183.86 | 174.06 to 189.07 |
| clk_sdram (100) | 127.37 | 109.99 | 117.07 | 134.08 | 122.17 |
| clk_lane (80) | 103.21 | 108.65 | 100.54 | 109.25 | 105.35 |
| Router1 time (s) | 5,072 | 4,018 | 3,123 | 3,375 | 3,182 |

No run reported a hold violation. N10 seed 4's clk_eth_tx path was the FIFO
compare. On N10 seed 1 clk_rx[0] met with 1.01x. Its worst path is the
receive FIFO's write side, from the read pointer's synchronizer through the
Gray decode into `wr_seen_rd_ptr_q`, 2.02 ns of logic and 5.94 ns of routing.
The decode is a chain of one XOR a bit, so this path is a candidate for the
next fix. On N11 seed 1 the worst clk_eth_tx path still ends at `rd_pending`,
now 1.67 ns of logic and 4.97 ns of routing.

A CI run from a clean clone at `75a1914` (`bash .ci/run`, empty HOME) passed
in 87 minutes, with the coverage run, the netlist smoke test and N11 seed 3
on the machine at the same time. Its place and route gave N11 seed 1's
figures exactly (placement 1,177 s, router1 3,293 s), and the design packed.
The short simulations gave 127 passed and the 2 listed misses.

N11 seed 1 uses 57,018 LUT4s (68.2%), 36,266 flip-flops, 134 block RAMs, 10
multipliers and 156 I/O. The placement picture (`pnr-reset.png`) is that of
N11 seed 1.

## What failed or was not run

N10 seed 2 was stopped after 4,100 s of router1 with 162,000 arcs still to
route, because N11 had replaced N10 by then. Seeds 2 and 4 of N11 were not
run for lack of time, so `make seeds` has not been run on N11 as a whole.
Hold is nextpnr's own
analysis at speed grade 8 only, and no bitstream was loaded into a device.
