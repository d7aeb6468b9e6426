/* Pipeline latencies and rates of the reference model */
#ifndef PLE_LATENCY_H
#define PLE_LATENCY_H

/* Ingress, in engine cycles.  None of these enters the delay, because the
   stamp is taken at the pin and converted to the timebase. */
#define PLE_LAT_LANE_TO_BUS      24   /* record start at the pin to its block on the bus */
#define PLE_LAT_DESKEW           4    /* extra for wide group assembly */
#define PLE_LAT_DEAD_DETECT      22   /* last record start to the dead verdict (64 lane clocks and a synchronizer) */
#define PLE_LAT_ENCAP_TX         40   /* block 31 on the bus to the first frame byte on the wire */
#define PLE_LAT_RX_COMMIT        40   /* last frame byte at the pin to the commit in the buffer */

/* Playout, in egress lane clocks before the start of block 0 or of a record */
#define PLE_LAT_PLAY_CLAIM       160  /* slot claimed: verdict latched, full bit cleared, pointer advanced */
#define PLE_LAT_PLAY_HANDOVER    96   /* record handed to the egress lane (64 to 160 allowed) */

/* A record is scheduled on the first cycle whose registered eg_lc is within
   this lead of its start, and its start is converted to the timebase with the
   timebase and eg_lc of the cycle before (HAND_LEAD in playout_unit). */
#define PLE_LAT_PLAY_SCHEDULE    160

/* Block 0 after a hold is converted with the pair two cycles older still,
   because the start-up steering is two register stages deep (playout_unit). */
#define PLE_LAT_HOLD_STEER       2

/* Engine cycles from the commit of a client's first packet to the cycle its
   playout unit has the slot's metadata and starts to steer (jbuf_ctrl and
   playout_unit, first client of a burst; later ones wait their turn on the
   read bus, so the testbench takes this cycle from the design). */
#define PLE_LAT_HOLD_ENTER       93

/* Cycles from one record's scheduling to the next one's at the earliest,
   including the entry into the hold (sched_wait in playout_unit). */
#define PLE_LAT_SCHED_WAIT       4

/* The idle grid after reset or a mode change starts 228 lane clocks after the
   registered eg_lc (INIT_LEAD in playout_unit). */
#define PLE_LAT_IDLE_FIRST       228

/* Records (narrow) or groups (wide) after block 0 before the new period is used.
   Zero means the step from block 0 to the next record already uses it. */
#define PLE_LAT_LOOP_STEPS       0

/* Frequency-locked loop of the timebase (timebase): a quarter of the measured
   difference per window, or all of it back to nominal on the oscillator,
   never more than the step. */
#define PLE_TB_SLEW_WINDOW       262144  /* engine cycles per window (5.24 ms), WINDOW_LOG2 = 18 */
#define PLE_TB_SLEW_STEP         2048    /* increment LSBs per window, 38.1 ppm of TB_INC_NOM */
#define PLE_TB_SLEW_GAIN_SHIFT   2       /* quarter gain, GAIN_SHIFT */
#define PLE_REF_RANGE_PPM        500     /* clock monitor in-range window */

#endif
