Engine interface
================

This is the engine as seen from outside: the host protocol on the USB FIFO
port, the registers, and the outcome wherever two requests can meet on one
slot, address, counter or resource. The lane record and the packet are defined
in the specification (sections "Lane record" and "Packet"), and the pins in
"Pins, clocks and resets".

Host protocol
-------------

The USB FIFO bridge runs in asynchronous FT245 mode and is sampled in the
engine clock. Every access is one command, answered in full before the next
command byte is read, so bytes that the host sends early wait in the FIFO.

==========  ====================================  ===========================
Command     Bytes from the host                   Reply
==========  ====================================  ===========================
write       0x57, address 15:8, address 7:0,      0x06
            data 31:24, 23:16, 15:8, 7:0
read        0x52, address 15:8, address 7:0       0x06, data 31:24, 23:16,
                                                  15:8, 7:0
other       any other first byte                  0x15, then the next byte is
                                                  taken as a new command
==========  ====================================  ===========================

A register access that is not acknowledged within 256 engine cycles is answered
with 0x15 alone. A command whose bytes stop coming for 2^22 engine cycles (84
ms) is dropped without a reply, and the next byte is taken as a new command.
Addresses are byte addresses of 32-bit registers, and their two low bits should
be zero.

==============  ===============================  ===============================
Addresses       Read                             Write
==============  ===============================  ===============================
0x0000-0x0FFF   control registers, and zero at   control registers, and ignored
                any other address                at any other address
0x1000-0x17FF   status words, and zero above     clears sticky bits, CNT_CLEAR
                word 255
0x1800-0x193F   client counters                  not acknowledged
0x1940-0x1FFF   not acknowledged                 not acknowledged
0x2000-0x2FFF   trace unit, and zero at any      trace unit, and ignored at any
                other address                    other address
0x3000-0xFFFF   not acknowledged                 not acknowledged
==============  ===============================  ===============================

Only the accesses marked as not acknowledged, and a client counter read that
meets an engine reset, are answered with 0x15. So a write answered with 0x15
has changed nothing.

Control registers
-----------------

All control registers reset to zero unless a reset value is given. They are
held in the host reset, so resetting the engine, egress, lane or Ethernet
domains through ``RST_REQ`` keeps the configuration.

=======  ===============  ====  ==========  ======  ==================================
Offset   Name             Bits  Reset       Access  Meaning
=======  ===============  ====  ==========  ======  ==================================
0x0000   ID               31:0  0x504C4531  R       reads ``PLE1``
0x0004   VERSION          31:0  0x00010000  R
0x0008   MODE             0     0           RW      1 = wide (one bonded client)
0x000C   RST_REQ          8:0               W       1 resets a domain alone:
                                                    0 engine datapath, 1 egress,
                                                    2 lane, 3 Ethernet transmit,
                                                    4 to 7 receive ports 0 to 3,
                                                    8 SDRAM
0x0010   CLIENT_EN        9:0               RW      client enable (wide uses client 0)
0x0014   CLIENT_PORT      19:0              RW      port of client c in bits 2c+1:2c
0x0018   MAC_LOCAL_LO     31:0              RW      local MAC address, bits 31:0
0x001C   MAC_LOCAL_HI     15:0              RW      local MAC address, bits 47:32
0x0020   MAC_PEER_LO      31:0              RW      peer MAC address, bits 31:0
0x0024   MAC_PEER_HI      15:0              RW      peer MAC address, bits 47:32
0x0028   TUNNEL           19:0  16          RW      tunnel label sent and expected
0x002C   PW_BASE          19:0  1024        RW      pseudowire label of client 0
0x0030   LOOP_KP          17:0  0x00800     RW      recovery loop kp, 0.18 fixed point
0x0034   LOOP_KI          17:0  0x00080     RW      recovery loop ki, 0.18 fixed point
0x0038   REF_REQ          1:0               RW      request a timestamp reference:
                                                    0 oscillator, 1 external input,
                                                    2 forwarded lane clock
0x003C   MDIO             31:0              W       MDIO frame to send
0x0040   PHY_RST          3:0   0           RW      reset output of PHY p in bit p,
                                                    active low
0x0044   LEDS             7:0               RW      LEDs, ORed with the engine's own
0x0080   DELAY[c]         16:0              RW      playout setting of client c in
                                                    lane clocks (6.25 ns), at 0x80 + 4c
=======  ===============  ====  ==========  ======  ==================================

A write of ``MODE`` that changes the mode reloads KP and KI with the new mode's
defaults (0x04000 and 0x00400 in wide mode) and clears the buffer, and a write
of the mode already in force changes nothing. The specification describes the
rest (section "Mode change").

``RST_REQ`` reads zero. Each bit written as one holds its domain in reset for
17 engine cycles, and the engine and egress resets then wait for the common
phase (specification, section "Reset sources").

A client that is disabled, or an enabled client moved to another port through
``CLIENT_PORT``, gives up its encapsulator channel, and after any such release
no channel is given to any client for 1.31 ms (specification, section "Meeting
rules"). A disabled client's region of the buffer is flushed and its lane sends
``BLK_LOST`` records.

``REF_REQ`` reads the last request. The source in use is in status word REF,
and a request for 3 is refused like one for a source that is not usable.

``MDIO`` takes a whole Clause 22 frame (ST, OP, PHYAD, REGAD, TA, data), which
is sent MSB first after 32 preamble bits. A read frame (OP = 10) shifts the
PHY's data into bits 15:0 of status word MDIO, which are valid once its busy
bit is low. A write while busy is acknowledged and dropped. ``MDIO`` reads zero.

``PHY_RST`` resets to zero, so every PHY stays in reset until the host writes
ones.

``LEDS`` is ORed with the engine's own status: bit 0 follows bit 24 of TB_NOW (a
blink of 210 ms), bits 2 and 3 are the two bits of status word PLL, bit 4 is set
when every lane is live and bit 5 when any is, and bits 6 and 7 are REF bits 8
and 9. Bit 1 is the host's alone.

``DELAY[c]`` takes any 17-bit value. The engine is specified for settings up to
96,000 lane clocks (600 µs), and nothing refuses a larger one.

Status words
------------

Status word *i* is read at 0x1000 + 4\ *i*. A write to a status word clears the
sticky bits written as one and leaves the rest. The sticky bits are bits 3:0 of
LANE[l], 9:0 of EG_LATE, 9:8 of REF, 22:16 of CLK_FLAGS and bit 0 of
STATS_OVERFLOW. A write to any other word has no effect, except that bit 0 of
CNT_CLEAR clears counters. No word clears on a read.

==============  ================  ===================================================
Word            Name              Content
==============  ================  ===================================================
0 to 9          LANE[l]           bit 8 live; sticky bits 3:0: deskew_err,
                                  period_err, frame_err, clk_lost (bit 0, the
                                  forwarded lane clock's, set in all ten at once)
10              LANE_LIVE         live lanes, bit per lane (wide: lanes admitted
                                  by the deskew)
11              EG_LATE           sticky bit l: an egress record of lane l arrived
                                  after its start
12              PLL               bit 1 PLL B locked, bit 0 PLL A locked and the
                                  common phase found
13              MDIO              bit 16 busy, bits 15:0 data of the last read frame
14              REF               bits 1:0 source in use; sticky bit 8 a request
                                  failed, bit 9 the source in use was lost
15              TB_INC            timebase increment, 2.24 lane clocks a cycle
                                  (nominal 53,687,091, which is 3.2)
16              TB_NOW            timebase bits 55:24, integer lane clocks
17              CLK_FLAGS         bits 6:0 present, 14:8 in range, sticky 22:16 lost,
                                  for monitors 0 oscillator, 1 external reference,
                                  2 divided lane clock, 3 to 6 receive clocks 0 to 3
18 to 24        CLK_COUNT[m]      edges of monitor m in the last window (2^18
                                  engine cycles), 24 bits
25              LANE_CLK          forwarded lane clocks in the last 16,384 engine
                                  cycles (52,429 at 160 MHz), 16 bits, always even
26              EG_LATE_COUNT     egress records dropped because they arrived
                                  after their start
27              JBUF              bit 0 the slot-state table is being cleared
                                  (in an engine reset, and one cycle after a mode
                                  change)
28              JBUF_CONFLICTS    cycles in which a port's write beat was held by
                                  another port on one group
29              JBUF_MISDIRECT    packets that the buffer's client check refused
                                  after the decapsulator had passed them
30              STATS_OVERFLOW    sticky, a client counter event was lost because
                                  its source had one pending (never expected: each
                                  source makes at most one event per packet, and
                                  one waits at most 32 cycles)
31              CNT_CLEAR         write bit 0 to clear the DECAP[p] words and the
                                  client counters, and reads zero
32 + 8p         MAC[p]            +0 transmitted frames, +1 good frames received,
                                  +2 FCS errors, +3 receive errors, +4 length
                                  errors, +5 receive overruns, +6 bit 0 transmit
                                  side up, bit 1 receive side up
64 + 8p         DECAP[p]          +0 misdirected, +1 bad frames, +2 length errors,
                                  +3 staging overruns, +4 foreign frames
96 + 16c        PLAYOUT[c]        +0 slots played as data, +1 slots played as lost,
                                  each counted when playout takes the slot's
                                  metadata to schedule its first record,
                                  +2 late hand-overs, +3 loop error of the last
                                  packet (signed, 1/256 lane clock, saturated to
                                  24 bits), +4 wide lane mismatches, +5 bit 0
                                  client acquired, bit 1 refused a channel (narrow,
                                  enabled, and its port's three channels serve
                                  other clients)
==============  ================  ===================================================

Words and fields not listed read zero (MAC[p] +7, DECAP[p] +5 to +7, PLAYOUT[c]
+6 to +15). PLAYOUT[c] +0 and +1 run ahead of the pins by the slots whose
records are scheduled but not yet sent, and the slots counted just before a
mode change or an engine reset may never reach the pins. JBUF_MISDIRECT counts the packets whose client was disabled, or
whose mode changed, between the decapsulator's check and the buffer's verdict.

Every counter saturates at its top value and reads with zeros above its width.

============================  ====  ===========================================
Counter                       Bits  Cleared by
============================  ====  ===========================================
MAC[p] +0 to +5               32    engine reset
DECAP[p] +0 to +4             32    engine reset, CNT_CLEAR
client counters               32    engine reset, CNT_CLEAR
PLAYOUT[c] +0 and +1          32    engine reset
PLAYOUT[c] +2 and +4          16    engine reset
EG_LATE_COUNT                 16    engine reset
JBUF_CONFLICTS                16    engine reset
JBUF_MISDIRECT                16    engine reset
TRACE_DROPS                   32    start of a recording, engine reset
============================  ====  ===========================================

A received frame counts in exactly one of MAC[p] +1 to +5, judged in the order
receive overrun, receive error, length error, FCS error. A MAC counter takes no
event while its port's clock crossing is not running, that is from a reset of
either side until the handshake has ended. CLK_COUNT
and LANE_CLK are window counts, replaced at the end of every window. CLK_FLAGS,
CLK_COUNT, REF, TB_INC and TB_NOW take only the host reset, and LANE_CLK
restarts with the engine reset and reads zero for its first two windows.

The decapsulator of port *p* judges each frame on its last word and counts a
frame that it drops in exactly one DECAP[p] word. The checks are made in the
order of the table below, and a frame that fails several of them is counted
only by the first. A frame with a bad FCS that is also sent to another address
is a bad frame, and a frame of the wrong length for a disabled client is a
length error. A frame that passes all five is staged and committed to the
jitter buffer, and a dropped frame never reaches it.

=====  ====  ================  =========================================================
Order  Word  Counter           The frame
=====  ====  ================  =========================================================
1      +1    bad frames        ended with a bad FCS or a receive error, or with its FCS
                               was shorter than 64 or longer than 1,522 bytes (MAC[p]
                               counts these too)
2      +4    foreign frames    is not sent to ``MAC_LOCAL`` or lacks the MPLS EtherType
3      +2    length errors     is not 302 bytes long from destination address to last
                               block
4      +0    misdirected       does not belong to an enabled client in the current mode
                               (specification, section "Packet verdicts"): its tunnel
                               label is not ``TUNNEL``, its pseudowire label is not
                               ``PW_BASE`` + *c* for an enabled client *c* (only
                               client 0 in wide mode), its wide bit differs from the
                               mode, it is narrow with a first lane other than 0, or
                               bits 31:28 of its control word are not zero
5      +3    staging overruns  passed every check above but found both staging
                               buffers full
=====  ====  ================  =========================================================

A frame is taken on whichever port it arrives. ``CLIENT_PORT`` only chooses
the port that a client sends on.

Client counters
---------------

The per-client packet counters of all four ports are kept in one block RAM and
read at 0x1800 + 4(8c + k) for client *c* and kind *k*. A read is acknowledged
a few cycles later, and writes are not acknowledged. Writing status word 31
bit 0 (CNT_CLEAR) clears all 80 at once: from the next cycle on, every counter
reads zero until an event counts in it, and events keep counting through the
clear. An event made up to 40 engine cycles before the clear may count either
before it, and so be cleared, or after it.

====  ========================================================
k     Counter
====  ========================================================
0     packets sent
1     encapsulator overruns (a packet dropped whole before it was sent)
2     good packets received (staged after a good FCS)
3     packets accepted by the jitter buffer
4     late
5     duplicate
6     beyond, including packets counted in JBUF_MISDIRECT
7     reacquisitions
====  ========================================================

Trace, injection and capture registers
--------------------------------------

The trace unit answers at 0x2000 to 0x2FFF. One select register picks the
traced client (narrow) or lane (wide) for trace, capture and both injectors.

=======  =============  =====  ======  ===============================================
Offset   Name           Bits   Access  Meaning
=======  =============  =====  ======  ===============================================
0x2000   TRACE_CTRL     0      W       1 starts a recording from group 0
                        1      W       1 stops the recording
                        5:4    RW      trigger: 0 immediate, 1 lost block, 2 fault
                                       block, 3 injection start
0x2004   TRACE_SELECT   3:0    RW      client (narrow) or lane (wide)
0x2008   TRACE_POST     16:0   RW      groups recorded after the trigger, 0 until
                                       stopped
0x200C   TRACE_STATUS   0      R       recording
                        1      R       triggered
                        2      R       wrapped
                        3      R       flushed, every group is in the SDRAM
                        4      R       SDRAM initialized
                        8      W1C     a block was dropped
                        9      W1C     stopped after TRACE_POST groups
                        10     W1C     stopped by a reset of the SDRAM side
0x2010   TRACE_WPTR     16:0   R       next group to be written
0x2014   TRACE_TPTR     16:0   R       TRACE_WPTR when the trigger was seen
0x2018   TRACE_DROPS    31:0   R       cycles of this recording in which a block was
                                       dropped
0x201C   TRACE_GROUPS   31:0   R       groups the buffer holds (104,857)
0x2020   READ_ADDR      22:0   RW      SDRAM word address of READ_DATA
0x2024   READ_DATA      31:0   R       SDRAM word at READ_ADDR, which then advances
0x2040   INJ_IN_CTRL    1:0    RW      ingress injection: 0 off, 1 once, 2 repeat
                        7      R       injecting
                        8      W1C     a block passed before the next entry was
                                       ready
0x2044   INJ_IN_LENGTH  8:0    RW      entries played, 1 to 256 (reset 1)
0x2048   INJ_IN_ENTRY   7:0    RW      entry for DATA0 to DATA2; a write loads it
0x204C   INJ_IN_DATA0   31:0   RW      block bits 31:0
0x2050   INJ_IN_DATA1   31:0   RW      block bits 63:32
0x2054   INJ_IN_DATA2   3:0    RW      block bits 67:64; a write stores the entry
                                       and advances INJ_IN_ENTRY
0x2060   INJ_EG_*                      the same for egress, at 0x2060 to 0x2074
0x2080   CAP_CTRL       0      RW      1 arms and empties the capture buffer, 0
                                       disarms it
                        2:1    RW      trigger, coded as in TRACE_CTRL
                        3      R       triggered
                        4      R       done, 128 records stored
                        23:16  R       records stored
0x2800   CAP_DATA       31:0   R       record r at 0x2800 + 16r: timestamp, block
                                       31:0, block 63:32, then bit 31 egress, bit 30
                                       injected and bits 3:0 block bits 67:64
=======  =============  =====  ======  ===============================================

Every write of ``TRACE_CTRL`` sets the trigger field. A start waits until the
previous recording has ended and the SDRAM side is out of reset, and
``TRACE_STATUS`` bit 0 stays low until then. Blocks that arrive before the
SDRAM is initialized again are dropped and counted (word 3, ``TRACE_DROPS``,
``TRACE_STATUS`` bit 8). Trigger 2 fires on a block with its line-code fault
bit set, its valid bit clear or the clause 49 local fault ordered set, in
either direction. A remote fault does not trigger. ``TRACE_DROPS`` counts a cycle in which both
directions drop a block once, and word 3 of each group counts its own
direction's blocks exactly. ``READ_DATA`` reads zero, and ``READ_ADDR`` holds,
until the SDRAM is initialized.

A write of ``INJ_IN_CTRL`` restarts the injection at entry 0, and bit 8 written
as one clears the late flag. A length of 0 is taken as 1 and one above 256 as
256, and the register reads back the length taken. Bit 7 is low for a few cycles after each injected block, while the next
entry is fetched. ``CAP_CTRL`` bit 0 reads zero once the buffer is done.

A write of ``INJ_*_CTRL`` that turns injection on is acknowledged once entry 0
is ready, and writes of ``INJ_*_ENTRY`` and ``INJ_*_DATA2`` once the entry is
loaded or stored.

The select, trigger, ``TRACE_POST`` and ``READ_ADDR`` registers, the injectors
and the capture buffer are in the host reset. The recording itself
(``TRACE_STATUS`` bits 0 to 2 and 8 to 10, ``TRACE_WPTR``, ``TRACE_TPTR`` and
``TRACE_DROPS``) is in the engine reset, so ``RST_REQ`` bit 0 ends a recording
without a sticky bit and leaves the groups already in the SDRAM.

Where requests meet
-------------------

Each row gives what the RTL does when the two requests meet, and the tests that
show it. Tests are named by their keys in ``tests/benches.py`` (``top-*`` and
``unit-*``) and in ``tests/test_units_more.py`` (``usb``, ``refsel``,
``trace``, ``stats``, ``playout`` and their variants). A row with no test is a
rule of the RTL that nothing checks yet.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Requests
     - Outcome
     - Shown by
   * - A host command sent while the reply to the previous one is going out
     - Its bytes wait in the FIFO. The bridge reads the next byte only after
       the last byte of the reply.
     - ``usb`` (two commands queued together, every byte read against a reply
       still due)
   * - ``RST_REQ`` and the host command that follows it
     - The host port and every register are in the host reset, so the command
       is taken at once. Status words of the reset domains read their reset
       values while it lasts, and a client counter read that meets an engine
       reset is never acknowledged and gets 0x15.
     - ``top-reset_engine``, ``top-reset_egress`` (ID read right after the
       request), ``top-meet_counter_reset`` (PLAYOUT[c] +0 and a client
       counter read inside the reset, the counter again after it)
   * - ``RST_REQ`` bits for several domains in one write, or a second request
       during the first
     - Every requested domain is reset. A request during the hold starts its
       16 cycles again. The engine and egress releases still wait for the
       common phase.
     - ``unit-host`` (the register's pulses only), ``top-meet_reset_two``
       (engine and lane in one write). No test sends a second request during
       the first.
   * - ``RST_REQ`` bit 0 while packets are committed and played
     - As the specification's reset table ("Reset of one domain"). Ports and
       reads are held until the slot-state table is clear, and every client
       is unacquired after it.
     - ``top-reset_engine``, ``top-reset_engine_wide``,
       ``unit-jbuf-case-ready_low``
   * - A ``CLIENT_EN`` bit cleared while its client sends and receives
     - The encapsulator releases the channel at once. The packet already going
       to the MAC is sent and the client's other packets are dropped, and the
       hold-off starts again on every port. The buffer flushes the client's
       region and drops the rest of a packet being written into it, a packet
       staged but not yet judged is refused (JBUF_MISDIRECT), and playout goes
       idle.
     - ``top-reenable`` and its plants (release and hold-off),
       ``unit-jbuf-case-scrub_at_pointer`` (a one-cycle disable flushes the
       region)
   * - A client enabled or moved by ``CLIENT_PORT`` during the hold-off, or to
       a port whose three channels are taken
     - It gets a channel in the first cycle after the hold-off in which one is
       free. Several waiting clients are served one a cycle, the lowest number
       first. Moving an enabled client releases its channel like a disable.
     - ``top-mode_wide`` (enabled inside the hold-off), ``top-refused`` and
       ``unit-pw-refused`` (one waiting client takes the freed channel),
       ``top-meet_port_move`` (an enabled client moved to another port) and
       ``top-meet_enable_swap`` (one write disables a client on one port and
       enables one on another)
   * - A ``MODE`` change while packets are in flight
     - As the specification ("Mode change"). The buffer clears for one cycle,
       a port waiting for its verdict is judged again, and a port writing drops
       the rest of its packet. A frame whose last word comes after the change
       is judged in the new mode. A client 0 packet of the old mode staged
       before the change carries the old wide bit to the buffer, which judges
       it beyond and counts it in JBUF_MISDIRECT, also when its verdict was
       under way at the change.
     - ``top-mode_narrow``, ``top-mode_wide``, ``unit-jbuf-case-ready_low``,
       ``unit-jbuf-case-flush_during_commit``, ``unit-pw-mode_bit``,
       ``top-meet_mode_client0`` (a client 0 packet staged across the
       change), ``unit-jbuf-case-mode_staged`` (both directions, one verdict
       cut by the change), ``top-slot_mode_staged_wide`` (wide packets staged
       before a change to narrow), ``top-slot_mode_repeat`` and
       ``top-slot_mode_aim55`` (control in flight at the change),
       ``top-mode_deskew`` (no deskew error at a change to wide)
   * - ``MAC_LOCAL``, ``MAC_PEER``, ``TUNNEL`` or ``PW_BASE`` written while
       frames are in flight
     - An encapsulator takes all four when it starts handing a frame to its
       MAC, so every frame carries the values of one cycle and a write during
       a frame applies from the next. A frame that starts between the writes
       of a LO and HI pair carries half of each. A decapsulator judges a frame
       by the values of the cycle before its last word.
     - ``unit-pw-header`` (400 frames with a register written every 20 to
       120 cycles)
   * - A ``DELAY[c]`` write while the client plays
     - A unit takes the setting with each slot's timestamp, so block 0 of
       every slot whose timestamp is read after the write is due at its
       timestamp plus the new setting. A start-up under way keeps the setting
       of its first slot. The unit does not restart. Its loop takes a
       difference above one block as a phase step and moves one lane clock a
       record until it is within one block (specification, "Recovery loop").
     - ``playout-delay-write`` (narrow, a write in every start-up hold and
       one while each client plays). No test writes it in wide mode.
   * - A ``LOOP_KP`` or ``LOOP_KI`` write while clients play
     - An update takes both gains once, with its error, so every unit uses
       the new gain from its next update and keeps its integral. A ``MODE``
       change reloads both defaults in the cycle it takes effect.
     - ``unit-loop`` (gains changed at every step of an update),
       ``top-loop_gains`` (600 gain writes while the wide client plays),
       ``unit-host`` (reload on a mode change)
   * - A ``REF_REQ`` while the increment slews
     - A usable source is taken on the next cycle. The increment keeps its
       value and moves towards the new source's rate by at most 2,048 LSB a
       window. A refused request keeps the source and its slew.
     - ``refsel`` (refused requests and a loss during a slew, the slew back),
       ``top-ext_ref_20mhz``
   * - A ``REF_REQ`` while the monitor window is open
     - The request is judged on the present flag of the last 64 cycles and the
       in-range flag of the monitors' last complete window.
     - ``refsel``, ``top-ext_ref_20mhz``, ``top-ref_flag``
   * - A ``REF_REQ`` in the cycle that the source in use is lost
     - A usable request wins and no lost flag is set. A refused one sets the
       fail flag, and the loss reverts to the oscillator and sets the lost flag.
     - no test
   * - An ``MDIO`` write while a frame is being sent
     - It is acknowledged and dropped. Status bits 15:0 shift during a read
       frame and are valid only once the busy bit is low.
     - ``top-meet_mdio_busy`` (a second write during the first frame, then
       a write after it)
   * - A host write and a sticky event on one status bit in one cycle
     - The event wins and the bit stays set. ``TRACE_STATUS`` bits 8 to 10 are
       the exception, where the write wins and the bit is cleared.
     - no test
   * - A read of a counter while it counts
     - Every read returns one 32-bit value of one cycle, which the reply holds
       while it is sent, and no counter spans two words. A read of the client
       counter being written waits for the write. Words read by separate
       commands (TB_INC and TB_NOW, the MAC[p] words, the four words of a
       capture record) are not taken together.
     - ``stats-hot-reads`` (client counters). No test for the status words.
   * - ``CNT_CLEAR`` and a client counter event
     - An event made up to 40 cycles before the clear counts before it, and is
       cleared, or after it. An event made after the clear always counts.
     - ``stats``, ``stats-plant-late-clear``, ``top-counters``
   * - ``CNT_CLEAR`` and a host read of a client counter
     - A read answered after the clear's cycle returns zero unless an event has
       counted since.
     - ``stats``, ``top-counters``
   * - ``CNT_CLEAR`` and a DECAP[p] event in one cycle
     - The event is lost. An event in a later cycle counts from zero.
     - no test (``unit-pw-counts`` ties the clear low, ``top-counters`` reads
       only the client counters after it)
   * - A counter at its top value and a clear in one cycle
     - The clear wins and the counter reads zero.
     - ``stats`` (saturated client counters, cleared later). No test puts the
       two in one cycle.
   * - Several events for one counter in one cycle
     - EG_LATE_COUNT adds the late records of every lane. JBUF_CONFLICTS and
       TRACE_DROPS count the cycle once. Each client counter source holds one
       pending event, and a second one before the first is counted is lost and
       sets STATS_OVERFLOW.
     - ``stats`` (lost events and the flag)
   * - Two decapsulators commit to one bank group in one cycle
     - The group's round-robin takes one beat a cycle and holds the other
       ports (``jw_ready`` low) until their turn.
     - ``unit-jbuf-case-read_while_written`` (the ports meet and
       JBUF_CONFLICTS counts)
   * - A commit and playout on one slot
     - A packet for the slot at the pointer is accepted only if playout has not
       read word 0 of that slot. Each word of the slot is then read only after
       the port has taken its four entries, at most two cycles behind them.
       Once word 0 has been read the packet is late. Reads of a client are also
       held while a verdict for it runs, so the slot plays wholly lost or
       wholly as the packet.
     - ``unit-jbuf-case-late_at_pointer``, ``-read_while_written``,
       ``-select_cycle_read``, ``-read_during_verdict``,
       ``-back_to_back_reads``, ``-read_behind_write`` (wide, the pointer
       reaches the slot during the commit), ``top-slot_wide_lead`` (wide
       packets arriving 1,100 down to 488 lane clocks before their slots)
   * - Two packets with one sequence number
     - Verdicts run one at a time, and the accepting verdict marks the slot
       full before the packet's beats are written. The second packet is a
       duplicate, even while the first is still being written, and leaves the
       slot unchanged.
     - ``unit-jbuf-narrow``, ``top-duplicate``, ``top-counters``. No test
       sends the copy while the first is written.
   * - Frames of one client on two ports
     - They are judged one at a time in the round-robin order of the ports,
       each against the pointer at its own verdict, and written to their own
       slots.
     - ``unit-jbuf-wide``, ``top-wide``, ``top-loss_wide``
   * - A flush (reacquisition, disable or mode change) during a commit
     - The rest of the packet's beats are taken and dropped, and they draw no
       second verdict. A last read of a slot abandoned by the flush changes
       nothing.
     - ``unit-jbuf-case-flush_during_commit``, ``-beats_before_flush``,
       ``-stray_last_read``
   * - A trace start while a recording runs, or while the SDRAM side is in
       reset
     - The start waits until the recording has ended and the SDRAM side runs,
       and then records from group 0.
     - ``top-first_sdram`` (start taken in the first cycle the SDRAM side
       runs). No test starts during a recording.
   * - Start and stop in one ``TRACE_CTRL`` write
     - The stop wins and no recording starts.
     - no test
   * - A ``TRACE_CTRL`` trigger or ``TRACE_POST`` write during a recording
     - The recording keeps the trigger and post count of its start, and the
       write applies to the next recording. Both registers read back the
       value written.
     - ``trace-settings``
   * - A trace stop while groups are being written
     - Partial groups are closed, every group is written, and
       ``TRACE_STATUS`` bit 3 rises once the last is in the SDRAM.
     - ``trace``, ``top-trace``, ``top-trace_lost``
   * - ``RST_REQ`` bit 8 during a recording
     - The recording ends with ``TRACE_STATUS`` bit 10 set, groups not yet
       written are lost, and the SDRAM is initialized before any access.
     - ``top-first_sdram``
   * - A ``TRACE_SELECT`` or ``MODE`` write during a recording
     - The taps follow at once. The first block of the new select is dropped
       and counted when it passes while the tap still holds the last block of
       the old one. Every block keeps the select and mode of the cycle its tap
       took it. A block that differs from its direction's open group closes
       that group, as a stop does, and starts the next one, so word 0 of a
       group gives the select and mode of all its blocks. A direction with no
       block under the new select keeps its group open until the stop.
     - ``trace-select-change`` (30 select and 10 mode changes in one
       recording). No test judges the blocks dropped at a change.
   * - ``READ_DATA``, trace write bursts and SDRAM refresh
     - A due refresh goes first, then a waiting read ahead of a full burst. A
       read waits for at most the burst in progress and one refresh. Write
       bursts keep their order.
     - ``trace``, ``top-trace`` (read back with refresh running, under the
       SDRAM model's checks), ``trace-with-capture`` (reads while a recording
       writes).
   * - ``READ_DATA`` before the SDRAM is initialized, or cut by a reset of its
       side
     - Before initialization it reads zero at once and ``READ_ADDR`` holds. A
       read cut by the reset reads zero and ``READ_ADDR`` advances.
     - no test
   * - Both injectors, trace and capture on one client
     - They run independently on the one select. Trace and capture take the
       injected block with its injected flag, and trigger 3 fires on the first
       injected block.
     - ``trace`` (both injectors during a recording, injected groups marked).
       No test of trigger 3.
   * - An ``INJ_*_LENGTH`` write while injecting
     - A run keeps the length of its ``INJ_*_CTRL`` write, and the new length
       applies from the next control write.
     - ``trace-inject-length`` (a once run and a repeat run)
   * - An ``INJ_*_CTRL`` write while injecting
     - The injection restarts at entry 0, and blocks that pass before entry 0
       is ready go through unchanged and set no late flag. A block that passes
       in the cycle of the write still takes the entry that was due. A write of
       0 stops it at once.
     - ``trace`` (egress injection stopped while repeating),
       ``trace-inject-restart`` (30 restarts in each direction, every other one
       in the cycle of a passing block), ``top-meet_inject_in_restart`` and
       ``top-meet_inject_eg_restart`` (30 restarts through the host port)
   * - An entry stored while the injector plays it
     - The fetch of the next block goes first and an entry is stored whole, so
       the block injected is wholly the old entry or wholly the new one.
     - no test
   * - A block of the selected client while its next entry is still fetched
     - The block passes unchanged and ``INJ_*_CTRL`` bit 8 is set.
     - no test (``top-inject_ingress`` and ``top-inject_egress`` see it clear)
   * - Capture and trace armed together
     - Both take the same records. A record being written into the capture
       buffer holds the next one for four cycles, and a trace tap that is
       still full when its next block passes drops that block.
     - ``trace-with-capture``, ``top-meet_trace_capture``
   * - ``CAP_CTRL`` armed again during a capture, or ``CAP_DATA`` read while
       records are stored
     - Arming starts again from record 0. A read of the word being written
       waits a cycle, and a record not yet stored reads what the buffer held
       before.
     - ``trace-capture-rearm`` (armed again after 4 to 64 records, 24 times),
       ``top-meet_capture_rearm``.
       No test reads while records are stored (``top-capture`` reads once the
       buffer is done).
