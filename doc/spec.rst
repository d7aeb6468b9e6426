Private-line emulation engine specification
=============================================

The engine carries ten 64b/66b clients across a packet network and plays each
one out again with its rate and delay preserved. Ingress records arrive on ten
LVDS lanes, are packed 32 blocks to a packet with a sequence number and a
timestamp, and leave on four RGMII ports. Packets coming back are unpacked into
one shared jitter buffer, and one playout unit per client reads them at the
client's recovered rate onto ten egress lanes. The sizes and types named here
are defined once in ``rtl/pkg/ple_pkg.sv``.

Lane record
-----------

A record is 72 bits, sent at 320 Mb/s (two bits per forwarded 160 MHz clock)
with bit 0 first.

========  =====  ==============================================
Bits      Name   Meaning
========  =====  ==============================================
3:0       mark   sync marker, ``4'b1011`` (bit 0, a one, is sent first)
69:4      block  66-bit block, sync header in bits 5:4
70        valid  the client emulator declares the block valid
71        lcf    line-code fault seen by the client emulator
========  =====  ==============================================

Bits 71:4 are the engine's 68-bit block format (``blk_t``): block in 65:0,
valid in 66 and line-code fault in 67. Packets and the jitter buffer carry this
format unchanged.

The following are assumptions about the client emulator board, to be confirmed
against it:

* A record starts on a rising edge of the forwarded clock, so bit 0 is sampled
  on a rising edge.
* The line is low between records, and records are separated by at least 13
  idle lane clocks (26 bit times).
* The ten records of one wide group start within two lane clocks (12.5 ns) of
  each other.

A client at 3.2 M blocks/s starts a record every 50 lane clocks (312.5 ns). A
record takes 36 lane clocks, so 14 idle clocks follow it. The client's offset of
up to ±100 ppm shows as an occasional period of 49 or 51 lane clocks.

Framing and lane checks
~~~~~~~~~~~~~~~~~~~~~~~

The lane receiver runs on the divided 80 MHz lane clock and takes four bits a
cycle from the IDDRX2F bridge, bit 0 of the nibble being the earliest. It hunts
for a one after at least eight zeros, checks the following three bits against
the marker, and then takes the remaining 68 bits. The record start is stamped
with a 16-bit count of lane clocks (``stamp_t``), the count of the rising edge
that sampled the first marker bit.

Each lane has three sticky error bits, set in the lane domain, carried to the
engine domain by two-flop synchronizers and cleared by a host write of one:

=============  ============================================================
Bit            Set when
=============  ============================================================
clk_lost       the forwarded-clock monitor sees no lane clock (shared by all
               lanes, kept per lane so that a lane's history is complete)
frame_err      the three bits after a start are not the marker's
period_err     two record starts are less than 49 or more than 51 lane
               clocks apart, or no start is seen for 64 lane clocks
=============  ============================================================

A lane is live after four consecutive good periods and dead after any error.
Only records of a live lane are delivered, and a lane that goes dead is filled
as described below.

Lane crossing
~~~~~~~~~~~~~

Each lane writes ``{stamp, blk}`` (84 bits) into its own small dual-port RAM
with Gray-coded pointers. The engine converts the stamp to the timebase as
described under `Stamp conversion`_, so the crossing's latency never enters the
delay.

Narrow and wide use
~~~~~~~~~~~~~~~~~~~

In narrow mode lane *c* carries client *c*. In wide mode lane *j* carries
blocks 10n+j of the one bonded client, and the deskew assembles group *n* from
the ten lanes. Groups are aligned by arrival time: the records of one group all
start within the deskew window of 8 lane clocks, and a lane whose record falls
outside it is flagged (``deskew_err``) and treated as dead.

Dead-lane fill
~~~~~~~~~~~~~~

In narrow mode a dead lane is replaced in the engine domain by fill blocks
(``BLK_FILL``, valid low) at the nominal rate, one every 50 lane clocks of the
timebase, each stamped with the timebase when it is made. In wide mode a dead
lane is filled in step with the live lanes: every group that the live lanes
deliver carries one fill block in the dead lane's place, and the group stamp
comes from the lowest-numbered live lane. Nominal-rate fill is used in wide mode
only when every lane is dead. A returning lane is readmitted only at a group
boundary, once four consecutive records of it have fallen inside the deskew
window.

Block bus
~~~~~~~~~

The lane side hands blocks to the encapsulators on one bus in the engine domain
that carries at most one block a cycle (0.64 a cycle on average):

=============  =====  ====================================================
Signal         Width  Meaning
=============  =====  ====================================================
bb_valid       1      a block is on the bus
bb_client      4      client (narrow) or 0 (wide)
bb_lane        4      ingress lane of the block
bb_blk         68     block in ``blk_t`` form
bb_ts          32     timebase (integer lane clocks) of the record start
=============  =====  ====================================================

In wide mode the ten blocks of a group are sent in lane order 0 to 9, so the
bus carries the bonded stream in order.

Packet
------

=======  ======  ========================================================
Offset   Bytes   Field
=======  ======  ========================================================
         8       preamble and SFD (added by the MAC)
0        6       destination address (``mac_peer``)
6        6       source address (``mac_local``)
12       2       EtherType 0x8847
14       4       tunnel label: label, TC 0, S 0, TTL 64
18       4       pseudowire label: ``pw_label_base`` + client, TC 0, S 1, TTL 64
22       4       control word
26       4       timestamp of block 0, big-endian
30       272     32 blocks of 68 bits
302      4       FCS (added by the MAC)
         12      interframe gap
=======  ======  ========================================================

Multi-byte header fields are big-endian. The control word is

========  ===========================================================
Bits      Field
========  ===========================================================
31:28     0000
27:24     first lane: the ingress lane of block 0 (wide), else 0
23:16     0
15:0      sequence number, counting packets per client
========  ===========================================================

The blocks are packed little-endian: block *i* occupies bits 68i+67:68i of a
2,176-bit vector whose bits 7:0 are payload byte 0.

The wide client's packet *n* goes to port *n* mod 4. Because 32 is 2 mod 10,
block 0 of successive wide packets falls on lanes 0, 2, 4, 6, 8 in turn, and
the sequence number cannot tell which (65,536 × 32 leaves remainder 2 modulo
10), so the first lane travels in the control word and playout starts on it.

Timebase
--------

The timebase ``tb`` is a 56-bit count in the engine domain: bits 55:24 count
lane clocks (6.25 ns) and bits 23:0 are a fraction. It advances every engine
cycle by an increment whose nominal value is 3.2 (``TB_INC_NOM``). Packets carry
bits 55:24 as their timestamp. The selected reference only steers the increment
through a frequency-locked loop, so the count never steps.

Stamp conversion
~~~~~~~~~~~~~~~~

The lane domain publishes its lane-clock count to the engine through a
Gray-coded counter. The engine keeps a filtered offset between that count and
the timebase and converts a record's 16-bit stamp to a timebase value as
``ts = tb_int - (lane_now - stamp) + offset``, where ``lane_now - stamp`` is
taken modulo 2\ :sup:`16`. The constant latency from the pins to the stamp is
included in the offset.

Jitter buffer
-------------

The buffer has sixteen banks of 1,536 by 72 bits, each six PDPW16KD blocks
(512 by 36), 96 in all, holding 24,576 blocks or 768 packet slots. Four banks
side by side make a 288-bit group word that holds four blocks, and a packet is
eight words in one group. Slot *p* lives in group *p* mod 4 at words
8(*p* div 4) to 8(*p* div 4)+7.

A RAM word holds four 72-bit entries, entry *b* in bits 72b+71:72b as
``{meta[3:0], blk}``. The 32 metadata nibbles of a packet, block *i*'s nibble
being bits 4i+3:4i, form a 128-bit field: bits 15:0 hold the sequence number,
bits 47:16 the timestamp and bits 51:48 the first lane; the rest are zero. So
word 0 carries the sequence number, words 1 and 2 the timestamp and word 3 the
first lane.

A narrow client *c* owns the region of 76 slots starting at slot 76c. The wide
client owns all 768 slots.

Slot addressing
~~~~~~~~~~~~~~~

Each client has a playout pointer: the slot being played (``play_slot``) and
the sequence number due there (``due_seq``). A packet with sequence *s* is
placed at distance ``d = (s - due_seq) mod 65536`` ahead of the pointer, in slot
``base + (play_slot - base + d) mod region``. The 16-bit wrap therefore never
moves a packet. In wide mode the pointer starts with slot and sequence number
equal modulo 4, so packet *n* lands in group *n* mod 4, its own port, and the
four ports never meet on one group.

Slot-state table
~~~~~~~~~~~~~~~~

A 768-entry table beside the banks holds a full bit per slot. A commit sets it,
playout clears it once the slot has been read, and a mode change or an engine
reset clears every entry. A slot plays as data only if it is full and its stored
sequence number equals ``due_seq``. Otherwise it plays as 32 blocks of
``BLK_LOST``.

Packet verdicts
~~~~~~~~~~~~~~~

================  ==========================================================
Verdict           Case
================  ==========================================================
accept            ``d`` < region and the slot is not full: written and marked
late              ``d`` ≥ 32768, the packet is behind the pointer: dropped
duplicate         the slot is full: dropped, the slot is left unchanged
beyond            region ≤ ``d`` < 32768, too far ahead: dropped
reacquire         see below: the region is flushed and the pointer reloaded
================  ==========================================================

A packet for a client that is not enabled, or that is narrow traffic in wide
mode or the reverse, is counted as misdirected by the decapsulator and never
reaches the buffer.

Acquisition and reacquisition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A client starts unacquired. Its first good packet sets ``due_seq`` to the
packet's sequence number and ``play_slot`` to the region base (wide: base plus
the sequence number mod 4) and is written there. Playout then holds the client
until the timebase reaches the packet's timestamp plus the setting and starts
playing on that edge.

After a long outage the playout pointer can drift far enough that every
arriving packet is late, and after a far-end restart every packet can be
beyond. Four consecutive dropped late or beyond packets of one client, each
within 32 of the previous one's sequence number and with no accepted packet
between, make the fourth a reacquire: the client's region is flushed, the client
returns to unacquired, and that packet starts it again.

Playout
-------

Each playout unit keeps, per client, a numerically controlled oscillator in
egress lane clocks. Record *k* of a lane starts at egress lane clock
``floor(phase_k)``, and ``phase_{k+1} = phase_k + period``, with ``period`` in
unsigned 8.24 fixed point, nominally 50 and held between 49 and 51. In wide mode
unit 0 drives all ten lanes, which start the ten records of a group together,
and block *i* of a packet goes to lane ``(first_lane + i) mod 10``.

The engine and egress clocks come from PLL A (5 engine cycles are 16 lane
clocks), so the engine knows every egress lane clock. Its egress lane-clock
count ``lc_eg`` is ``floor(3.2 c)`` at engine cycle *c* since the common-phase
release, and it converts an egress start to the timebase as
``tb_int + (start - lc_eg)``.

Recovery loop
~~~~~~~~~~~~~

Block 0 of a packet is due at its timestamp plus the setting. When block 0 of
a data slot has been scheduled, the unit forms the error
``e = start_tb(block 0) - (ts + delay)`` in lane clocks (signed, 24 bits) and
updates

.. code-block:: text

   integ  = integ + ki * e
   period = 50 - (kp * e + integ)      (clamped to 49 .. 51)

with ``kp`` and ``ki`` unsigned 0.18 fixed point and ``integ`` signed 8.24,
products rounded toward minus infinity. The defaults are kp = 2^-7,
ki = 2^-11 in narrow mode and kp = 2^-4, ki = 2^-8 in wide mode, which place
both closed-loop poles near 0.875 per packet. Lost slots give no error and leave
the loop unchanged.

Egress
~~~~~~

Playout hands each record to its egress lane as ``{start, blk}``, where
``start`` is the 16-bit egress lane-clock count at which the marker's first bit
must leave the pin. The egress lane crosses it into the egress domain through a
small dual-port RAM and serializes it four bits a cycle into the ODDRX2F
bridge. Before acquisition and while a client is disabled its lane sends
``BLK_LOST`` records at the nominal period.

Clocks
------

=============  ===================  ==========================  ============
Clock          Frequency            Source                      Logic
=============  ===================  ==========================  ============
clk_engine     50 MHz               PLL A (oscillator)          core
clk_egress     160 MHz edge,        PLL A                       egress lanes
               80 MHz divided
clk_eg_fwd     160 MHz, 90°         PLL A                       forwarded
                                                                egress clock
clk_eth_tx     125 MHz and 90°      PLL B (oscillator)          MAC transmit
clk_sdram      100 MHz and shifted  PLL B                       SDRAM
clk_rx0..3     125 MHz              RGMII RXC pins              MAC receive
clk_lane       160 MHz edge,        forwarded clock pin         lane receive
               80 MHz divided
osc            25 MHz               pin                         PLL reference
ext_ref        10 MHz               pin                         reference
=============  ===================  ==========================  ============

Resets
------

Every clock domain has its own active-low reset, synchronized to its clock. The
resets of clk_engine and clk_egress are released only at their common phase,
once every 100 ns (5 engine cycles, 8 divided egress cycles). A reset of one
side of a pointer crossing resets both sides: the domain being reset holds its
side in reset and asserts a request that the other side sees through a
synchronizer, clears its pointer and acknowledges, and no transfer is accepted
on either side until both have left reset. No port accepts a transfer while the
logic behind it is in reset.

Unit boundaries
---------------

``ple_top`` holds the pins, the speed bridges, the PLLs and the reset
synchronizers, and instantiates ``ple_core``, which holds every unit below.
Every unit's ports are in the engine domain unless a clock is named. The
handshakes are valid/ready: a beat moves on a cycle with both high.

Lane side (``lane_ingress``, ``lane_egress``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  ============================================
Port                Dir    Width  Meaning
==================  =====  =====  ============================================
lane_bits[10]       in     4      clk_lane, IDDRX2F nibble, bit 0 earliest
bb_*                out           block bus, see `Block bus`_ (no back-pressure)
lane_live           out    10     lane is live
lane_sticky[10]     out    4      clk_lost, frame_err, period_err, deskew_err
lane_clear[10]      in     4      write-one-to-clear pulses
eg_valid[10]        in     1      record for egress lane
eg_ready[10]        out    1      room in the lane's crossing RAM
eg_start[10]        in     16     egress lane clock of the record start
eg_blk[10]          in     68     the record's block
eg_lc               out    16     egress lane clocks since the common-phase
                                  release, ``floor(16c/5)`` at engine cycle c
tx_bits[10]         out    4      clk_egress, ODDRX2F nibble, bit 0 earliest
==================  =====  =====  ============================================

Playout hands a record over at least 64 and at most 160 lane clocks before its
start. The egress lane places the marker's first bit on the pin exactly at
``start``, the bridge latency included.

Encapsulator to MAC, MAC to decapsulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame moves as 32-bit words from the destination address to the last payload
byte, byte 0 in bits 7:0. Preamble, FCS and gap are the MAC's.

==============  =====  =======================================================
Signal          Width  Meaning
==============  =====  =======================================================
tx_data         32     frame word, engine domain, into the MAC's FIFO
tx_valid        1
tx_ready        1      MAC FIFO has room
tx_last         1      last word of the frame
tx_bytes        3      bytes valid in the last word, 1 to 4
rx_data         32     frame word, engine domain, out of the MAC's FIFO
rx_valid        1      no back-pressure: the decapsulator takes a word a cycle
rx_last         1
rx_bytes        3
rx_good         1      on the last word: FCS good, no receive error, length
                       at least 64 bytes
==============  =====  =======================================================

The MAC's engine-side ports and its GMII-side ports (8 bits at 125 MHz with
enable and error, towards the RGMII bridge in ``ple_top``) are on opposite
sides of its FIFOs.

Decapsulator to jitter buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each decapsulator commits a whole packet, after the MAC has reported a good
FCS, as eight consecutive beats on its write port:

==============  =====  =======================================================
Signal          Width  Meaning
==============  =====  =======================================================
jw_valid        1
jw_ready        1
jw_sop          1      word 0
jw_eop          1      word 7
jw_client       4      valid with word 0
jw_seq          16     valid with word 0
jw_data         288    RAM word, metadata nibbles already in place
jv_valid        1      one pulse per packet, after its word 0 was taken
jv_verdict      3      ``jverdict_e``
==============  =====  =======================================================

Jitter buffer to playout
~~~~~~~~~~~~~~~~~~~~~~~~

Each playout unit *u* reads the slot at its client's pointer one word at a
time. A read with ``rd_last`` set is the slot's last: it clears the slot's full
bit and advances the pointer. Responses return in request order on one shared
bus, a fixed number of cycles after the grant.

==============  =====  =======================================================
Signal          Width  Meaning
==============  =====  =======================================================
rd_req[10]      1      unit u asks for a word
rd_word[10]     3      word of the slot
rd_last[10]     1      last read of this slot
rd_gnt[10]      1      request taken
rsp_valid       1
rsp_unit        4
rsp_word        3
rsp_data        288
rsp_ok          1      slot full and stored sequence number equals due_seq
client_acq      10     client has a pointer
client_restart  10     one-cycle pulse when a client is flushed
==============  =====  =======================================================

Playout to the egress lanes uses ``eg_*`` above. The timebase gives ``tb`` (56
bits) to every unit.

Host register bus
~~~~~~~~~~~~~~~~~

The USB FIFO bridge turns host commands into single register accesses:
``rb_addr`` (16 bits, byte address, 32-bit aligned), ``rb_wr``, ``rb_rd``,
``rb_wdata``, and back ``rb_rdata`` with ``rb_ack``, one access outstanding.
