Pins, clocks and resets
=======================

``ple_top`` is the device top of the LFE5U-85F in the CABGA756 package. It holds
the pins, the speed bridges that turn fast pin signals into wide words, the two
PLLs and the reset logic, and instantiates ``ple_core`` for everything else.
Every primitive sits in a wrapper under ``rtl/fpga``, which has a behavioural
model for simulation and the primitive when ``SYNTHESIS`` is defined (yosys'
``read_slang`` defines it).

Bank plan
---------

The design uses 178 pins: 156 top-level ports, 22 of which are LVDS pairs whose
complement pin is implied. The site of every pin is listed once, in the plan in
``flow/pinplan.py``, which checks it against the Trellis I/O database and
generates ``constraints/ple_top.lpf``.

=====  ======  =========  ===================================================
Bank   Side    VCCIO      Contents
=====  ======  =========  ===================================================
0      top     2.5 V      RGMII ports 0 and 1, MDC, MDIO, four PHY resets
1      top     2.5 V      RGMII ports 2 and 3
2      right   2.5 V      ten egress lanes and the egress forwarded clock, LVDS
3      right   3.3 V      USB FIFO, oscillator, external reference
4      bottom  3.3 V      reset button, eight LEDs
6      left    3.3 V      SDRAM
7      left    2.5 V      ten ingress lanes and the forwarded clock, LVDS
=====  ======  =========  ===================================================

The two LVDS banks face each other across the die, so ingress and egress lane
logic sit near their own pins. Both lane groups use the A/B pairs of rows 14 to
41 for the lanes and row 44 for the clock, and leave row 11 (a PLL input pair)
free. The ingress pairs have the 100 ohm on-chip termination switched on.

Clock pins
~~~~~~~~~~

Every clock input lands on a PCLKT pin of its bank, so it can reach the primary
clock network (or the edge clock, for the lanes) without general routing.
nextpnr nevertheless routes ``rgmii_rxc[3]`` (PCLKT1_1) to its clock buffer
through general routing (see RGMII below).

================  ======  ====  =============  ======================
Port              Site    Bank  Function       Standard
================  ======  ====  =============  ======================
lane_rx_clk       N6      7     PCLKT7_1       LVDS (complement N7)
rgmii_rxc[0]      C17     0     PCLKT0_0       LVCMOS25
rgmii_rxc[1]      A17     0     PCLKT0_1       LVCMOS25
rgmii_rxc[2]      A18     1     PCLKT1_0       LVCMOS25
rgmii_rxc[3]      E17     1     PCLKT1_1       LVCMOS25
osc_clk           P28     3     PCLKT3_1       LVCMOS33
ext_ref           R26     3     PCLKT3_0       LVCMOS33
================  ======  ====  =============  ======================

Rules the plan checker enforces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/pinplan.py`` fails when any pin breaks one of these rules:

* the site exists in CABGA756 and is used once, counting the implied complement
  of every LVDS pair;
* the site is in the bank that the plan gives its interface;
* an LVDS port is on an A pin, and an LVDS output is in bank 2, 3, 6 or 7,
  the banks with true LVDS output buffers;
* a clock input is on a PCLKT pin;
* all I/O types in one bank need the same VCCIO;
* with ``--netlist``, every port of the synthesized top has exactly one pin.

``make flow-selftest`` moves single pins to bad sites (listed with the error
each must raise in ``tests/cases/flow/pinplan_bad.txt``) and requires the check
to fail on each.

Clocks
------

PLL A makes every clock of the engine and egress side from the 25 MHz
oscillator, so 5 engine cycles are exactly 16 egress lane clocks. PLL B makes
the Ethernet and SDRAM clocks. The ECP5 VCO runs from 400 to 800 MHz, and a
PLL phase step is one eighth of a VCO period, with ``CPHASE = DIV - 1`` as zero
phase.

=====  ======  =====  ======  ======  ====================  ===========================
PLL    Output  DIV    CPHASE  FPHASE  Clock                 Frequency and phase
=====  ======  =====  ======  ======  ====================  ===========================
A      CLKOP   5      4       0       ``clk_egress_edge``   160 MHz, feedback
A      CLKOS   5      5       2       ``clk_eg_fwd``        160 MHz, +1.5625 ns (90°)
A      CLKOS2  16     15      0       ``clk_engine``        50 MHz
A      CLKOS3  80     81      4       ``clk_frame``         10 MHz, +3.125 ns
B      CLKOP   4      3       0       ``clk_eth_tx``        125 MHz, feedback
B      CLKOS   4      4       0       ``clk_eth_tx_90``     125 MHz, +2 ns (90°)
B      CLKOS2  5      4       0       ``clk_sdram``         100 MHz
B      CLKOS3  5      6       4       ``clk_sdram_pin``     100 MHz, +5 ns (180°)
=====  ======  =====  ======  ======  ====================  ===========================

PLL A divides the reference by 5 (CLKI_DIV) and multiplies by 32 (CLKFB_DIV), so
the phase detector runs at 5 MHz and the VCO at 5 × 32 × 5 = 800 MHz. The egress
clock is the feedback output because only CLKOP and CLKOS reach the edge clocks.
PLL B uses CLKI_DIV 1 and CLKFB_DIV 5, a 25 MHz phase detector and a 500 MHz VCO.
``fpga_pll_a`` and ``fpga_pll_b`` recompute every frequency from their dividers
at elaboration and stop with an error if one differs from its target or the
VCO leaves its range.

PLL A's VCO sits exactly on the 800 MHz maximum, because 800 MHz is the least
common multiple of 50 and 160 MHz. It has no margin at all against the
oscillator: at +20 ppm the VCO runs at 800.016 MHz, outside the datasheet range.
This is a known risk of the clock plan. The two ways out are an oscillator that
is trimmed low, or a 40 MHz engine clock, which changes the engine's budgets.

========================  =========  ==========================  ==================
Clock in ``ple_core``     Frequency  Source                      Logic
========================  =========  ==========================  ==================
``clk_engine``            50 MHz     PLL A                       engine, host
``clk_egress``            80 MHz     CLKDIVF of PLL A's 160 MHz  egress lanes
``clk_lane``              80 MHz     CLKDIVF of ``lane_rx_clk``  ingress lanes
``clk_eth_tx``            125 MHz    PLL B                       MAC transmit
``clk_rx[p]``             125 MHz    ``rgmii_rxc[p]``            MAC receive
``clk_sdram``             100 MHz    PLL B                       SDRAM controller
``clk_osc_mon``           25 MHz     ``osc_clk``                 clock monitor
``clk_ext_ref``           10 MHz     ``ext_ref``                 clock monitor
========================  =========  ==========================  ==================

Speed bridges
~~~~~~~~~~~~~

Ingress lanes
  The forwarded clock drives an ECLKSYNCB, and a CLKDIVF divides the edge clock
  by two into ``clk_lane``. Each lane has a DELAYG in ``ECLK_CENTERED`` mode,
  which delays the data by the edge-clock insertion delay because the forwarded
  clock is centred in the bit, and an IDDRX2F that gives a nibble per
  ``clk_lane`` cycle, bit 0 the earliest. The nibble alignment within a record
  is arbitrary, and the lane receiver hunts for the marker.

Egress lanes
  ``clk_egress_edge`` drives an ECLKSYNCB and a CLKDIVF that makes
  ``clk_egress``. Each lane has an ODDRX2F, bit 0 first. The forwarded clock
  goes through its own ECLKSYNCB, CLKDIVF and ODDRX2F sending 1010, so it takes
  the same path as the data and arrives a quarter period after each bit edge.
  In the model, bit 0 of the nibble taken on a rising ``clk_egress`` edge leaves
  the pin one lane clock (6.25 ns) after that edge. From the egress lane's
  serializer to the pin the path is 3 lane clocks in simulation, which
  ``ple_core`` gives ``lane_egress`` as ``EG_BRIDGE_LATENCY``, set where the
  testbench's egress records matched the model's. The silicon latency of
  ODDRX2F has not been measured.

RGMII
  Receive uses IDDRX1F on the port's own ``rgmii_rxc``: ``rx_d[3:0]`` from the
  rising edge, ``rx_d[7:4]`` from the falling edge, ``rx_dv`` from RX_CTL on
  the rising edge and ``rx_er`` as the XOR of both RX_CTL samples. We assume
  the PHYs delay RXC internally (RGMII-ID). nextpnr routes ``rgmii_rxc[3]``
  from its pin to its clock buffer through general routing rather than the
  dedicated clock path, which leaves port 3 almost no hold margin (spec, "I/O
  timing"). Transmit uses ODDRX1F on
  ``clk_eth_tx``, and TXC is an ODDRX1F on ``clk_eth_tx_90``, so the PHY must
  not add its own transmit delay.

SDRAM
  Address, bank, DQM and command pins are registered in the I/O cells
  (ODDRX1F with both data inputs equal). DQ uses BB with the output registered
  the same way and the input sampled by IDDRX1F on the rising edge of
  ``clk_sdram``, which reaches ``ple_core`` one cycle later. The output enable
  comes from fabric, because nextpnr does not pack a tristate register for
  single-rate pins, and it rises a cycle ahead of the first write word (spec,
  "I/O timing"). The SDRAM clock pin is an ODDRX1F on ``clk_sdram_pin``, half
  a period after ``clk_sdram``.

USB FIFO and MDIO
  Plain BB cells. Their inputs are asynchronous to every clock and are
  synchronized inside ``ple_core``.

Resets
------

Every domain has its own active-low reset, asserted at once and released on its
own clock. The reset button, PLL lock and the domain requests from the host
(``rst_req``, the bit order of the RST_REQ register) decide them:

================  ================  ============================================
Reset             Clock             Asserted while
================  ================  ============================================
``rst_host_n``    ``clk_engine``    button pressed or PLL A unlocked
``rst_engine_n``  ``clk_engine``    host reset, phase not yet found, or
                                    ``rst_req[0]``
``rst_egress_n``  ``clk_egress``    PLL A unlocked, phase not yet found, or
                                    ``rst_req[1]``
``rst_lane_n``    ``clk_lane``      button pressed or ``rst_req[2]``
``rst_eth_tx_n``  ``clk_eth_tx``    button, PLL B unlocked or ``rst_req[3]``
``rst_rx_n[p]``   ``clk_rx[p]``     button pressed or ``rst_req[4+p]``
``rst_sdram_n``   ``clk_sdram``     button pressed or PLL B unlocked
================  ================  ============================================

A request is a pulse of at least one engine cycle. The domain stays in reset
for the pulse and 16 engine cycles after it, and longer for the engine and
egress domains, which wait for their release point.

Common-phase release
~~~~~~~~~~~~~~~~~~~~

Engine and egress clocks share a rising edge every 100 ns (5 engine cycles, 8
``clk_egress`` cycles). Both resets are released on such a boundary, together
after power-up, and each alone after its own request, so the egress lane-clock
count and the engine's ``eg_lc`` always restart in the same relation. Both
domains then start counting on the same boundary.

The egress dividers and serializers start with their edge clocks stopped.
About 160 ns after the host reset ends, ``ple_resets`` raises the STOP input of
both ECLKSYNCB buffers. It releases the CLKDIVF and ODDRX2F resets 160 ns later
and lets the edge clocks run again after another 160 ns. No edge is near when
a divider or serializer leaves reset, and all of them start on the same edge.

Finding the boundary takes two steps, because the CLKDIVF can start on either
of two edge-clock cycles, and the engine clock can only see the egress clock
through sampling. ``clk_frame`` rises 3.125 ns after each boundary, halfway
between two edges of the 160 MHz clock, and a flop on it toggles every 100 ns:

1. The engine samples the toggle on every rising edge. A change seen two
   samples back marks the boundary two cycles back, which sets the engine's
   phase count (0 in the cycle that starts on a boundary).
2. The egress side samples the toggle on both edges of ``clk_egress``. If the
   falling edge sees a change first, rising ``clk_egress`` edges sit on the
   boundaries and the egress phase count is set. If the rising edge sees it
   first, the divider is one edge-clock cycle off, and a pulse on CLKDIVF's
   ALIGNWD slips it by one edge-clock cycle.

Each side keeps checking its phase count on every later frame, and a mismatch
holds both domains in reset until the phase is found again. The engine raises
its egress hold 60 ns after a boundary, and the egress side takes it through a
two-flop synchronizer, so it has settled before the next boundary.

These crossings have 3.125 ns on each side of the frame edge at nominal clock
arrival. The skew between the primary clock network and the edge-clock path
comes out of that window, and nextpnr does not report it, so it has to be read
from the routed design before a release.

Floorplan
---------

``flow/floorplan.py`` runs inside nextpnr before placement (``--pre-place``
in ``make pnr``) and fixes two things: the 96 block RAMs of the jitter buffer,
each on its own EBR site, and a box for every port's MAC over its RGMII pins.
The heap placer places everything else freely. Positions are nextpnr's tile
coordinates as they appear in a BEL name (``X51/Y70/EBR1``), with X counted
from the left edge and Y from the top edge. The I/O tiles lie at X 0 and 126
and at Y 0 and 95.

Jitter-buffer RAMs
~~~~~~~~~~~~~~~~~~

The buffer has four bank groups of three rows by eight columns of DP16KD.
Groups 0 and 1 share EBR row Y46, and groups 2 and 3 row Y70. Within a row the
six RAMs of one column of both groups sit side by side. Counting the EBR sites
of the row from the left, starting at 0, row r of column c of group g is on
site 2 + 6c + 3(g mod 2) + r, and the two leftmost sites stay free. Row 1 of
column 3 of group 2, for example, lands on site 21 of row Y70, which is
``X51/Y70/EBR1``. Column 0 takes X 8 to 19 and column 7 X 105 to 116, the same
in both rows.

With this arrangement the 3:1 row multiplexer and the 4:1 return multiplexer
of a data bit take their inputs from neighbouring blocks, and the write
crossbar spans two EBR rows instead of four. Left free, the placer spread every
group over several rows, and the RAM outputs made up a sixth of the placed
wire length. In the run record "Place and route with a floorplan"
(``runs/pnr-floorplan.md``), section "What the runs show", fixed sites took the
placed wire length of netlist N1 (``e0a315a``, seed 1) from 690,026 (run A) to
632,927 (run B), and pairing the groups took it to 613,704 (run E).

The four slot-state RAMs of the buffer are not fixed, and neither are the
block RAMs of the other units.

MAC boxes
~~~~~~~~~

Every cell of ``core.g_port[p].mac`` and of the port's RGMII bridge
(``g_port[p].rgmii_*``) is constrained to a box that runs from the top edge
down to Y 24, taking in EBR row 22, and from 8 columns left of the port's
leftmost RGMII pin to 8 columns right of its rightmost (but not left of X 1).
The script reads the pin columns from the I/O cells that the LPF has placed,
so the boxes follow the pin plan.

====  =================  =========  =======
Port  RGMII pins at X    Box X      Box Y
====  =================  =========  =======
0     45 to 65           37 to 73   0 to 24
1     38 to 63           30 to 71   0 to 24
2     71 to 89           63 to 97   0 to 24
3     69 to 96           61 to 104  0 to 24
====  =================  =========  =======

The pins of ports 0 and 1 interleave in bank 0, and those of ports 2 and 3 in
bank 1, so the boxes of a bank overlap over most of their width. The boxes keep
the 125 MHz paths between the MAC and its I/O registers short. Without them the
placer pulled the transmit side of ports 2 and 3 across 60 columns towards the
encapsulators. In the same run record, the boxes raised the placer's estimates
for the receive clocks of netlist N1 (seed 1) from 98 to 117 MHz (run E) to
158 to 211 MHz (run G).

We also tried a box for the egress lanes beside their pins. The placer could
not legalize it, because the packer puts logic of the egress lanes and logic
shared with other units into one slice, and a slice cannot sit in two boxes.
The egress lanes are therefore placed freely.

The script stops nextpnr when it finds a number of jitter-buffer RAMs other
than 96, a missing RGMII pin, or a box without cells, so that a renamed
instance cannot drop a constraint unnoticed. ``make flow-selftest`` places a
design without the jitter buffer and requires that refusal.

Unit regions
~~~~~~~~~~~~

The table below gives the region that every unit of the design occupies in the
routed design of seed 1 of release 1.2 (netlist N15, commit ``613797d``),
whose placement is drawn in ``runs/release-1.2.png``. ``make release`` writes
it to ``build/release/unit_regions.txt``, and for any other routed design::

   make unit-regions ROUTED_JSON=<routed JSON of the run>

runs ``flow/unit_regions.py`` and writes ``build/pnr/unit_regions.txt``. The
table is pasted here unchanged. When another run becomes the reference, the
table is replaced as a whole, together with the run named above.

``flow/unit_regions.py`` takes the unit of a cell from its hierarchical name
exactly as ``flow/placement.py`` colours it, so the ten playout units share one
row and the four MACs another. The region gives the 5th to the 95th percentile
of the X and of the Y positions of the unit's cells. Each range holds 90% of
the cells on its own axis, so the box holds between 80% and 90% of them. The
centroid is the mean position.

==============  ======  ==================  ===========
Unit            Cells   Region (90%)        Centroid
==============  ======  ==================  ===========
playout         25,200  x 9-115, y 44-88    x 57, y 67
buffer          13,265  x 23-113, y 32-81   x 77, y 58
ingress         10,018  x 3-31, y 4-41      x 16, y 22
encap           9,440   x 35-94, y 13-42    x 64, y 27
mac             9,347   x 37-101, y 3-19    x 72, y 10
egress          8,046   x 99-122, y 36-78   x 111, y 60
decap           7,135   x 70-122, y 6-40    x 103, y 22
trace           5,034   x 3-29, y 51-89     x 16, y 78
pins, clocks    3,635   x 7-105, y 3-84     x 53, y 38
regs            2,056   x 33-122, y 19-89   x 62, y 50
renamed         1,569   x 0-105, y 3-60     x 40, y 35
monitors        1,324   x 31-47, y 29-43    x 39, y 36
stats           1,129   x 24-81, y 35-90    x 60, y 71
timebase        774     x 33-65, y 30-43    x 47, y 35
pins            560     x 51-103, y 2-6     x 82, y 4
resets          279     x 66-124, y 2-90    x 106, y 21
host_port       71      x 30-124, y 54-77   x 88, y 62
reference       52      x 39-47, y 37-43    x 42, y 38
mdio            20      x 33-49, y 2-41     x 42, y 25
g_pll_sync      19      x 37-122, y 2-91    x 71, y 44
lane_tx_bridge  6       x 126-126, y 46-46  x 126, y 46
lane_rx_bridge  3       x 0-0, y 46-46      x 0, y 46
pll_a           2       x 121-125, y 3-4    x 123, y 4
pll_b           1       x 124-124, y 94-94  x 124, y 94
==============  ======  ==================  ===========

A few rows need care when reading the table:

* ``pins, clocks`` holds every cell whose name starts with ``$``. Besides the
  I/O cells and clock buffers these are mainly carry cells that nextpnr
  inserts while it packs carry chains (``$nextpnr_CCU2C_*``). They belong to
  the arithmetic of every unit, so this row spreads over the whole die.
* ``renamed`` holds cells that synthesis named after a net, such as the kept
  reset nets, and has no place of its own either.
* ``pins`` is the RGMII bridges of ``ple_top`` (``g_port[p]``), which lie in
  the MAC boxes together with ``mac``.
* A unit that sits in two or more places gets one region spanning all of them,
  as the reset synchronizers do.
* ``buffer`` includes the 96 fixed RAMs, so its region spans the fixed sites
  on rows Y46 and Y70.

Behavioural models
------------------

The PLL model measures 16 reference periods, starts its outputs 2 µs later and
raises ``locked`` after another 2 µs. Every output edge is computed from one VCO
period and an integer count, so clocks that share an edge in silicon share it in
simulation, also with a reference that is off frequency. The models give their
delays as time literals, so the simulator needs a default time scale with a
precision of 1 ps or finer (Verilator ``--timescale 1ns/1ps``, Icarus
``+timescale+1ns/1ps`` in a command file). At 1 ps the 1.5625 ns quarter phase
becomes 1.563 ns.

The divided clocks of the lane bridges are made by flops in the models, so they
change one delta cycle after the PLL edge that makes them. The ingress model
changes ``lane_bits`` on the falling edge of ``clk_lane`` to avoid a race with
the lane logic.

``ple_core`` ports
------------------

``rtl/top/ple_core_ports.svh`` holds the port list of ``ple_core`` and is
included between the parentheses of its header, after
``import ple_pkg::*;``. All buses are packed, lane or port index first.

==================  ===  =========  ===========================================
Port                Dir  Width      Meaning
==================  ===  =========  ===========================================
clk_engine          in   1          50 MHz
rst_engine_n        in   1          engine datapath reset
rst_host_n          in   1          host reset, only the button and PLL A
rst_req             out  8          domain reset requests, RST_REQ bit order
pll_locked          in   2          bit 0 PLL A locked and phase found, bit 1
                                    PLL B locked, both asynchronous
clk_lane            in   1          80 MHz divided lane clock
rst_lane_n          in   1
lane_bits           in   10 × 4     IDDRX2F nibbles, bit 0 earliest
clk_egress          in   1          80 MHz divided egress clock
rst_egress_n        in   1
tx_bits             out  10 × 4     ODDRX2F nibbles, bit 0 first
clk_eth_tx          in   1          125 MHz
rst_eth_tx_n        in   1
gtx_d               out  4 × 8      transmit byte per port
gtx_en, gtx_er      out  4
clk_rx              in   4          125 MHz receive clock per port
rst_rx_n            in   4
grx_d               in   4 × 8      receive byte per port, on its own clock
grx_dv, grx_er      in   4
mdc                 out  1
mdio_out, mdio_oe   out  1
mdio_in             in   1          asynchronous
phy_rst_n           out  4
clk_sdram           in   1          100 MHz
rst_sdram_n         in   1
sdram_a             out  12
sdram_ba            out  2
sdram_dqm           out  4
sdram_cs_n, _ras_n  out  1          also sdram_cas_n, sdram_we_n, sdram_cke
sdram_dq_out        out  32
sdram_dq_oe         out  1
sdram_dq_in         in   32         one ``clk_sdram`` cycle after the pin
usb_d_in            in   8          asynchronous
usb_d_out           out  8
usb_d_oe            out  1
usb_rxf_n           in   1          asynchronous
usb_txe_n           in   1          asynchronous
usb_rd_n, usb_wr_n  out  1
usb_siwu            out  1
clk_osc_mon         in   1          25 MHz oscillator
clk_ext_ref         in   1          10 MHz external reference
leds                out  8
==================  ===  =========  ===========================================

Flow
----

``flow/flow.mk`` (included by the root Makefile) runs each stage into its own
folder under ``build/``. A stage reruns when the SHA-256 of its inputs, settings
or tool version changes, so touching a file does nothing.

=======================================  ========================================
Command                                  Result
=======================================  ========================================
``make lint``                            Verilator ``-Wall`` on ``flow/files.f``,
                                         waivers in ``flow/lint.vlt``
``make synth [SYNTH_OPTS=-nowidelut]``   ``build/synth/ple_top.json``, failing
                                         on any aborted step of the yosys log
``make pnr [SEED=n]``                    ``build/pnr``: routed design, report,
                                         summary, ``placement.png``
``make pack``                            ``build/pack/ple_top.bit``
``make pnr-ooc UNIT=m FREQ=f``           out-of-context run in ``build/ooc/m``,
                                         every clock at least 1.33 f
``make pinplan``                         plan against the committed LPF
``make io-timing``                       I/O budgets of ``build/pnr/routed.json``
                                         (or ``IO_JSON``) in ``build/io``
``make flow-selftest``                   the flow's checks on bad cases
``make unit-regions [ROUTED_JSON=f]``    ``build/pnr/unit_regions.txt``, the
                                         region of every unit (see Floorplan)
``make utilization``                     ``build/release/utilization.txt``, each
                                         unit of the estimate in the placed
                                         netlist
=======================================  ========================================

``flow/report.py`` prints LUT4, FF, block RAM, multiplier, I/O and PLL use and
the achieved Fmax of every clock in the LPF against its target. It fails when a
clock misses its target, has no section in the report or the log, was
constrained to another frequency, or when a line cannot be read. Clocks that
only drive I/O cells (``clk_egress_edge``, ``clk_eg_fwd``, ``clk_eth_tx_90``,
``clk_sdram_pin``, ``lane_rx_clk``) have no section and are listed as such.
``flow/placement.py`` draws every placed cell, coloured by its source file, and
needs Pillow, which the flow installs into ``build/venv``.

The log and report of this nextpnr-ecp5 version give no hold figures and no pin
timing. ``make io-timing`` has nextpnr reload the routed design only to write
its SDF, and ``flow/io_timing.py`` adds the fixed timing of the pad buffers and
I/O registers from the Trellis timing database and works out every budget of
the specification ("I/O timing"). It fails on a negative margin or a missing
path, and ``flow/seeds.py`` runs it on every seed. nextpnr gives the primary
clock network, the edge-clock buffers and DELAYG no delay, which the
specification takes into account. Paths between PLL A's clocks appear only as
"Max delay" lines in the log.
