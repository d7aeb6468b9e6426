Design review
=============

The plan was reviewed by working concrete cases through it and recomputing its
budgets. Each row below is a fault that could be shown with a failing case, the
fix taken, and the test or run that covers it. Rows M1 onwards come from the
Murphi models.

Plan review
-----------

====  ==================================================  ========  ==========================================  ==========================================
Row   Failing case                                        Severity  Fix                                         Covered by
====  ==================================================  ========  ==========================================  ==========================================
R1    Wide packet *n* in slot *n* mod 768 with a 16-bit   high      Every slot is found relative to the         Model: ``r1_wide_wrap``. Testbench:
      sequence: 65,536 is 256 mod 768, so after the wrap            playout pointer. The wide pointer starts    ``test_wide_seq_wrap``. Murphi: the
      packets 0 to 255 overwrite 65,280 to 65,535 before            with slot and sequence equal mod 4, so the  ``seq_mod_region`` variant must fail.
      they play. 8,192 blocks play as local fault every             group still equals the port.
      65.5 ms at any setting above about 256 µs.
R2    A port down for 2 s in wide mode: its 192 slots     high      768-entry slot-state table. A slot plays    Model: ``r2_port_down``. Testbench:
      keep old packets whose 16-bit sequence matches the            as data only if full and its stored         ``test_port_down``. Murphi: the
      due one again after 256 laps (196.6 ms), so 6,144             sequence is the due one.                    ``no_full_bit`` variant must fail.
      stale blocks play as data.
R3    Wide client at +100 ppm with lane 4 dead and        high      In wide mode a dead lane is filled in step  Model: ``r3_dead_lane``. Testbench:
      filled at the nominal rate: nine live lanes run               with the live lanes, and readmitted only    ``test_lane_drop_wide``.
      320 records/s faster than the fill, so the                    at a group boundary.
      crossing RAMs overflow in about 0.8 s or groups
      miss block 10n+4.
R4    Fixed 225 ns record slots stamped after the         high      Records separated by whole lane clocks,     Specification, "Delay budget". Model:
      crossing: with the forwarded clock 200 ppm from               stamped at lane-clock resolution before     ``r4_wide_budget``. Testbench: the delay
      the oscillator the grids slide a slot every                   the crossing, and played out on chosen      check of every wide scenario.
      1.125 s, so wide delay sweeps over 225 ns (7                  egress lane clocks.
      blocks).
R5    Egress domain reset alone restarts its read         medium    Engine and egress resets released only at   Testbench: ``test_reset_egress``,
      pointer on an arbitrary 80 MHz cycle, so records              their common phase, and the egress          ``test_reset_engine``, each with an access
      leave up to 212.5 ns late, and a zero offset                  crossing restarts with its fixed offset.    in the first cycle after the reset.
      reads an entry while it is written.
R6    PLL A needs an 800 MHz VCO, the datasheet limit,    medium    SDRAM clocks moved to PLL B, freeing an     Clock plan in ``doc/pins.rst``, PLL
      so an oscillator 20 ppm fast exceeds it, and all              output for the quarter-phase egress clock.  parameters in the place-and-route record.
      four outputs were in use.                                     The margin is listed as a known risk.
R7    DP16KD has no 512 by 36 mode, so 1,536 by 72        medium    Banks built from PDPW16KD (512 by 36).      ``runs/jbuf-ooc.md`` and the full place
      banks need 128 blocks, and the design 186 of 208.                                                         and route record: 96 blocks in the buffer.
====  ==================================================  ========  ==========================================  ==========================================

Second reading of the plan
--------------------------

====  ==================================================  ========  ==========================================  ==========================================
Row   Failing case                                        Severity  Fix                                         Covered by
====  ==================================================  ========  ==========================================  ==========================================
S1    Block 0 of a wide packet can belong on lane 0, 2,   high      The control word carries the first lane,    Model: ``wide_late_start``. Testbench:
      4, 6 or 8, and 65,536 x 32 leaves remainder 2 mod             and playout starts on it.                   ``test_wide_first_lane``.
      10, so a receiver that starts 65.536 ms into the
      stream puts every block on the wrong lane.
S2    After a 100 s outage with playout 1 ppm fast, or    high      Four consecutive late or beyond packets     Model: ``outage_reacquire``. Testbench:
      after a far-end restart, every packet is late or              of a client reacquire it: the region is     ``test_reacquire``.
      beyond and is dropped, so the client stays in                 flushed and the pointer reloaded.
      local fault for ever.
S3    The lane domain alone is reset with both pointers   high      A reset of either side of a pointer         Testbench: ``test_reset_lane``.
      of an empty lane RAM at 21: its write pointer                 crossing clears both pointers, and no
      becomes 0 and the engine reads eleven old records             transfer is taken until both sides have
      as new.                                                       left reset.
S4    A 20 MHz source on the 10 MHz reference input is    high      A source must be present and in range to    Model: ``ref_wrong_freq``. Testbench:
      present, so it is accepted, and the timebase runs             be accepted and to be kept.                 ``test_ref_wrong_freq``.
      at half rate, so a 600 µs setting needs 120 slots
      and narrow clients are lost.
S5    A permitted 200 ppm reference step at a 600 µs      high      The timebase increment is slewed after a    Model: ``ref_step_wide``. Testbench:
      setting moves the wide delay by 120 ns (3.8                   source change or loss, slowly enough for    ``test_ref_change``.
      blocks) until the recovery loop catches up.                   the recovery loop to hold 31.25 ns.
====  ==================================================  ========  ==========================================  ==========================================
