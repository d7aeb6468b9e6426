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
0x0010   CLIENT_EN        9:0               client enable (wide uses client 0)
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
sticky bits written as one and leaves the rest. Counters are 32 bits and
saturate.
