# I/O budgets from the routed design

Device LFE5U-85F, speed grade 8, CABGA756; nextpnr-ecp5 0.11.1 and the
Trellis timing database of speed grade 8. The budgets are those of
`doc/spec.rst` (I/O timing), worked out by `make io-timing`
(`flow/io_timing.py`).

## Reading the routed design

nextpnr-ecp5 reloads a routed JSON with `--no-pack --no-place --no-route`
and writes its SDF, in about two minutes for the full design. The reload
keeps the routing. On N11 seed 1 the SDF gives the three nets of the
clk_sdram critical path in the routed run's log the same delays as the log
(0.67, 0.65 and 0.56 ns). The SDF has no timing for the pad buffers and only
placeholders for the I/O registers (0.5 ns clock to output, 0.1 ns setup), so
`flow/io_timing.py` takes those cells from the database and the routed
connections from the SDF.

For the I/O paths the model is nominal. Every connection from a DCCA to a
clock pin, from an edge-clock buffer to an ECLK pin and through DELAYG is
0 ps, and the dedicated hops have fixed values (250 ps from a clock pin to its
DCCA, 150 ps from a PLL output, 50 ps from a pad buffer to its input register,
100 ps from an output register to its pad buffer). Only the paths through
general routing (the USB and MDIO pins, and one clock) vary with the
placement.

## RGMII port 3

The clock pin of port 3 (E17, PCLKT1_1) does not take the dedicated path to
its DCCA. N11 seed 1 routes it through general routing and into the clock
network at a CIB entry:

```
(INTERCONNECT rgmii_rxc\[3\]\$tr_io/O \$gbuf\$clk_rx\[3\]/CLKI (784:865:946) (784:865:946))
(INTERCONNECT rgmii_rxc\[2\]\$tr_io/O \$gbuf\$clk_rx\[2\]/CLKI (250:250:250) (250:250:250))
```

The bitstream of N11 seed 3 has the same entry (`arc: G_TDCC3CLKI
G_JTLQPCLKCIB1`), while ports 0 to 2 enter through `G_JPCLKT00`, `G_JPCLKT01`
and `G_JPCLKT10`. RXC of port 3 therefore reaches its IDDRX1F cells 0.53 to
0.70 ns later than the others, and with the database's IDDRX1F hold of
0.197 ns its hold margin was 0.057 ns:

```
  port 3 RXC pin to IDDRX1F                            1.610 to 1.822 ns
  port 3 data pin to IDDRX1F, 0 DELAYG taps            0.876 to 0.926 ns
  port 3 clock minus data                              0.684 to 0.946 ns
  port 3 setup                                           1.579 ns ok
  port 3 hold                                            0.057 ns ok
```

We tried putting 25 DELAYG taps on the five data inputs of port 3, through a
`DELAY_TAPS` parameter of `fpga_iddr`, which the netlist smoke test keeps as a
black box. nextpnr does not time DELAYG, so `flow/io_timing.py` reads the taps
from the routed JSON and counts 20 to 30 ps a tap (assumed). With the taps set
to 25 in N11's routed JSON, the script gives:

```
  port 3 RXC pin to IDDRX1F                            1.610 to 1.822 ns
  port 3 data pin to IDDRX1F, 25 DELAYG taps           1.376 to 1.676 ns
  port 3 clock minus data                              -0.066 to 0.446 ns
  port 3 setup                                           0.829 ns ok
  port 3 hold                                            0.557 ns ok
```

The full design with the taps (netlist N12) could not be placed. Its
synthesis packed the five DELAYG cells into the I/O cells of port 3 (and,
through ABC, mapped 78 more LUT4s than N11). The heap placer then stayed in
its first iteration for 50 minutes on seed 1, a step that took 40 s on N11,
and a second start stayed there for 6 minutes:

```
Info: Placed 384 cells based on constraints.
Info: Creating initial analytic placement for 55927 cells, random placement wirelen = 6645270.
Info: Running main analytical placer, max placement attempts per cell = 117905556.
```

With the five DELAYG cells taken out of N12's synthesized netlist and each
IDDRX1F connected to its pad again, the same placer reached its sixth
iteration within 4 minutes. The DELAYG cells on the top-bank inputs are
therefore what stalls it, while the ten on the lanes' left-bank inputs do not.
We withdrew the change, so the design keeps port 3 without a delay and its
hold margin of 0.057 ns. Why the placer stalls was not looked into.

## Results

"Before" is the specification's budget with assumed device figures. Every
other figure is that of N11 seed 1.

| Margin (ns) | Before | N11 seed 1 |
|---|---|---|
| Ingress lane, in the bit | 1.125 | 1.343 |
| Egress lane, data valid around the clock edge | 2.525 | 2.913 |
| RGMII transmit setup, hold | 0.5, 0.7 | 0.466, 0.666 |
| RGMII receive ports 0 to 2, setup, hold | 0.5, 0.5 | 1.045, 0.753 |
| RGMII receive port 3, setup, hold | 0.5, 0.5 | 1.579, 0.057 (0.829, 0.557 with 25 taps, not placed) |
| SDRAM command setup, hold | 3.0, 3.7 | 3.122, 3.822 |
| SDRAM read setup, hold | 3.6, 0.2 | 4.239, 2.132 |
| USB RD# low pulse, WR# low pulse | 27, 27 | 28.155, 28.155 |
| USB RD# low to data valid | 20.5 | 23.132 |
| USB data hold after RD# rises | 3.5 | 4.006 |
| USB data setup and hold around WR# rising | 77, 17 | 78.155, 18.155 |
| MDIO setup and hold at the PHY | none | 229.006, 229.860 |
| MDIO read data setup and hold | none | 135.184, 24.106 |

The transmit margins are 0.034 ns smaller than before because the 0.5 ns of
board skew is now counted on top of the routed skew between TXC and the data.
The SDRAM read hold margin grows by 1.9 ns, mostly because the database's
IDDRX1F hold (0.197 ns) is below the assumed 1.0 ns and the DQ input path
(0.971 ns) was not counted before. The SDRAM clock phase stays at 180 degrees.

## What was not checked

nextpnr gives the primary clock network no delay, so every RGMII receive hold
margin is too large by the network's insertion delay. Ports 0 to 2 fail if it
exceeds 0.75 ns and port 3 if it exceeds 0.06 ns. The DELAYG tap size is
assumed, and so is the match of the lanes' `ECLK_CENTERED` DELAYG (11 taps)
to the edge-clock insertion delay. Neither is in the database.

The SDRAM DQ output enable comes from fabric and is not budgeted. Neither is
the turnaround between a read and a write.

`flow/seeds.py` calls `make io-timing` on each seed, but `make seeds` was not
run. No bitstream was loaded into a device.
