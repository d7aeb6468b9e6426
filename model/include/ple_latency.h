/* Pipeline latencies and assumed rates of the reference model */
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

/* Records (narrow) or groups (wide) after block 0 before the new period is used.
   Zero means the step from block 0 to the next record already uses it. */
#define PLE_LAT_LOOP_STEPS       0

/* Assumed until the specification gives them */
#define PLE_TB_SLEW_WINDOW       65536   /* engine cycles per slew step (1.31 ms) */
#define PLE_TB_SLEW_STEP         54      /* increment LSBs per step, 1 ppm of TB_INC_NOM */
#define PLE_REF_RANGE_PPM        500     /* clock monitor in-range window */

#endif
