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

The engine makes two blocks of its own. Both carry the IEEE 802.3 clause 49
local fault ordered set (sync header 01, block type 0x4B, 0x01 in the fourth
octet) with the line-code fault bit clear.

==============  =====  ===================================
Block           valid  Use
==============  =====  ===================================
``BLK_LOST``    1      lost packet, idle egress record
``BLK_FILL``    0      dead-lane fill
==============  =====  ===================================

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
the ten lanes. Groups are aligned by arrival time. The reference of a group is
the record of the lowest-numbered admitted lane (the lowest-numbered lane with
a record while none is admitted), and the deskew window reaches 8 lane clocks
either side of its start, both ends included. A lane whose record falls
outside the window is flagged (``deskew_err``) and treated as dead. The
reference is not chosen by majority, so when the reference lane alone is 9
lane clocks off, the other nine lanes are flagged and the group is nine tenths
fill. When wide mode starts, the deskew drops every record until the crossings
have held none for three engine cycles (64 at most), so that a record left
over from narrow mode never meets one of the next period in the first group.

Dead-lane fill
~~~~~~~~~~~~~~

In narrow mode a dead lane is replaced in the engine domain by fill blocks
(``BLK_FILL``, valid low) at the nominal rate. The fill slots continue the
lane's record starts, 50, 100, 150 lane clocks of the timebase after the stamp
of its last block, and each fill block is stamped with its slot. A fill block is
made 40 lane clocks after its slot, and only if the lane is still dead then. A
returning lane turns live about 15 lane clocks after the start of its first
delivered record, so that record never finds its own slot already filled, and
the client's stream keeps exactly one block per record period. A slot found
more than 256 lane clocks late restarts the slots from the current timebase.

The slots run at exactly 50 lane clocks while a client at 100 ppm drifts by one
lane clock every 200 records. An outage shorter than about 5,000 records (1.5
ms) therefore keeps the block count exact. After a longer one the stream can
gain or lose one block, and the loop removes the step of one period.

In wide mode a dead lane is filled in step with the live lanes: every group that
the live lanes deliver carries one fill block in the dead lane's place, and the
group stamp comes from the lowest-numbered live lane. Records that reached the
engine while a lane was live are delivered even if the lane dies before their
group is assembled. Nominal-rate fill is used in wide mode only when every lane
is dead. The group count is then not kept exact: it can gain one group, and
the loop removes the step. A returning lane is readmitted only at a group boundary, once four
consecutive records of it have fallen inside the deskew window, so the first
eight records after its return are replaced by fill.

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
23:17     0
16        wide: 1 in the wide client's packets, 0 in a narrow client's
15:0      sequence number, counting packets per client
========  ===========================================================

The blocks are packed little-endian: block *i* occupies bits 68i+67:68i of a
2,176-bit vector whose bits 7:0 are payload byte 0.

The wide client's packet *n* goes to port *n* mod 4. Because 32 is 2 mod 10,
block 0 of successive wide packets falls on lanes 0, 2, 4, 6, 8 in turn, and
the sequence number cannot tell which (65,536 × 32 leaves remainder 2 modulo
10), so the first lane travels in the control word and playout starts on it.

Rates and port load
~~~~~~~~~~~~~~~~~~~

The 32 blocks take 272 bytes, and with the header, FCS, preamble and gap a
packet is 326 bytes (2,608 bits) on the wire. Every port runs at 1,000 Mb/s.

=====================  ======================  ===================================
Traffic                Rate                    Load of one port
=====================  ======================  ===================================
one narrow client      100 k packets/s         260.8 Mb/s, 26.1%
three narrow clients   300 k packets/s         78.2% (78.26% for clients 200 ppm
                                               fast against the oscillator)
four narrow clients    400 k packets/s         104.3%, not allowed
wide client            1 M packets/s           652 Mb/s on each port, 65.2%
full port              383,436 packets/s       100%, which is 12.27 M blocks/s
=====================  ======================  ===================================

Four full ports deliver 49.1 M blocks/s to the jitter buffer, which is the
write rate it is sized for below.

Narrow clients are pinned to ports by ``CLIENT_PORT``. An encapsulator has
three channels, so at most three enabled narrow clients may share a port, and
ten clients fit as 3, 3, 2 and 2. Channels are given one a cycle, to the
lowest-numbered client that waits, and a client keeps its channel until it is
disabled or the mode changes. Its sequence numbers start at 0 when it gets the
channel. A fourth enabled client on a port (the highest-numbered of four
enabled together) gets no channel, none of its packets are sent, and bit 1 of
its playout status word +5 is set while the port's three channels serve other
clients. A client that is disabled gives up its channel, and no channel is
given to any client for the 1.31 ms hold-off that follows (Meeting rules), so a
client waiting for that channel gets it then. Its bit 1 reads 0 from the
release on, because a channel is free. Moving an enabled client to another
port releases its channel like a disable, and the hold-off follows (`Meeting
rules`_). On receive the decapsulator does not check the
port, so a packet that the network returns on another port is still accepted.

The wide client is striped. Every encapsulator counts the whole wide packet
stream and sends packet *n* only if *n* mod 4 is its port number. All four start
counting on the same block because their channel grant depends only on the
configuration and the hold-off. With 1 M packets/s, each port carries 250 k packets/s.

UDP over IPv4
~~~~~~~~~~~~~

In the later form the two labels (8 bytes) are replaced by an IPv4 header (20
bytes, no options) and a UDP header (8 bytes), and the EtherType is 0x0800. A
packet is then 346 bytes on the wire and 322 bytes from the destination address
to the last block. Three narrow clients load a port to 83.0% and the wide
client to 69.2%. A full port delivers 361,272 packets/s (11.56 M blocks/s), so
the buffer's write demand falls.

The decapsulator accepts both forms and tells them apart by the EtherType. For
the UDP form it checks version and header length (0x45), that the packet is not
fragmented, protocol 17, the destination address, the header checksum and a
total length of 308 bytes, and it takes the client from the UDP destination
port less a base port, in place of the pseudowire label. The control word,
timestamp and blocks follow the UDP header unchanged, 20 bytes later than in
the label form. Because 20 is a multiple of 4, the payload keeps its byte lane
within the 32-bit frame words, and the block unpacking is unchanged. Only the
header capture (50 bytes instead of 30), the field checks and the checksum
adder grow.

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

Frequency-locked loop
~~~~~~~~~~~~~~~~~~~~~

The increment has 24 fraction bits, so its nominal value 53,687,091 is 3.2
lane clocks truncated by -3.7 ppb, and one LSB is 0.0186 ppm. At the end of every
monitor window of 262,144 engine cycles (5.24 ms) the timebase compares the
selected reference's edge count, scaled to lane clocks, with its own advance
over the window, which is exactly the increment times the window because the
increment only changes at window ends. It then moves the increment by a quarter
of the difference. With the oscillator selected it moves it by the whole
difference back to nominal. Either way the move is limited to 2,048 LSB (38.1
ppm) per window, a slew of 7.28 ppm/ms.

====================  ========  ====================  ===================
Reference             Edge      Edges per window      One edge
====================  ========  ====================  ===================
oscillator            25 MHz    131,072               7.63 ppm
external input        10 MHz    52,428.8              19.07 ppm
forwarded clock       80 MHz    419,430.4             2.38 ppm
(divided lane clock)
====================  ========  ====================  ===================

The count of a reference is quantized to one edge, so the measured rate dithers
by that much from window to window. The quarter gain filters the dither, and
every move stays within the 2,048 LSB limit. Leaving the dither aside, a change
to a reference 200 ppm away comes within 1 ppm after 19 windows (100 ms), and a
return from 500 ppm to the oscillator takes 14 windows (73 ms).

Clock monitors
~~~~~~~~~~~~~~

Seven clocks are monitored: the oscillator, the external reference, the divided
lane clock and the four receive clocks. Each runs a 6-bit counter in its own
domain, which crosses to the engine as a Gray code. The engine adds the steps
over the window and keeps an activity check.

==========  ==================================================================
Flag        Meaning
==========  ==================================================================
present     a count step was seen in the last 64 engine cycles (1.28 µs)
in range    the clock was present at the start of the last window and
            throughout it, and the window's count is within 500 ppm and one
            edge of nominal. It falls at once with present.
lost        sticky. Set when present and in range, both true in the previous
            cycle, are no longer both true. Cleared by a host write of one.
==========  ==================================================================

So a stopped clock is seen within 1.28 µs and a clock out of range at the end
of the window in which it left the range. A clock that returns is in range at
the end of the first whole window that it runs through, 5.24 to 10.5 ms later.

Reference selection
~~~~~~~~~~~~~~~~~~~

The selection follows the clock-source rules of the CMS tracker FED board
description ("Clock Sources"). A failed change keeps the existing source, and
loss of the source in use reverts to the oscillator. Unlike the FED, the engine
generates no reset on either event, because its reference only steers the
timebase increment.

* A source is usable when its monitor shows it present and in range. The
  oscillator is always usable.
* A write of ``REF_REQ`` selects the requested source on the next cycle if it is
  usable. Otherwise the old source is kept and the sticky ``fail`` flag is set.
* When the source in use stops being usable, the oscillator is selected on the
  next cycle and the sticky ``lost`` flag is set.
* A window's measurement is applied only if the selected source was in range
  for that window, so a window that failed the check never moves the increment.
  On the cycle that a source is lost, the window's measurement is already
  blocked by its in-range flag.

After a change or a loss the increment moves at most 2,048 LSB per window, so
clients see the new frequency as a ramp. The window (5.24 ms) is longer than the
longest setting (600 µs), so the playout disturbance of one move has ended
before the next move. A move of 38.1 ppm shifts the due times of the blocks
already in the buffer by at most 22.9 ns over one setting, and the recovery loop
follows that with a peak error of 0.022 lane clock (0.14 ns) in wide mode and
0.184 lane clock (1.15 ns) in narrow mode (linear loop, see `Delay budget`_).
The limit of 2,048 LSB is a rule for the timebase. A larger move per window
raises the slew term of the delay budget in proportion.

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
first lane. The buffer is written one entry at a time, so a write enables only
the bank of that entry in the addressed group, while a read takes the whole
288-bit word.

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

A 768-entry table beside the banks says whether each slot is full. A commit
fills a slot, playout empties it once the slot has been read, and a mode change
or an engine reset empties every slot. A slot plays as data only if it is full
and its stored sequence number equals ``due_seq``. Otherwise it plays as 32
blocks of ``BLK_LOST``.

The table is held in block RAM rather than in 768 flip-flops. A full bit per
slot in RAM does not fit the table's traffic, because one cycle can need two
reads, a fill and a clear of two different slots, and a flush of a whole
region:

=====================  ==========================  ==============================
Access                 Cycle                       Rate
=====================  ==========================  ==============================
verdict read           table stage, address in     at most one in seven cycles
                       the slot stage
playout read           three cycles after the      up to one a cycle
                       grant
fill                   apply                       at most one in seven cycles
clear by a last read   the cycle after the grant   up to one a cycle, also in an
                                                   apply cycle
region flush           acquire, disable, mode      any cycle, 76 or 768 slots,
                       change, engine reset        all regions on a mode change
=====================  ==========================  ==============================

An EBR has two ports and a distributed RAM one write port, so the table is
built so that only the fill writes it. A 34-bit entry per slot holds:

==========  =====  ============================================================
Field       Bits   Meaning
==========  =====  ============================================================
valid       1      written by a fill, zero after configuration or a scrub
wide        1      the mode at the fill
generation  16     the client's generation at the fill
seq         16     the packet's sequence number
==========  =====  ============================================================

A slot at distance *d* from its client's pointer is full if its entry is
valid, its mode is the current one, its generation is the client's current
one and its sequence number is ``due_seq + d`` (mod 65,536). A flush steps the
client's 16-bit generation, and a mode change or an engine reset steps all
ten, so a flush is one register write in any cycle. A fill in the same cycle
as a flush of its client takes the new generation and survives it. A last
read empties the slot without a write, because the pointer and ``due_seq``
both move past it. The slot's distance becomes region-1, while its stored
sequence number is now ``due_seq - 1``. The verdict compares the stored
number with the packet's own (the slot is full exactly when it holds that
packet), and playout compares it with ``due_seq``.

Two copies of the table take the same writes, one read by the verdict and
one by playout, and each is 768 by 34 bits in two DP16KD. The playout copy
is read a cycle after the bank, from the registered slot number, and its
entry is judged with the generation of the bank's cycle. No fill of that
slot can land in between, so the result is the one the bank's cycle would
give, and the read grant's timing loop does not reach the RAM. The generations
are kept through an engine reset, since the RAMs keep their entries too. The
RAMs are empty after configuration, so the generations may start anywhere.

An entry that no longer counts would count again once its client's
generation comes round (65,536 flushes, at least 1.31 ms at one a cycle) or
once its sequence number matches again (196,608 packets wide, 1,245,184
narrow, as under `Stale slots`_). A scrubber therefore walks the slots and
writes zero into every valid entry that no longer counts. It reads through
the verdict's copy in cycles when the verdict does not, registers the entry,
checks it against a snapshot of its client's generation and pointer taken in
the read cycle, and writes when no fill does. A fill between the read and
the write makes it read the slot again. A slot takes three cycles, four
when it is written, and at most 14 with every wait and one retry, so a lap
takes at most 10,752 cycles (215 µs), far inside either limit.

The RAM gives an undefined word when one address is read and written on one
edge, so:

* A fill never meets the verdict's read, since one verdict is in flight, nor
  the playout read of its own client, whose reads are held off while the
  verdict is in flight.
* The scrubber does not write in the cycle in which the verdict's read takes
  its address, nor in a cycle in which the playout read of an acquired client
  takes the scrubbed slot's address. The read of a client that is not
  acquired is not used.

The unit bench keeps a reference full bit per slot and compares it with every
table read whose result the buffer uses, and it fails on any read and write
of one address on one edge.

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
reaches the buffer. The wide bit of the control word tells the two apart,
because the wide client and narrow client 0 share a label. A narrow packet
whose first lane is not 0 is misdirected too.

Acquisition and reacquisition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A client starts unacquired. Its first good packet sets ``due_seq`` to the
packet's sequence number and ``play_slot`` to the region base (wide: base plus
the sequence number mod 4) and is written there. Playout then holds the client
until the timebase reaches the packet's timestamp plus the setting and starts
playing on that edge.

After a long outage the playout pointer can drift far enough that every
arriving packet is late, and after a far-end restart every packet can be late
or beyond. Four counted drops of one client in a row, each within 32 of the
previous one's sequence number and with no accepted packet between, make the
fourth a reacquire: the client's region is flushed, the client returns to
unacquired, and that packet starts it again.

Packets that reordering held behind the acquiring packet, and late copies of
accepted packets, must not restart a client whose stream arrives in time. The
buffer therefore keeps two values for each client, the newest accepted sequence
number (``newest``) and how far it lies ahead of the acquiring packet
(``span``, at most 2 × region - 1). The acquiring packet sets ``newest`` to its
own number and ``span`` to 0. An accepted packet leaves both alone when
``newest`` is 1 to region-1 ahead of it and less than a region ahead of the
pointer. Otherwise it adds its distance ahead of ``newest`` to ``span``, which
stops at its limit, and becomes ``newest`` itself. A dropped packet with
sequence number *s* counts as follows.

===============================================================  ===================
Dropped packet                                                   Counted
===============================================================  ===================
beyond                                                           yes
late by more than a region (``d`` < 65,536 - region)             yes
late by at most a region, ``newest`` not yet played              no, the run goes on
late by at most a region, ``(newest - s) mod 65536`` ≤ ``span``  no, the run goes on
any other late packet                                            yes
duplicate                                                        no, the run goes on
===============================================================  ===================

``newest`` is not yet played while it is 0 to region-1 ahead of the pointer,
and a packet at the started slot of the pointer is late by zero. Packets after
an outage are newer than every accepted one, and a far-end restart sends
packets that are beyond, more than a region late, or older than the acquiring
packet once that packet has played, so both are still recovered. At start-up
only the packets older than the acquiring one are lost.

A disabled client's region is flushed and the client stays unacquired. A
packet for a disabled client, for a client number above 9 or for a narrow
client in wide mode gets the verdict beyond and is counted by the buffer as
misdirected. So does a packet whose wide bit (``jw_wide``) is not the mode at
its verdict. The decapsulator stages only packets of the mode in force when
their frame ends, but a packet staged before a mode change can reach the
buffer after it, or have its verdict cancelled by the change and run again.

Meeting rules
~~~~~~~~~~~~~

The Murphi models (``model/murphi``) found four places where a commit and
playout can meet on one slot. The buffer follows these rules:

* A packet with distance 0 is late once the slot at the pointer has been
  started by a read of its word 0.
* While a port writes the slot at a client's pointer, a read of word *w* of
  that slot waits until the port has taken entry 4\ *w*\ +3, the last of the
  word. It is granted at most two cycles after the later of that beat and the
  request, so playout follows the commit a word at a time and loses no more
  than a few cycles to it.
* A flush ends every commit into the flushed slots, and the port's remaining
  beats of that packet are dropped.
* A last read clears the full bit and advances the pointer only if word 0 of
  the same slot was read since the pointer last moved. Otherwise it returns
  ``rsp_ok`` low and changes nothing.

The sequence rules cannot tell a far end that restarts quickly, with sequence
numbers inside the window that its old stream still holds, from that old
stream. The old packets then play in place of the new ones until the window
drains. The rule for this is on the sending side. After an engine reset the
encapsulators give no channel to any client for 65,536 engine cycles
(1.31 ms), longer than the 768 µs lap of the wide region, so they build and
send no packet in that time. One counter in the engine serves all four, so in
wide mode every encapsulator still takes its channel on the same block. By
the time the first new packet arrives, the far end has played every slot of
the old stream, so the new packets are either accepted or make the client
reacquire. The hold-off also follows power-up. A far end that does not hold
off this way still loses its first packets after a quick restart.

The same hold-off follows every channel that the configuration takes away: a
client disabled or moved to another port, or a mode change. No encapsulator
gives a channel in the cycle of the release, even when the same write asks for
one on another port, and the counter restarts in the cycle after it. So no
encapsulator gives a channel to any client until 65,536 engine cycles after
the last such release, and a client enabled again at once starts its new
stream at sequence 0 only after the far end has played its old one out.
Channels that their clients keep are not touched, so the other clients
send on. In wide mode the four encapsulators release on the same cycle and
still take their channels on the same block.

Buffer latencies
~~~~~~~~~~~~~~~~

A verdict is applied seven cycles after its entry 0 is selected, and
``jv_valid`` pulses the cycle after entry 0 is taken. A read response leaves
six cycles after its grant, and ``rsp_ok`` of words 1 to 7 follows word 0 of
the same slot, so playout reads word 0 first. One unit never gets grants on
two consecutive cycles, and it gets none in the second cycle after a last read
that advances its pointer, nor in the cycle after a verdict that gives the slot
at its pointer to a port (an acquisition, or an accept at distance 0). ``jw_ready`` and ``rd_gnt`` are low during an engine reset,
in the first cycle after it and in the cycle after a mode change.

A packet is late once word 0 of its slot has been read, and playout reads
word 0 at most 620 lane clocks (3.9 µs) before the slot's first record leaves
the egress pins in narrow mode and 315 lane clocks (2.0 µs) in wide mode. A
lane holds three words and asks for the next one when it hands over the
record that empties a word, at most 160 lane clocks before that record
starts. The next slot's block 0 then follows 9 records later in narrow mode
and 3 groups later in wide mode.

A frame's verdict comes at most 2.35 µs after its last byte at the receive
pins. Of this, 1.67 µs read the frame out of the MAC and up to 0.42 µs wait for
the verdicts of the other three ports. The MAC passes on only whole frames and
reads them out at one word a cycle, so a frame of 1,522 bytes or more just
ahead on the same port (380 words, the most that the MAC keeps of a frame)
holds the next frame's verdict up to 5.0 µs longer. To be played, a packet must
therefore reach the receive pins at least 6.3 µs (narrow) or 4.4 µs (wide)
before block 0 is due, and 11.3 µs or 9.4 µs behind a frame of that length.
These figures are derived from the pipeline.

Sizes and rates
~~~~~~~~~~~~~~~

=============================  ==============================================
Quantity                       Derivation
=============================  ==============================================
24,576 blocks                  16 banks × 1,536
768 slots                      24,576 blocks over 32 a packet
768 µs (wide)                  24,576 blocks at 32 M blocks/s
76 slots, 760 µs (narrow)      the largest region that ten clients can own,
                               760 of the 768 slots, 2,432 blocks at
                               3.2 M blocks/s
600 µs setting                 60 slots narrow (100 k packets/s), 600 slots
                               wide (1 M packets/s)
headroom at 600 µs             16 slots (160 µs) narrow, 168 slots (168 µs)
                               wide, for network jitter and reordering
=============================  ==============================================

The buffer must take writes from four full ports, 49.1 M blocks/s, while
playout reads 32 M blocks/s. That is 81.1 M block accesses a second, or 1.62
per engine cycle, across the whole die. A full port writes 0.245 entries (72
bits) a cycle against one a cycle on its write port, and all playout reads 0.16
words (288 bits) a cycle against one a cycle on the return bus. Conflicts
therefore cost a few cycles of staging in the crossbar and never throughput.

In wide mode port *k* writes only group *k*. Packet *n* leaves on port *n* mod
4 and lands in slot ``play_slot + (n - due_seq) mod 65536``, taken modulo 768.
The pointer starts with ``play_slot`` and ``due_seq`` equal modulo 4 and
advances both by one, and 65,536 and 768 are multiples of 4, so the slot is
always equal to *n* modulo 4 and its group is *k*. This holds as long as the
network returns each packet on the port it left from. A packet that returns on
another port still reaches its slot through the 4 by 4 crossbar, but it may then
meet another port on one group and wait a few cycles.

Sequence wrap
~~~~~~~~~~~~~

A slot taken directly as the sequence number modulo 768 fails at the wrap,
because 65,536 = 85 × 768 + 256. Sequence 65,535 would map to slot 255 and
sequence 0 to slot 0, so at a 600 µs setting, with about 600 packets waiting,
packets 0 to 255 would overwrite packets 65,280 to 65,535 before they are
played. Addressing relative to the playout pointer removes the problem, because
the distance ``(s - due_seq) mod 65536`` is taken before the region modulus and
never exceeds the region for an accepted packet. The wrap then never moves a
packet.

Stale slots
~~~~~~~~~~~

A slot comes due once per lap of its region. Its stored sequence number equals
the due one again after *L* laps, where *L* × region is a multiple of 65,536.

==========  ======  ==========  ===================  ================
Mode        Region  Laps        Packets              Time
==========  ======  ==========  ===================  ================
wide        768     256 laps    196,608              196.6 ms
narrow      76      16,384      1,245,184            12.45 s
==========  ======  ==========  ===================  ================

If a port is down for longer than that, its slots still hold packets of an
earlier lap whose sequence numbers match. The slot-state table removes the
alias. A slot is empty once it has been played, and the scrubber clears its
entry within a lap of the scrubber, so a slot that no packet has refilled
since plays as 32 blocks of ``BLK_LOST`` however long the port has been down.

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
``e = start_tb(block 0) - (ts + delay + 0.5)`` in lane clocks, signed 24.8
fixed point (32 bits, saturated). ``start_tb`` takes its eight fraction bits
from bits 23:16 of the timebase, and it converts the start with the exact
egress count, ``eg_lc`` plus the fraction ``floor(256 (c mod 5) / 5) / 256``
that ``eg_lc = floor(16c/5)`` drops at engine cycle *c* (the unit reads
*c* mod 5 from ``eg_lc`` mod 16, which is 0, 3, 6, 9 or 12). The half lane
clock centres the target, because a timestamp is the whole lane clock at or
before the record start. It then updates

.. code-block:: text

   integ  = integ + ki * e
   period = 50 - (kp * e + integ)      (clamped to 49 .. 51)

with ``kp`` and ``ki`` unsigned 0.18 fixed point, ``integ`` signed 8.24 and
saturated, and products rounded toward minus infinity. The defaults are
kp = 2^-7, ki = 2^-11 in narrow mode and kp = 2^-4, ki = 2^-8 in wide mode,
which place both closed-loop poles near 0.875 per packet.

A lost slot gives no error. It leaves ``integ`` unchanged and sets
``period = 50 - integ``, dropping the proportional term, so that during a long
outage playout runs at the client's learned rate. Holding the last period
instead keeps up to one lane clock of proportional correction (156 ppm in
narrow mode), which drifts past the region's spare 160 µs within the 13 s
narrow outage of R2. The eight fraction bits of ``e`` are needed for the same
case, because an integer error resolves the integral only to about 10 ppm.
After a reacquisition the integral is kept and the proportional term dropped.

An error larger than one block (5 lane clocks wide, 50 narrow) is a phase
step, not a rate error: the integral is held and the period runs exactly one
lane clock short or long, ``period = 50 - (integ + 1)`` for a late block and
``50 - (integ - 1)`` for an early one, clamped to 49 to 51, until the error is
back within one block. Such a step arises when a wide client acquires on a
packet of start-up fill, whose stamps lie on the lane side's own 50-clock grid
rather than the client's. Without the hold the integral stores the area of the
step and gives it back as an undershoot of about 5 lane clocks. In the unit
the step goes through the shared multiplier (0.5 times an error of 2.0), so it
adds no level to the adder path.

Lane block store
~~~~~~~~~~~~~~~~

Response words are not sent to the lanes. They are written into one block
store next to the buffer's return bus, and each lane fetches only the block it
plays next. The store (``playout_store``) has four banks of 64 by 68 bits, one
for each block position of a word, in eight PDPW16KD, and gives every lane four
word slots. Block *b* of a word for lane *l* in slot *s* goes to address
``{l, s}`` of bank *b*. In wide mode one word carries blocks for four lanes, so
each bank is written at its own lane's address in the same cycle.

A lane keeps the control of its three words (lost, single, skip) and a queue
of two fetched blocks. While one of its words has a block not yet fetched and
the queue has room, it requests a fetch of the next block in order. The store
grants the lowest-numbered requesting lane that has no fetch in flight, one
lane a cycle, reads the four banks at ``{lane, slot}`` and returns the selected
block to all lanes, tagged with the lane, three cycles after the grant. A lane
is ready for a record while its queue holds a block. A block written to a
lane with an empty queue is ready two cycles later than it was with the whole
word held in the lane. After that a lane takes at most one block in 15 engine cycles (the
shortest record period of 49 lane clocks), and its next block is already
queued, so the refill, at most 13 cycles with all ten lanes asking at once,
never holds a record back.

With the word queues in the lanes, the 288-bit response word fanned out to ten
lanes across the die, and each lane held its three words in 816 flip-flops.
The store leaves each lane a queue of two blocks, 140 flip-flops.

Egress
~~~~~~

Playout hands each record to its egress lane as ``{start, blk}``, where
``start`` is the 16-bit egress lane-clock count at which the marker's first bit
must leave the pin. The egress lane crosses it into the egress domain through a
small dual-port RAM and serializes it four bits a cycle into the ODDRX2F
bridge. Before acquisition and while a client is disabled its lane sends
``BLK_LOST`` records at the nominal period.

Delay
~~~~~

The delay of a block runs from the start of its ingress record at the pins
(the first marker bit) to the start of its egress record at the pins, both read
on the timebase. It must equal the client's setting to within one block of that
client, 312.5 ns (50 lane clocks) narrow and 31.25 ns (5 lane clocks) wide,
whenever the client is playing data after the loop has settled. Because both
ends are read on the timebase, a change of reference changes the real time that
a setting takes, never the setting itself.

Start-up
  When a client is acquired, its unit reads the first slot's metadata and keeps
  sending ``BLK_LOST`` records. From 2,048 lane clocks before the due time
  (timestamp plus setting), each idle record starts 49, 50 or 51 lane clocks
  after the previous one, whichever brings the grid of 50 that follows it one
  lane clock closer to the egress lane clock whose converted timebase is the due
  time, and the first record closer than 25 lane clocks to that clock carries
  block 0. Block 0 therefore starts exactly on the due lane clock when the
  metadata are read at least 1,350 lane clocks (8.4 µs) before the due time, and
  otherwise on the nearest start that the period allows, at most 24 lane clocks
  off, as long as the metadata are read in time (below). If block 0 of
  the first slot is not in its lane 96 lane clocks before that start, the record
  goes out idle and block 0 takes the next one. At the first acquisition the
  loop starts from nominal with a zero integral, and after a reacquisition it
  keeps its integral (`Recovery loop`_). After an exact start the first data
  block is within the quantization terms below. After an engine reset or a mode
  change, the first record of any kind starts at least 224 lane clocks after
  the release.

  Records already handed over are not moved, so the 24-lane-clock bound needs
  the metadata to be read at least 190 lane clocks before the due time in
  narrow mode and 240 in wide mode, where block 0 can miss the first record.
  After a later read, or one after the due time, block 0 goes on the first
  record not yet handed over or on the one after it, 150 to 265 lane clocks
  after the read, and is late by that time less the lead. The loop then
  removes the error. These bounds follow from the 160-lane-clock hand-over,
  one record period and the 96-lane-clock lead for block 0.

  A first packet's metadata are read about 2.8 µs (450 lane clocks) after the
  last byte of its frame at the receive pins: 1.67 µs to read the frame out of
  the MAC, then its verdict, its 32 beats and the metadata words. The beats
  wait for every other port that commits into the same bank group, so the read
  can come up to 4.7 µs (750 lane clocks) after the last byte. The first
  packets of narrow clients meet this way, because every narrow region starts
  in group 0.

Loss
  A slot that is not full, or whose sequence number is not the due one, plays
  as 32 ``BLK_LOST`` records. It gives no error sample, and the period drops
  its proportional term (`Recovery loop`_), so the pointer keeps advancing at
  the client's learned rate. A packet that arrives out of order but within the
  headroom is placed by its sequence number and has no effect at all.

Recovery
  The first data slot after a loss gives the loop an error again, and the loop
  pulls the delay back. If the pointer has drifted so far that four packets in a
  row are late or beyond (`Acquisition and reacquisition`_), the client is
  reacquired and starts again as at start-up, back within one block from its
  first data block.

Dropped lane
  A dead narrow lane is filled at the nominal rate with timebase stamps, so the
  client keeps playing and its delay holds for the fill blocks. When the lane
  returns, its own stamps resume and the loop absorbs the difference of at most
  one record period. In wide mode the fill runs in step with the live lanes and
  the group stamps come from a live lane, so a dropped lane does not move the
  delay.

Record period
~~~~~~~~~~~~~

A client's offset shows in its record starts, which sit on whole forwarded lane
clocks. At 100 ppm the period is short or long by 0.005 lane clock a record, so
one period of 49 (fast) or 51 (slow) lane clocks appears every 200 records, which
is every 62.5 µs. With the forwarded clock 100 ppm off the other way, a client is
200 ppm from its lane clocks and the odd period appears every 100 records (31.2
µs). The period check accepts 49 to 51 lane clocks, so it passes every client
within its offset and fails on a missing, extra or misframed record. This check
and the clock-presence check follow the input link diagnostics of the DFEA Run
IIB upgrade design specification ("Link Clock", "Sync Bit Period"), whose error
bits are likewise kept until the host clears them.

Delay budget
~~~~~~~~~~~~

The delay error of a block is the sum of the terms below, in ns, with their
signed bounds. A negative error means the block leaves early.

====================  ==================================  ================  ================
Term                  Source                              Narrow            Wide
====================  ==================================  ================  ================
ingress stamp         the timestamp is the integer part   -3.12 to +3.12    -3.12 to +3.12
                      of the timebase at the sampling
                      edge, and the loop aims half a
                      lane clock after it
conversion filter     rule for the stamp conversion:      -1.56 to +1.56    -1.56 to +1.56
                      within 0.25 lane clock of that
                      integer part once settled
group skew            board assumption, the ten records   0 to 0            -12.50 to +12.50
                      of a group start within 2 lane
                      clocks of the stamp lane
egress conversion     ``start_tb`` to eight fraction      -0.02 to +0.02    -0.02 to +0.02
                      bits with the exact egress count
egress quantization   egress and ingress records start    -6.25 to +6.25    -6.25 to +6.25
                      on whole lane clocks (one lane
                      clock, 6.25 ns), taken against
                      block 0's start
loop residual         the loop's response to the whole-   -7.81 to +7.81    -7.50 to +7.50
                      lane-clock steps of its own error
                      (stamp and block 0's start), at
                      most one lane clock, plus the
                      period's proportional step over a
                      packet (0.25 lane clock narrow,
                      0.20 lane clock wide)
reference slew        one move of 38.1 ppm                -1.15 to +1.15    -0.14 to +0.14
                      (`Reference selection`_)
sum                                                       -19.93 to +19.93  -31.10 to +31.10
====================  ==================================  ================  ================

The narrow sum meets its 312.5 ns tolerance with a margin of 292.57 ns, and the
wide sum meets 31.25 ns with a margin of 0.15 ns. Two earlier forms of the
loop missed the wide tolerance on paper: with the target at ``ts + delay`` and
``start_tb`` converted with the integer ``eg_lc``, the sum was -39.20 to
+27.97 ns, 7.95 ns over on the early side. The exact egress count removes the
0 to 0.8 lane-clock ripple of the conversion (which also kept the integral
from learning the client's rate well enough for the 13 s narrow outage of R2),
and the half lane clock centres the stamp term. The margin is thin, and it
rests on the board's 2-lane-clock group skew and on the stamp conversion rule,
so the wide delay stays a risk until both are measured. The bit-exact model
and the testbench check every wide block against the tolerance. In the model's
wide runs at both offset extremes (``runs/model-long.md``) it
shows a worst block of 26.19 ns, inside the tolerance by 5.06 ns.

Clocks
------

PLL A makes every clock of the engine and egress side from the 25 MHz
oscillator, so 5 engine cycles are exactly 16 egress lane clocks, and PLL B
makes the Ethernet and SDRAM clocks. Their dividers and phases are listed in
``doc/pins.rst``.

==================  ========================  ===========================  =======================
Clock               Frequency and phase       Source                       Logic
==================  ========================  ===========================  =======================
clk_engine          50 MHz                    PLL A CLKOS2                 core, host, timebase,
                                                                           clock monitors
clk_egress_edge     160 MHz                   PLL A CLKOP (feedback)       egress edge clock
clk_egress          80 MHz                    CLKDIVF of clk_egress_edge   egress lanes
clk_eg_fwd          160 MHz, 90° (1.5625 ns)  PLL A CLKOS                  forwarded egress clock
clk_frame           10 MHz, +3.125 ns         PLL A CLKOS3                 common-phase search
clk_eth_tx          125 MHz                   PLL B CLKOP (feedback)       MAC transmit
clk_eth_tx_90       125 MHz, 90° (2 ns)       PLL B CLKOS                  RGMII TXC
clk_sdram           100 MHz                   PLL B CLKOS2                 SDRAM controller and
                                                                           its I/O registers
clk_sdram_pin       100 MHz, 180° (5 ns)      PLL B CLKOS3                 SDRAM clock pin
clk_rx[0..3]        125 MHz                   rgmii_rxc pins               MAC receive
lane_rx_clk         160 MHz                   forwarded clock pin          ingress edge clock
clk_lane            80 MHz                    CLKDIVF of lane_rx_clk       lane receivers
osc_clk             25 MHz                    pin                          PLL reference, monitor
ext_ref             10 MHz                    pin                          monitor, reference
==================  ========================  ===========================  =======================

PLL A's four outputs are all in use, and PLL B's as well. The VCO margin of PLL
A is given under `PLL A`_.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing uses one of three mechanisms: a dual-port RAM with Gray pointers
(``async_fifo``, or ``mac_fifo`` for whole frames), a Gray-coded counter
(``gray_sync``), or a two-flop synchronizer on a single quasi-static bit
(``sync_bit``). A pulse or event is never passed
through ``sync_bit`` directly. The source toggles a bit or counts, and the
destination detects the change.

The lane crossings use small dual-port RAMs, as the DFEA Run IIB upgrade design
specification does for its input links ("Link Deskew"). The bound of a Gray
crossing is the routed delay from the source's Gray register
to the first synchronizer flop, which must stay below the shorter of the two
clock periods so that at most one bit is in flight when it is sampled. The data
of a RAM crossing is written at least one source cycle before its pointer moves
and is read only after the pointer has passed the synchronizer. A ``sync_bit``
path must be shorter than the destination period. nextpnr does not report these
paths, so they are read from the routed design (`Crossing report`_).

=====================================  ===========  ===========  =======================  ============  ===================
What                                   From         To           Mechanism                Bound         Where
=====================================  ===========  ===========  =======================  ============  ===================
lane records with stamps               clk_lane     clk_engine   async_fifo, LUT RAM      12.5 ns       lane_ingress
lane-clock count for stamp conversion  clk_lane     clk_engine   gray_sync                12.5 ns       lane_ingress
lane clock monitor count               clk_lane     clk_engine   4-bit gray_sync          12.5 ns       lane_ingress
sticky error events                    clk_lane     clk_engine   toggle and sync_bit      20 ns         lane_rx
lane live status                       clk_lane     clk_engine   sync_bit                 20 ns         lane_rx
egress records                         clk_engine   clk_egress   async_fifo, LUT RAM      12.5 ns       lane_egress
late record count                      clk_egress   clk_engine   gray_sync                12.5 ns       lane_eg
egress period count                    clk_engine   clk_egress   gray_sync                12.5 ns       lane_egress
transmit frames                        clk_engine   clk_eth_tx   mac_fifo, EBR            8 ns          mac_tx
receive frames                         clk_rx[p]    clk_engine   mac_fifo, EBR            8 ns          mac_rx
FIFO reset handshake                   either side  other side   request and acknowledge  8 to 12.5 ns  async_fifo,
                                                                 through sync_bit                       mac_link
frame and error counts                 clk_eth_tx,  clk_engine   4-bit gray_sync          8 ns          mac_stats
                                       clk_rx[p]
edge counts                            monitored    clk_engine   6-bit gray_sync          8 to 20 ns    clk_monitor
                                       clocks
trace records                          clk_engine   clk_sdram    async_fifo, EBR          10 ns         trace
trace read-back                        both         both         async_fifo               10 ns         trace
SDRAM controller status                clk_sdram    clk_engine   sync_bit                 20 ns         trace
common-phase search                    clk_frame    clk_engine,  related, timed           3.125 ns      ple_resets
                                                    clk_egress                            each side
phase found                            clk_egress   clk_engine   sync_bit                 20 ns         ple_resets
PLL lock                               clk_egress,  clk_engine   sync_bit before use      20 ns         ple_core
                                       PLL B
egress hold                            clk_engine   clk_egress   sync_bit, changes 60 ns  12.5 ns       ple_resets
                                                                 after a boundary
domain reset requests                  clk_engine   other        asynchronous assert,     none          ple_resets,
                                                    domains      reset_sync release                     lane_ingress
serializer reset                       clk_engine   clk_egress   asynchronous, released   none          ple_resets,
                                                                 with the edge clocks                   fpga_lane_tx_bridge
                                                                 stopped
RXF#, TXE#, MDIO in                    pins         clk_engine   sync_bit                 20 ns         usb_bridge,
                                                                                                        mdio_master
USB data                               pins         clk_engine   sampled 80 ns after RD#  see USB       usb_bridge
                                                                 falls, stable by the     budget
                                                                 FIFO's timing
=====================================  ===========  ===========  =======================  ============  ===================

The egress lanes take their records through an ``async_fifo`` in LUT RAM, whose
read data reaches the serializer sooner than a block RAM's would at 80 MHz. A
record is handed over 64 to 160 lane clocks before its start, far more than
the few egress cycles of the pointer crossing.

A crossing with more than one bit in flight is safe only by a rule of its
source, and the testbench checks each rule in every top-level run
(``tb/tb_cdc.sv``, bound into the design):

* A ``gray_sync`` count holds, steps by one or clears to zero on every source
  edge. This covers the FIFO pointers and frame counts, the lane-clock count,
  the lane clock monitor count, the late record count, the MAC frame and error
  counts and the edge counts. The egress period count is ``eg_lc[15:4]``, which
  moves at most once per engine cycle because ``eg_lc`` grows by 3.2 a cycle. A
  count is cleared only inside the FIFO reset handshake, while the far side
  ignores it.
* A request of the FIFO reset handshake (``async_fifo`` and ``mac_link``) falls
  only after its acknowledge has come back through the synchronizer, so neither
  of the two bits changes before the other side has seen its last change.

Each check is seen to fail on a planted fault (``top-plant-cdc_gray`` and
``top-plant-cdc_link``). The two sticky-event toggles of a lane are independent
bits and need no rule beyond ``sync_bit``'s.

The egress serializers (their CLKDIVF and ODDRX2F resets) are reset from the
engine domain and cannot take a synchronizer, because their clock is the edge
clock. After the host reset, ``ple_resets`` stops both edge clocks through the
STOP inputs of their ECLKSYNCB buffers, releases the serializer reset 160 ns
later and starts the clocks again after another 160 ns. Every divider and
serializer therefore leaves reset with no clock edge near, and all of them
start on the same edge. The reset clears every stage of each ODDRX2F, so no bit
of a record cut by the reset leaves later, and the first nibbles taken when the
clocks run again are zero because the egress domain is still in reset. The testbench checks in every top-level run that the
reset falls only while both clocks are stopped (``top-plant-cdc_edge`` fails
on a planted fault). The row has no bound because the release is not timed
against a clock. The frame toggle has its own ``reset_sync`` on clk_frame.

Configuration registers live in the engine domain. A configuration bit that is
used in another domain is quasi-static and crosses through ``sync_bit``, and
the logic that uses it is flushed when it changes. The routed design has no
such crossing at present.

Crossing report
~~~~~~~~~~~~~~~

``make crossings`` reads the routed design and the SDF that ``make pnr`` writes
with it, and ``make seeds`` runs the same report on every routed seed. The
report finds every path whose launching and capturing registers (flip-flops,
LUT RAM and EBR ports, I/O registers) are clocked from different clocks of the
clock table. Each clock net is traced back through its DCCA, ECLKSYNCB and
CLKDIVF buffers to a net or pin of the table, and a CLKDIVF output without a
name of its own is named after its source (``clk_eg_fwd/2.0`` drives the
forwarded-clock serializer). The delay of a path is the register's clock to
output delay plus every cell and net up to the capturing pin, in the slow
corner of nextpnr's SDF. Setup is shown apart and not added.

Every path must fall in exactly one row of ``flow/crossings.csv``, selected by
its two clocks and the name of its capturing register, and stay within the
row's bound. The report fails on a crossing that no row lists, on a row without
a path, on a bound exceeded, and on any SDF or netlist construct it does not
read. Each row of the file names a line of the table above by its What column,
and ``make flow-selftest`` checks that the two agree on mechanism and bound.

Three limits apply. Clock nets carry no delay in the SDF, so skew between the
two clocks of a crossing is not in the figures. nextpnr has no arc from the
write clock of a LUT RAM to its read output, so a read path starts at the RAM
output with the cell's worst read-address delay standing in for that arc. Paths
from input pins and from the PLLs' lock outputs have no launching register and
are not reported, so the rows from pins rest on their own budgets and the lock
bits on ``sync_bit``.

A routed design that is loaded into nextpnr again (``--no-pack --no-place
--no-route``) loses part of the carry-chain timing, because the second half of
every CCU2C takes the delays of the first. The SDF therefore comes from the
same run as ``routed.json``.

The worst paths of netlist N15 over the four seeds of release 1.2 are listed
below, each seed with the SDF of its own routing run (``runs/release-1.2.md``).
``flow/release_tables.py`` printed the table in ``make release``.

=====================================  =====  ==========  ==========  =================
What                                   Paths  Worst (ns)  Bound (ns)  Least margin (ns)
=====================================  =====  ==========  ==========  =================
lane records with stamps               940    1.56        12.5        10.94
FIFO reset handshake                   124    1.86        8 to 12.5   6.26
lane-clock count for stamp conversion  15     1.17        12.5        11.33
lane clock monitor count               4      1.12        12.5        11.38
sticky error events                    20     1.13        20          18.87
lane live status                       10     1.22        20          18.78
egress records                         920    1.38        12.5        11.12
late record count                      40     1.38        12.5        11.12
egress period count                    12     1.62        12.5        10.88
transmit frames                        80     1.44        8           6.56
receive frames                         80     1.92        8           6.08
frame and error counts                 96     1.38        8           6.62
edge counts                            42     1.19        8 to 20     6.83
trace records                          20     1.32        10          8.68
trace read-back                        67     1.25        10          8.75
SDRAM controller status                2      0.96        20          19.04
common-phase search                    3      1.12        3.125       2.00
phase found                            1      0.97        20          19.03
PLL lock                               1      1.25        20          18.75
egress hold                            1      1.05        12.5        11.45
domain reset requests                  34     7.69        none
serializer reset                       11     1.75        none
=====================================  =====  ==========  ==========  =================

The record rows include the LUT RAM read paths, 840 in each direction. The two
reset rows have no bound and are listed so that no crossing goes unseen.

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

Reset sources
~~~~~~~~~~~~~

``ple_resets`` derives every domain reset from the button, the PLL lock signals
and the host's ``RST_REQ`` bits. A request holds its domain in reset for its
pulse and 16 engine cycles more. The engine and egress resets then wait for
their release point, so they last up to 5 more engine cycles, or longer while
the common phase is being found.

=============  ====================  ============================================
Reset          Clock                 Asserted by
=============  ====================  ============================================
host           clk_engine            button, PLL A unlocked
engine         clk_engine            host reset, phase not found, RST_REQ bit 0
egress         clk_egress            button, PLL A unlocked, phase not found,
                                     RST_REQ bit 1
lane           clk_lane              button, RST_REQ bit 2
Ethernet       clk_eth_tx            button, PLL B unlocked, RST_REQ bit 3
transmit
receive p      clk_rx[p]             button, RST_REQ bit 4 + p
SDRAM          clk_sdram             button, PLL B unlocked, RST_REQ bit 8
=============  ====================  ============================================

The timebase, the clock monitors and the reference selection belong to the host
and take the host reset, like the registers. An engine reset therefore leaves
the timebase running and keeps the selected reference.

Common-phase release
~~~~~~~~~~~~~~~~~~~~

The engine and egress clocks share a rising edge every 100 ns, which is 5
engine cycles, 8 divided egress cycles and 16 lane clocks. ``clk_frame`` (10
MHz) rises 3.125 ns after each shared edge. The engine finds the shared edge by
sampling a toggle on ``clk_frame``, and the egress side samples the same toggle
on both edges of ``clk_egress`` and slips its CLKDIVF by one edge-clock cycle
(ALIGNWD) until its rising edges fall on the shared edges. Both resets are
released only on a shared edge, together after power-up and each alone after
its own request. The egress lane-clock count and the engine's ``eg_lc``
therefore always restart in the same relation, and ``eg_lc`` at engine cycle
*c* since the release is ``floor(16c/5)``. A phase mismatch seen on any later
frame edge holds both domains in reset until the phase is found again. The
details and the 3.125 ns window are in ``doc/pins.rst``.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The table says what each reset alone does to the ports around its domain, and
what they do in the first cycle after it ends. In every case nothing else in
the engine is reset.

=============  ================================================  ================================================
Reset          During the reset                                  First cycle after it ends
=============  ================================================  ================================================
engine         Encapsulators, decapsulators, the buffer and      No port takes a transfer. ``tx_ready`` and
datapath       playout are held, and every packet in assembly,   ``rx_valid`` of the MACs stay low until their
               staged or buffered is lost. The MACs' engine      FIFO handshakes end, and the lane crossings
               sides show ``tx_ready`` and ``rx_*`` low, a       deliver no record until theirs end. The buffer
               frame in flight is ended with an error byte, and  takes no write and grants no read until its
               queued frames are lost. The lane crossings are    slot-state table is clear. Every client is
               cleared on both sides, and lane records that      unacquired and sequence numbers restart at 0,
               arrive are dropped. Egress records already        so the far end reacquires. Egress lanes send
               handed over are sent, and then the egress lines   ``BLK_LOST`` records from at least 224 lane
               stay low. The timebase keeps running.             clocks after the release.
egress         ``tx_bits`` are zero, so the egress lines are     ``eg_ready`` stays low until the crossing is
               low. ``eg_ready`` is low, and records due         restarted with its fixed offset. Records
               during the reset are lost. Playout keeps          scheduled after the release leave on their
               running and counts each record it could not       exact lane clocks, because the egress count
               hand over in time as late. Records already        restarts in the same relation to ``eg_lc``.
               handed over when the reset starts are lost
               and not counted.
lane           Lane records are lost and the lane crossings      The crossings run again once both sides have
               are cleared on both sides. Every lane turns       left their handshake. A lane is live again
               dead and is filled as in `Dead-lane fill`_. The   after four good periods (at least 200 lane
               stamp conversion's lane count restarts. The       clocks) and, in wide mode, only at a group
               clock monitor keeps its own count, so clk_lost    boundary. The stamp conversion's offset
               is not set.                                       settles again within 6.2 µs (below).
Ethernet       ``gtx_*`` are zero, so a frame in flight is cut   ``gtx_en`` stays low for at least 12 cycles.
transmit       short and the far end drops it. ``tx_ready``      The rest of a frame that the engine had begun
               falls a few engine cycles later and queued        is taken and dropped. The encapsulator counts
               frames are lost.                                  overruns for the packets it could not send.
receive p      The frame on the wire is lost. A frame being      The receiver waits for the next SFD. Events
               read out is closed at once with ``rx_last``       during the handshake are not counted. A frame
               high and ``rx_good`` low, so the decapsulator     whose SFD comes before the handshake ends is
               drops it, and queued frames are lost.             dropped, and it counts as one receive overrun
                                                                 when it ends after the handshake.
SDRAM          The trace stops and its FIFO is cleared on        The controller runs the SDRAM initialization
               both sides. SDRAM contents are not kept.          before any access, and the trace stays
                                                                 stopped until the host starts it again.
host           Every domain is reset with it (the button         Register accesses are taken from the first
               resets all, and a loss of PLL A resets the        cycle. The engine and egress stay in reset
               host, engine and egress). Registers return to     until the common phase is found and the next
               their reset values and the reference to the       shared edge.
               oscillator. RD# and WR# stay high.
=============  ================================================  ================================================

The MAC rows are those of ``eth_mac``. The lane and egress rows are rules for
``lane_ingress`` and ``lane_egress``.

A reset cuts whatever its domain is sending on the pins when it is asserted,
and nothing can repair that at the far end. A frame cut by an engine or
Ethernet transmit reset ends short, with a bad FCS or with TX_ER, so the far
end drops it and its packet counts as lost. An egress reset cuts the record in
flight on each egress lane, and the far end sees one broken record there.

An engine reset loses every block that has not yet left in a whole frame. In
narrow mode that reaches back about 18 µs before the reset: a packet takes 10
µs to fill, and its frame can wait behind the frames of the two other clients
on its port and then take 2.6 µs on the wire.
Nothing is sent for the 1.31 ms hold-off after it (Meeting rules), so the far
end sees a gap of about 1.33 ms in every client.

A lane reset restarts the lane-clock count a cycle or two before the crossings
stop, so a record read just before the stop could be converted with the new
offset. Every record converted from the cycle in which the engine sees the
count restart to four cycles later is therefore dropped, and its slot is filled
like any other slot of a dead lane.

While the lane count stands still in the reset, the offset filter lags the
timebase and reloads whenever its error passes 32 lane clocks, so at the
release the offset is up to 33 lane clocks low (about 21 after a reset from
``RST_REQ``) and the converted stamps are early by as much. The offset then
settles with the filter's time constant of 64 engine cycles. The first records
of a lane that has turned live again, 63 engine cycles after the release at
the earliest, can be up to 12 lane clocks off (8 after ``RST_REQ``), and the
0.25-lane-clock rule holds again 310 engine cycles (6.2 µs) after the release.
These figures are derived from the filter.

Mode change
~~~~~~~~~~~

A write to ``MODE`` that changes narrow to wide or back takes effect on the next
cycle and reloads KP and KI with the new mode's defaults. A write that leaves
the mode as it is changes nothing.

The encapsulators release all channels and restart every sequence at 0. A
packet that an encapsulator has started to hand to its MAC is still sent, with
the old mode's wide bit, and every other packet of the old mode, partial or
complete, is dropped. No channel
is given for the 1.31 ms hold-off that follows (Meeting rules). The hold-off
starts only if the change releases a channel, so a change made while every
client is disabled starts none. Frames of the
old mode that are still in the network arrive with the other wide bit and are
counted as misdirected. A client that is disabled loses its packets the same
way.

Frames already in a MAC's transmit FIFO are sent as well, so a port can start
old-mode frames for a while after the change. With three narrow clients on the
port, the packet being handed over at the change can wait behind two whole
frames and start up to 3.8 µs after the change (two frames of 2.61 µs on the
wire, less the 1.52 µs of its own hand-over, plus 0.09 µs from its last word to
the pins). With two narrow clients on the port it starts within 2.7 µs, and
with one, or in wide mode, within 1.6 µs. These bounds are derived from the
encapsulator and the MAC.

The buffer clears every full bit and every client becomes unacquired. The
playout units go idle and start sending ``BLK_LOST`` records at least 224 lane
clocks later. A word or record that a unit passed towards the lanes in the last
cycle of the old mode is still taken only by the lanes of the old mode, before
the units flush them. The deskew starts a new group search. The timebase, the
MACs and the lane crossings are not touched, so a mode change costs no reset
handshake.

I/O timing
----------

Each external interface has its budget here. Figures marked (assumed) are
typical values of the parts and the board, or device figures that nextpnr's
model does not hold, and must be checked against the fitted parts and the
datasheet. Every other device figure comes from the routed design, and
``make io-timing`` (``flow/io_timing.py``) computes them again from a routed
run, prints each budget and fails on a negative margin or on a path that the
design does not have. The worked figures below are those of netlist N11
(``75a1914``) seed 1 unless a budget names another run. Every path through
dedicated routing has the same figure on the four seeds of release 1.2
(netlist N15), and only the SDRAM enable, USB and MDIO margins move, by less
than 1 ns. The margins of the release run are in `Routed margins of
release 1.2`_.

Routed margins of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each budget's margin in ns on the four seeds of release 1.2, from ``make
io-timing`` in ``make seeds`` (``runs/release-1.2.md``). ``flow/release_tables.py``
printed the table.

=================================================  =======  =======  =======  =======  =======
Budget (margin, ns)                                Seed 1   Seed 2   Seed 3   Seed 4   Least
=================================================  =======  =======  =======  =======  =======
Ingress lanes, margin in the bit                   1.343    1.343    1.343    1.343    1.343
Egress lanes, data valid around each clock edge    2.913    2.913    2.913    2.913    2.913
RGMII transmit, setup at the PHY                   0.466    0.466    0.466    0.466    0.466
RGMII transmit, hold at the PHY                    0.666    0.666    0.666    0.666    0.666
RGMII receive, port 0 setup                        0.545    0.545    0.545    0.545    0.545
RGMII receive, port 0 hold                         0.253    0.253    0.253    0.253    0.253
RGMII receive, port 1 setup                        0.545    0.545    0.545    0.545    0.545
RGMII receive, port 1 hold                         0.253    0.253    0.253    0.253    0.253
RGMII receive, port 2 setup                        0.545    0.545    0.545    0.545    0.545
RGMII receive, port 2 hold                         0.253    0.253    0.253    0.253    0.253
RGMII receive, port 3 setup                        0.179    0.179    0.179    0.179    0.179
RGMII receive, port 3 hold                         0.157    0.157    0.157    0.157    0.157
SDRAM, command setup at the SDRAM                  3.122    3.122    3.122    3.122    3.122
SDRAM, command hold at the SDRAM                   3.822    3.822    3.822    3.822    3.822
SDRAM, DQ enable before the first write word       7.009    6.622    6.471    7.162    6.471
SDRAM, DQ enable after the last word at the SDRAM  4.209    4.901    4.879    4.221    4.209
SDRAM, read setup at IDDRX1F                       4.239    4.239    4.239    4.239    4.239
SDRAM, read hold at IDDRX1F                        2.132    2.132    2.132    2.132    2.132
USB FIFO, RD# low pulse                            28.208   28.368   27.597   28.020   27.597
USB FIFO, RD# low to data valid                    23.571   23.658   22.949   23.537   22.949
USB FIFO, data hold after RD# rises                3.632    3.834    3.800    3.864    3.632
USB FIFO, WR# low pulse                            28.208   28.368   27.597   28.020   27.597
USB FIFO, data setup to WR# rising                 78.208   78.368   77.597   78.020   77.597
USB FIFO, data hold after WR# rising               18.208   18.368   17.597   18.020   17.597
MDIO, MDIO setup to MDC rising at the PHY          228.841  228.885  229.020  228.926  228.841
MDIO, MDIO hold after MDC rising at the PHY        230.060  229.887  229.761  229.756  229.756
MDIO, read data setup at the synchronizer          135.388  135.248  134.927  135.018  134.927
MDIO, read data hold at the synchronizer           23.934   24.047   24.370   24.249   23.934
=================================================  =======  =======  =======  =======  =======

Device figures
~~~~~~~~~~~~~~

nextpnr-ecp5 reloads the routed JSON without packing, placing or routing and
writes an SDF with the delay of every routed connection. The SDF has no timing
for the pad buffers and only placeholders for the I/O registers (0.5 ns clock to
output, 0.1 ns setup), so we take the fixed timing of those cells from the
Trellis timing database of the LFE5U-85F at speed grade 8
(``ECP5/timing/speed_8/cells.json``), from which nextpnr's chip database is
built.

==========================  ===============================  ==============
Cell                        Path                             ns
==========================  ===============================  ==============
pad buffer, LVCMOS25        pad to fabric                    0.826 to 0.876
pad buffer, LVCMOS25        fabric to pad                    1.736 to 1.766
pad buffer, LVCMOS33        pad to fabric                    0.921 to 0.970
pad buffer, LVCMOS33        fabric to pad                    1.819 to 2.193
pad buffer, LVCMOS33        output enable to pad             2.113 to 2.542
pad buffer, LVDS            pad to fabric                    0.437
pad buffer, LVDS            fabric to pad                    0.957 to 0.959
IDDRX1F                     setup and hold                   0.305, 0.197
IDDRX2F                     setup and hold to ECLK           0.284, 0.098
ODDRX1F                     clock to output                  0.739 to 0.743
ODDRX2F                     ECLK to output                   0.973 to 0.977
slice flip-flop, M input    setup and hold                   0, 0.231
==========================  ===============================  ==============

The model is nominal where the I/O paths are concerned. It gives no delay to
the primary clock network, to the edge-clock buffers or to DELAYG, and the
dedicated hops into the clock networks and the I/O cells have fixed values:
0.25 ns from a clock pin to its clock buffer, 0.15 ns from a PLL output, 0.05 ns
from a pad buffer to its input register and 0.10 ns from an output register to
its pad buffer. Where a budget compares two clocks that both cross the primary
network, as for the SDRAM and RGMII transmit, the missing insertion delays
cancel. Where it compares a clock with a data input, as for the ingress lanes
and RGMII receive, the clock's insertion delay is missing from the figure, and
the budget says how much of it the margin can take.

Ingress lanes
~~~~~~~~~~~~~

A lane runs at 320 Mb/s, double data rate on the forwarded 160 MHz clock, so a
bit lasts 3.125 ns. The board centres the clock edges in the bits (assumed).
The forwarded clock drives the edge clock, and each data input passes a DELAYG
in ``ECLK_CENTERED`` mode, which delays it by the edge clock's insertion delay,
so the IDDRX2F samples in the middle of the bit. nextpnr sets the DELAYG to 11
taps in that mode.

In the routed design the forwarded clock reaches the IDDRX2F 0.787 ns after its
pin and a lane input reaches it 0.487 ns after its pin, both without the edge
clock's own insertion delay and without the DELAYG, which nextpnr does not time.
The error of the DELAYG against the edge clock therefore stays assumed.

=======================================================  =============
Item                                                     ns
=======================================================  =============
bit time                                                 3.125
transmitter skew and jitter, data against clock          0.5 (assumed)
board skew, pair against clock pair                      0.2 (assumed)
IDDRX2F setup and hold window                            0.382
forwarded-clock jitter                                   0.3 (assumed)
DELAYG error against the edge-clock insertion delay      0.4 (assumed)
total used                                               1.782
margin                                                   1.343
=======================================================  =============

Egress lanes
~~~~~~~~~~~~

Each egress lane is an ODDRX2F on the 160 MHz edge clock. The forwarded clock
comes from PLL A a quarter period (1.5625 ns) late and takes its own
ECLKSYNCB, CLKDIVF and ODDRX2F, so its edges sit in the middle of the bits.
From the PLL to the pins the forwarded clock takes 2.280 to 2.286 ns and every
lane the same, so the routed skew between clock and data is at most 0.006 ns on
each side of a bit. Both paths run through edge-clock buffers to which nextpnr
gives no delay, and they are alike, so we take the skew as routed. With 0.2 ns of
PLL jitter (assumed), the data are valid for 2.913 ns around each clock edge at
the pins.

The delay budget assumes that a nibble taken on a rising ``clk_egress`` edge
leaves the pin one lane clock later, as in the model, and the egress lane
compensates 3 lane clocks from its serializer to the pin. The silicon latency of
ODDRX2F has not been measured, and any difference shifts every egress record
by the same amount.

RGMII
~~~~~

The ports run at 1,000 Mb/s, double data rate on 125 MHz, so a half period is
4 ns. The PHYs are assumed to run in RGMII-RXID mode, in which they delay RXC
by about 2 ns on receive and add no delay on transmit.

On transmit the data leave ODDRX1F on ``clk_eth_tx`` and TXC leaves ODDRX1F on
``clk_eth_tx_90``, so TXC edges come 2 ns after the data edges. Every transmit
pin, clock or data, is driven 2.725 to 2.759 ns after its PLL output, so TXC
and the data differ by at most 0.034 ns at the FPGA pins beyond the PLL's 2 ns.
The PHY needs 1.0 ns of setup and 0.8 ns of hold (assumed), and the board may
skew TXC and the data by 0.5 ns (assumed).

=====================================  ==========  ==========
Item                                   Setup, ns   Hold, ns
=====================================  ==========  ==========
TXC after the data edge, PLL phase     2.0         2.0
FPGA pins, TXC against data            0.034       0.034
board skew (assumed)                   0.5         0.5
PHY requirement (assumed)              1.0         0.8
margin                                 0.466       0.666
=====================================  ==========  ==========

On receive the PHY keeps the data valid 1.2 ns before and after each RXC edge
at its pins (assumed), and the board may skew RXC and the data by 0.5 ns
(assumed), as on transmit. RXC reaches the IDDRX1F through a PCLKT pin and the
primary clock network. Ports 0 to 2 enter the network through the dedicated
path of their clock pins. The clock pin of port 3 (E17, PCLKT1_1) reaches its
clock buffer through general routing instead, which costs it 0.53 to 0.70 ns
more than the others. Its five data inputs therefore pass a DELAYG of 30
taps, 0.60 to 0.90 ns at 20 to 30 ps a tap (assumed), which centres its
window. The figures are those of seed 1 of release 1.2, and the same on its
other seeds.

=================================  ==============  ===============
Port                               0 to 2          3
=================================  ==============  ===============
RXC pin to IDDRX1F, ns             1.076 to 1.126  1.610 to 1.822
data pin to IDDRX1F, ns            0.876 to 0.926  1.476 to 1.826
clock later than data, ns          0.150 to 0.250  -0.216 to 0.346
setup margin, ns                   0.545           0.179
hold margin, ns                    0.253           0.157
=================================  ==============  ===============

The margins take the board skew and the IDDRX1F's 0.305 ns of setup and 0.197
ns of hold. They do not include the primary network's own insertion delay,
which the model gives as zero, and which comes straight off every hold margin.
Ports 0 to 2 lose hold if that delay exceeds 0.25 ns, and port 3 if it exceeds
0.16 ns. This is a known risk, and the insertion delay must be taken from the
datasheet before the board is built. If it turns out larger than the hold
margins, every receive input needs a DELAYG that matches it, as Lattice's
``SCLK_CENTERED`` mode does (39 taps in nextpnr), or the PHYs' receive delay
is switched off so that the insertion delay provides the shift.

MDIO
~~~~

``mdio_master`` drives MDC and MDIO from fabric flip-flops on ``clk_engine``.
MDC runs at 50 MHz / 24 (480 ns period), and MDIO changes together with the
falling MDC edge, so it is stable for 240 ns on each side of a rising edge.
The PHY needs 10 ns of setup and hold and drives read data 0 to 300 ns after a
rising MDC edge (IEEE 802.3 clause 22). The read data pass a two-flop
``sync_bit``, which takes the line between two cycles and one cycle before the
rising MDC edge that shifts it in.

======================================  ==============
Item                                    ns
======================================  ==============
clock to pin, MDC                       2.813 to 3.113
clock to pin, MDIO                      2.973 to 3.807
pin to synchronizer, MDIO               1.524 to 1.703
MDIO setup margin at the PHY            229.006
MDIO hold margin at the PHY             229.860
read data setup margin                  135.184
read data hold margin                   24.106
======================================  ==============

SDRAM
~~~~~

The SDRAM runs at 100 MHz single data rate with a CAS latency of 3. The part
figures are assumed for a 100 MHz grade: access time 5.4 ns, output hold
2.7 ns, input setup 1.5 ns, input hold 0.8 ns, tRP and tRCD 20 ns, tRC 70 ns,
write recovery 2 cycles and 4,096 refreshes every 64 ms. The board adds 0.5 ns
each way (assumed).

Commands, address and write data leave ODDRX1F cells on rising ``clk_sdram``
edges, and the SDRAM clock pin is an ODDRX1F on ``clk_sdram_pin``, 5 ns later.
Both reach their pins 2.808 to 3.186 ns after their PLL outputs, so the SDRAM
samples half a period after each launch, with a setup margin of 3.122 ns and a
hold margin of 3.822 ns.

The DQ output enable is a fabric flip-flop on ``clk_sdram`` that reaches the BB
cells through general routing. The controller raises it one cycle before the
first word of a write burst leaves its ODDRX1F, while the bus is idle, and
drops it one cycle after the last word. So the enable must reach every pad
before the first word does, a cycle later, and stay until the SDRAM has
sampled the last word with its hold time. ``make io-timing`` times the
enable from its flip-flop to the pins for both, and its margins on each seed
are in the routed margins table. A WRITE follows a READ by at least CAS
latency + 10 cycles, so the SDRAM has let go of DQ by the time the enable
rises.

For a READ launched on ``clk_sdram`` edge 0, the SDRAM clock pin rises 5 ns
plus 2.808 to 3.186 ns later. With CAS latency 3 the data are valid at the FPGA
pins from 34.586 to 41.508 ns (edge 2 plus the access time on the slowest path,
edge 3 plus the output hold on the fastest). A DQ input reaches its IDDRX1F
0.971 to 1.020 ns after the pin, and the IDDRX1F samples on edge 4 at 40 ns
plus its own 0.15 ns clock path.

==================================  ============  ============
Item                                Setup, ns     Hold, ns
==================================  ============  ============
data at the FPGA pins               34.586        41.508
pin to IDDRX1F                      1.020         0.971
IDDRX1F clock, edge 4               40.150        40.150
IDDRX1F setup and hold              0.305         0.197
margin                              4.239         2.132
==================================  ============  ============

The SDRAM clock pin and the IDDRX1F clock both cross the primary network, so
its insertion delay cancels. The word is on ``sdram_dq_in`` after edge 5. The
sampling point lies 1.05 ns after the centre of the window, which is well
inside it, so the phase of ``clk_sdram_pin`` stays at 180 degrees.

USB FIFO
~~~~~~~~

The FT245-style FIFO runs in asynchronous mode and is sampled on the 50 MHz
engine clock, and ``usb_bridge`` times its strobes in whole cycles. The FIFO's
figures are assumed from the FT245R, taking the slower where parts differ. The
pins are plain BB cells driven from fabric flip-flops. In the routed design the
strobes and the data reach their pins 2.896 to 4.741 ns after a clock edge,
counting the output enable of the data, and the data reach their registers
1.341 to 2.127 ns after the pin.

=================================  ===========  ==========  ===========
Parameter                          FIFO needs   Bridge      Margin
=================================  ===========  ==========  ===========
RD# low pulse                      50 ns        80 ns       28.155 ns
RD# low to data valid              50 ns max    sampled at  23.132 ns
                                                80 ns
data hold after RD# rises          0 ns         same edge   4.006 ns
WR# low pulse                      50 ns        80 ns       28.155 ns
data setup to WR# rising           20 ns        100 ns      78.155 ns
data hold after WR# rising         0 ns         20 ns       18.155 ns
RXF#, TXE# settle after a strobe   25 ns        ignored     75 ns
                                                for 100 ns
=================================  ===========  ==========  ===========

The read data are registered on the edge that raises RD#, without a
synchronizer, because the FIFO holds them stable around that edge. RXF# and TXE#
pass through ``sync_bit``.

PLL A
~~~~~

PLL A runs its VCO at 800 MHz, the datasheet maximum, because 800 MHz is the
least common multiple of 50 and 160 MHz. The VCO follows the oscillator, which
is assumed to be within 50 ppm. At +50 ppm the VCO runs at 800.040 MHz, 40 kHz
above the maximum, and at -50 ppm at 799.960 MHz. Any positive offset puts it
out of range, for example 800.016 MHz at +20 ppm. Lock and jitter outside the
datasheet range are not specified, so this is a known risk of the clock plan.

Trace
-----

The trace unit records one narrow client in both directions into the SDRAM,
and the host reads the record back through the host port. It takes copies of
the block bus (ingress, after stamping) and of the egress hand-over (a record
taken by its egress lane), so it never changes what the datapath does or when.

SDRAM rate
~~~~~~~~~~

The SDRAM moves 32 bits at 100 MHz, 400 MB/s at its peak. The usable rate is
what is left for the trace's sequential burst-8 writes after refresh and row
changes:

* Refresh. The controller refreshes 8,192 times in 64 ms, once every
  7.8125 µs, which also covers 8K-refresh parts. Each refresh costs about 12
  cycles with its precharge and the new activate, 1.54% of the time.
* Rows. A row holds 512 words, and moving to the next row costs 5 cycles,
  0.98%.

The usable rate is therefore 390.0 MB/s (97.5 M words/s), and a fifth of it is
78.0 MB/s. The 256 Mbit device holds 33,554,432 bytes.

The two trace figures of the requirements interact. At exactly a fifth of the
usable rate the device fills in 0.43 s, less than the half second required.
Half a second needs a trace rate of at most 67.1 MB/s, 17.2% of the usable
rate. We keep the half second as the requirement and read "a fifth" as a
ceiling, which the format below meets with both figures to spare.

Record format
~~~~~~~~~~~~~

Storing every block with its own 32-bit timestamp would take 100 bits, padded to
four words (16 bytes) a block. Both directions of one client would then need
102.4 MB/s, 26.3% of the usable rate, and the device would hold only 0.33 s. So
the trace packs each direction into groups of 32 blocks with one timestamp, and
keeps the time of every other block as a short delta.

=========  =======  ============================================================
Word       Bits     Field
=========  =======  ============================================================
0          31:24    0xA5
0          23       direction, 1 egress
0          22       wide mode
0          21       at least one block of the group was injected
0          20       the group holds a block taken at or after the trigger
0          19:16    client (narrow) or lane (wide)
0          5:0      blocks in the group, 1 to 32 (below 32 only at a stop or
                    a change of select or mode)
1          31:0     group number from 0 at the start of the recording
2          31:0     timestamp of block 0 in the timebase
3          15:0     blocks of this direction dropped since its previous group
                    closed, which can include one dropped at its tap after
                    this group's last block
3          20:16    position of the trigger block in the group
3          21       the trigger block is in this group
4+2i       31:0     block i, bits 31:0
5+2i       31:0     block i, bits 63:32
68 to 79            side field of block i in bits 12i+11:12i
=========  =======  ============================================================

A side field holds block bits 67:64 in its bits 3:0 and, in bits 11:4, the lane
clocks since the previous block of the same direction, held at 255, and zero
after a start or a block dropped for full staging. After a block dropped at
its tap it counts from the last block taken. The delta is the difference of the two converted
timestamps, so records exactly 50 lane clocks apart can show 49 to 51. Ingress timestamps are ``bb_ts``. Egress timestamps are
the record start converted to the timebase, ``tb + (eg_start - eg_lc)``.

A group is 80 words, 80 bits a block. Both directions at 3.2 M blocks/s make
200 k groups and 16.0 M words (64 MB) a second, 80 words a group. The 2^23-word device holds
104,857 groups, 3,355,424 blocks or 0.524 s of trace. The trace unit refreshes
8,192 times in 64 ms, which also covers 8K-refresh parts, and writes bursts of
eight sequentially, losing 5 cycles in every 512 to row changes (0.98%) and
about 12 in every 780 to refresh (1.54%). Its usable rate is therefore 97.5 M
words/s, and the trace takes 16.4% of it, under the fifth that the requirements
allow.

The trace writes the device as a ring from word 0 and stops on a host command
or a set number of groups after its trigger. Groups wait in staging before
they are written, so TRACE_TPTR, the write pointer when the trigger is seen,
can point up to three groups before the group that holds the trigger block.
Bit 20 of word 0 is clear only in groups whose blocks were all taken before
the trigger, in either direction. The host finds the trigger block by word 3. A block that finds the staging
full is dropped and counted. The trace never holds up the block bus or the
egress hand-over.

Injection and capture
---------------------

The engine has injection buffers and a capture buffer after the fake event
buffer and the capture buffer of the DFEA Run IIB upgrade design specification
("Fake Event Buffer", "Capture Buffer"). As there, switching between real and
injected data must not change the latency of the design.

Each direction has an injection buffer of 256 blocks in one block RAM, written
through the host port. The ingress injector sits on the block bus between the
lane side and the encapsulators, and the egress injector on the hand-over from
playout to the egress lanes. Each replaces only the 68-bit block of the selected
client (narrow) or lane (wide), through a multiplexer in the same cycle, so the
bus timing, the stamps, the record starts and the delay are identical with and
without injection. A host register selects off, once or repeat, and injection
starts at the next block of the selected client, so a packet can hold both real
and injected blocks.

The capture buffer keeps 128 records of the selected client's ingress and
egress after a trigger (immediate, a lost block, a fault block or the start of
injection). Like the trace, it only copies the block bus and the egress
hand-over and adds no stage to either.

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
FCS, as 32 beats on its write port, one RAM entry (``jentry_t``, a block with
its metadata nibble in bits 71:68) a beat. Entry *e* is block *e* of the
packet and lands in word *e*/4 of the slot, at bits 72(*e* mod 4) and up, so
the RAM word is the same as if the four entries had been written at once. A
beat moves a quarter of a word, which is all the decapsulator's staging RAM
delivers a cycle anyway, and the crossbar and the port wiring are a quarter
as wide. The buffer must accept a pause between any two beats.

The decapsulator shows entry 0 until the buffer takes it and from then on
keeps ``jw_valid`` high until entry 31 has been taken, so the other 31 entries
follow on consecutive cycles unless the buffer stalls them. ``jw_ready`` comes
from the buffer's group arbiter at the far side of the die, and in the
decapsulator it reaches only a few control flops (the output queue's state,
the staging buffers' full bits and the verdict list). The staging-RAM read
and the loading of the queue are decided on registered state alone. The
queue therefore has three places, the RAM output register and two 72-bit
places that take turns on the port, and ``jw_data`` is the head place,
selected by a flop. With two places the queue would learn of each beat a
cycle late and pass one entry every second cycle.

==============  =====  =======================================================
Signal          Width  Meaning
==============  =====  =======================================================
jw_valid        1
jw_ready        1
jw_sop          1      entry 0
jw_eop          1      entry 31
jw_client       4      valid with entry 0
jw_seq          16     valid with entry 0
jw_wide         1      wide bit of the packet's control word, valid with entry 0
jw_data         72     RAM entry, metadata nibble already in place
jv_valid        1      one pulse per packet, after its entry 0 was taken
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

Playout lanes to the block store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  =====  ==================================================
Port            Dir    Width  Meaning
==============  =====  =====  ==================================================
wr_data         in     288    response word, one cycle after ``rsp_data``
wr_bank[10]     in     4      lane l takes block b of the word when bit b is set
wr_slot[10]     in     2      lane l's word slot for the write
fetch_req[10]   in     1      lane l wants a block, held until the block arrives
fetch_addr[10]  in     4      word slot (bits 3:2) and block (bits 1:0)
fetch_valid     out    1      a fetched block is on ``fetch_blk``
fetch_lane      out    4      lane that requested it
fetch_blk       out    68     the block, metadata nibble removed
==============  =====  =====  ==================================================

At most one lane sets a given bit of ``wr_bank`` in a cycle. A fetch returns
exactly three cycles after the cycle in which its request was granted, and a
lane's request is not granted again while its fetch is in flight. A fetch
requested one cycle or more after the write of its word returns the written
block. A lane never has more than three words, so a write never lands in the
slot that a fetch reads.

Playout to the egress lanes uses ``eg_*`` above. The timebase gives ``tb`` (56
bits) to every unit.

Host register bus
~~~~~~~~~~~~~~~~~

The USB FIFO bridge turns host commands into single register accesses:
``rb_addr`` (16 bits, byte address, 32-bit aligned), ``rb_wr``, ``rb_rd``,
``rb_wdata``, and back ``rb_rdata`` with ``rb_ack``, one access outstanding.
