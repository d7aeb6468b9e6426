Engine interface
================

This is the engine as seen from outside: the host protocol on the USB FIFO
port, the registers, and the outcome wherever two requests can meet on one
slot, address or resource. The lane record and the packet are defined in the
specification (sections "Lane record" and "Packet"), and the pins in
``doc/pins.rst``.

Host protocol
-------------

The USB FIFO bridge runs in asynchronous FT245 mode and is sampled in the
engine clock. Every access is one command, answered in full before the next
command byte is read.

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

A register access that is not acknowledged within 256 engine cycles is
answered with 0x15. Addresses are byte addresses of 32-bit registers.

Control registers
-----------------

All control registers reset to zero unless a reset value is given. They are
held in the host reset, so resetting the engine, egress, lane or Ethernet
domains through ``RST_REQ`` keeps the configuration.

=======  ===============  ====  ==========  ==========================================
Offset   Name             Bits  Reset       Meaning
=======  ===============  ====  ==========  ==========================================
0x0000   ID               31:0  0x504C4531  reads ``PLE1``
0x0004   VERSION          31:0  0x00010000
0x0008   MODE             0     0           1 = wide (one bonded client); a change
                                            reloads KP and KI with the mode's
                                            defaults and clears the buffer
0x000C   RST_REQ          8:0               write 1 to reset a domain alone (pulse):
                                            0 engine datapath, 1 egress, 2 lane,
                                            3 Ethernet transmit, 4 to 7 receive
                                            ports 0 to 3, 8 SDRAM
0x0010   CLIENT_EN        9:0               client enable (wide uses client 0); a
                                            client disabled gives up its channel,
                                            and no channel is given for 1.31 ms
0x0014   CLIENT_PORT      19:0              port of client c in bits 2c+1:2c
0x0018   MAC_LOCAL_LO     31:0              local MAC address, bits 31:0
0x001C   MAC_LOCAL_HI     15:0              local MAC address, bits 47:32
0x0020   MAC_PEER_LO      31:0              peer MAC address, bits 31:0
0x0024   MAC_PEER_HI      15:0              peer MAC address, bits 47:32
0x0028   TUNNEL           19:0  16          tunnel label sent and expected
0x002C   PW_BASE          19:0  1024        pseudowire label of client 0
0x0030   LOOP_KP          17:0  0x00800     recovery loop kp, 0.18 fixed point
0x0034   LOOP_KI          17:0  0x00080     recovery loop ki, 0.18 fixed point
0x0038   REF_REQ          1:0               request a timestamp reference:
                                            0 oscillator, 1 external input,
                                            2 forwarded lane clock
0x003C   MDIO             31:0              MDIO frame to send (write starts it)
0x0040   PHY_RST          3:0               PHY reset outputs, active low
0x0044   LEDS             7:0               status LEDs driven by software
0x0080   DELAY[c]         16:0              playout setting of client c in lane
                                            clocks (6.25 ns), at 0x80 + 4c, at most
                                            96,000 (600 µs)
=======  ===============  ====  ==========  ==========================================

The wide-mode defaults of KP and KI are 0x04000 and 0x00400.

Status words
------------

Status word *i* is read at 0x1000 + 4\ *i*. Writing a status word clears the
sticky bits written as one and leaves the rest. Counters saturate. They are
32 bits wide, except EG_LATE_COUNT, JBUF_CONFLICTS, JBUF_MISDIRECT and
PLAYOUT +2 and +4, which are 16 bits wide and read with zeros above.

==============  ================  ===================================================
Word            Name              Content
==============  ================  ===================================================
0 to 9          LANE[l]           bit 8 live; sticky bits 3:0: deskew_err,
                                  period_err, frame_err, clk_lost (bit 0)
10              LANE_LIVE         live lanes, bit per lane
11              EG_LATE           sticky, an egress record arrived after its start
12              PLL               bit 1 PLL B locked, bit 0 PLL A locked and the
                                  common phase found
13              MDIO              bit 16 busy, bits 15:0 data of the last read
14              REF               bits 1:0 source in use; sticky bit 8 a request
                                  failed, bit 9 the source in use was lost
15              TB_INC            timebase increment (2.24 lane clocks a cycle)
16              TB_NOW            timebase, integer lane clocks
17              CLK_FLAGS         bits 6:0 present, 14:8 in range, sticky 22:16 lost,
                                  for monitors 0 oscillator, 1 external reference,
                                  2 divided lane clock, 3 to 6 receive clocks 0 to 3
18 to 24        CLK_COUNT[m]      edges of monitor m in the last window (2^18
                                  engine cycles)
25              LANE_CLK          forwarded lane clocks in the last 16,384 engine
                                  cycles (52,429 at 160 MHz)
26              EG_LATE_COUNT     egress records dropped because they arrived
                                  after their start
27              JBUF              bit 0 the slot-state table is being cleared
28              JBUF_CONFLICTS    write beats stalled by another port on one group
29              JBUF_MISDIRECT    commits refused by the buffer's client check
30              STATS_OVERFLOW    sticky, a client counter event was lost because
                                  its source had one pending (never expected: each
                                  source makes at most one event per packet, and
                                  one waits at most 32 cycles)
31              CNT_CLEAR         write bit 0 to clear the encapsulator and
                                  decapsulator counters
32 + 8p         MAC[p]            +0 transmitted frames, +1 good frames received,
                                  +2 FCS errors, +3 receive errors, +4 length
                                  errors, +5 receive overruns, +6 bit 0 transmit
                                  side up, bit 1 receive side up
64 + 8p         DECAP[p]          +0 misdirected, +1 bad frames, +2 length errors,
                                  +3 staging overruns, +4 foreign frames
96 + 16c        PLAYOUT[c]        +0 slots played as data, +1 slots played as lost,
                                  +2 late hand-overs, +3 loop error of the last
                                  packet (signed, 1/256 lane clock), +4 wide lane
                                  mismatches, +5 bit 0 client acquired, bit 1
                                  refused a channel (narrow, enabled, and its
                                  port's three channels serve other clients)
==============  ================  ===================================================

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

Client counters
---------------

The per-client packet counters of all four ports are kept in one block RAM and
read at 0x1800 + 4(8c + k) for client *c* and kind *k*. A read is acknowledged
a few cycles later. Writing status word 31 bit 0 (CNT_CLEAR) clears all 80 at
once: from the next cycle on, every counter reads zero until an event counts
in it, and events keep counting through the clear. An event made up to 40
engine cycles before the clear may count either before it, and so be cleared,
or after it.

====  ========================================================
k     Counter
====  ========================================================
0     packets sent
1     encapsulator overruns (a packet dropped whole before it was sent)
2     good packets received (staged after a good FCS)
3     packets accepted by the jitter buffer
4     late
5     duplicate
6     beyond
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
0x2018   TRACE_DROPS    31:0   R       blocks dropped in this recording
0x201C   TRACE_GROUPS   31:0   R       groups the buffer holds (104,857)
0x2020   READ_ADDR      22:0   RW      SDRAM word address of READ_DATA
0x2024   READ_DATA      31:0   R       SDRAM word at READ_ADDR, which then advances
0x2040   INJ_IN_CTRL    1:0    RW      ingress injection: 0 off, 1 once, 2 repeat
                        7      R       injecting
                        8      W1C     a block passed before the next entry was
                                       ready
0x2044   INJ_IN_LENGTH  8:0    RW      entries played, 1 to 256
0x2048   INJ_IN_ENTRY   7:0    RW      entry for DATA0 to DATA2; a write loads it
0x204C   INJ_IN_DATA0   31:0   RW      block bits 31:0
0x2050   INJ_IN_DATA1   31:0   RW      block bits 63:32
0x2054   INJ_IN_DATA2   3:0    RW      block bits 67:64; a write stores the entry
                                       and advances INJ_IN_ENTRY
0x2060   INJ_EG_*                      the same for egress, at 0x2060 to 0x2074
0x2080   CAP_CTRL       0      RW      1 arms the capture buffer
                        2:1    RW      trigger, coded as in TRACE_CTRL
                        3      R       triggered
                        4      R       done, 128 records stored
                        23:16  R       records stored
0x2800   CAP_DATA       31:0   R       record r at 0x2800 + 16r: timestamp, block
                                       31:0, block 63:32, then bit 31 egress, bit 30
                                       injected and bits 3:0 block bits 67:64
=======  =============  =====  ======  ===============================================

Addresses outside the control registers, the status words (0x1000 to 0x17FF, where words above 255 read as zero),
the client counters (0x1800 to 0x193F) and the trace unit (0x2000 to 0x2FFF)
are never acknowledged, so the host port answers them with 0x15.

Where requests meet
-------------------

================================  ==================================================
Requests                          Outcome
================================  ==================================================
two decapsulators commit to one   one is stalled (``jw_ready`` low) until the other's
bank group in one cycle           beat is taken; the order between ports is free
a commit and playout on one slot  cannot happen for a packet that is accepted: an
                                  accepted packet is at distance 0 to region-1 ahead
                                  of the pointer, and the slot being played is
                                  taken before the pointer moves
two packets with one sequence     the first accepted sets the full bit; the second
number                            is a duplicate and leaves the slot unchanged
a host write and a sticky event   the event wins: the bit stays set
on one status bit in one cycle
a reference request while the     the request is judged on the monitors' last
monitor window is open            complete window
RST_REQ bits for several domains  every requested domain is reset; the engine and
in one write                      egress releases still wait for the common phase
a trace read (READ_DATA) while    the read waits for at most one burst; the order of
the trace is writing              write bursts is kept
CNT_CLEAR and a client counter    an event made up to 40 cycles before the clear
event                             counts before it, and is cleared, or after it;
                                  an event made after the clear always counts
CNT_CLEAR and a host read of a    a read answered after the clear's cycle returns
client counter                    zero unless an event has counted since
================================  ==================================================
