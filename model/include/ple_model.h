/* C interface of the reference model, usable through DPI-C */
#ifndef PLE_MODEL_H
#define PLE_MODEL_H

#include <stdint.h>

#include "ple_latency.h"

#ifdef __cplusplus
extern "C" {
#endif

enum ple_counter {
  PLE_CNT_ACCEPTED = 0,
  PLE_CNT_LATE,
  PLE_CNT_DUPLICATE,
  PLE_CNT_BEYOND,
  PLE_CNT_REACQUIRED,
  PLE_CNT_MISDIRECTED,
  PLE_CNT_BAD_FRAME,
  PLE_CNT_BAD_FCS,
  PLE_CNT_DATA_SLOTS,
  PLE_CNT_LOST_SLOTS,
  PLE_CNT_LANE_MISMATCH,
  PLE_CNT_FILL_BLOCKS,
  PLE_CNT_LANE_DEAD,
  PLE_CNT_BUS_MISMATCH,
  PLE_CNT_STAMP_OFF,
  PLE_CNT_STAMP_MIN,   /* design stamp less the timebase at the pin, 2^-24 lane clocks, two's complement */
  PLE_CNT_STAMP_MAX
};

enum ple_record_kind { PLE_REC_IDLE = 0, PLE_REC_DATA = 1, PLE_REC_LOST = 2 };

/* configuration, before ple_model_start */
void *ple_model_new(int wide);
void ple_model_free(void *model);
void ple_model_set_client(void *model, int client, int enable, int port, uint32_t delay);
void ple_model_set_mac(void *model, uint64_t local, uint64_t peer);
void ple_model_set_labels(void *model, uint32_t tunnel_label, uint32_t pw_label_base);
void ple_model_set_loop(void *model, uint32_t kp, uint32_t ki);
void ple_model_set_engine_clock(void *model, uint64_t release_fs, uint64_t period_fs);
void ple_model_set_timebase(void *model, uint64_t value, uint32_t inc);
void ple_model_follow_bus(void *model, int follow);
void ple_model_set_idle_first(void *model, int64_t lane_clock);
void ple_model_set_holdoff(void *model, int64_t cycles);
int ple_model_start(void *model);

/* timebase increment from an engine cycle on, cycles counted from the common-phase release */
void ple_model_set_increment(void *model, int64_t cycle, uint32_t inc);

/* ingress record: forwarded lane clocks since reset, pin time of its first marker bit, blk_t in three words */
void ple_model_push_record(void *model, int lane, uint64_t lane_clock, uint64_t start_fs, uint32_t blk_31_0,
                           uint32_t blk_63_32, uint32_t blk_67_64);

/* block on the design's block bus, when the model follows it */
void ple_model_push_bus(void *model, int64_t cycle, int lane, uint32_t ts, uint32_t blk_31_0, uint32_t blk_63_32,
                        uint32_t blk_67_64);

/* cycle on which a client's playout unit has its first slot's metadata, when the model follows the bus */
void ple_model_hold(void *model, int64_t cycle, int client);

/* received frame, destination address to last block, committed at an engine cycle */
void ple_model_frame_byte(void *model, int index, uint8_t value);
void ple_model_push_frame(void *model, int port, int64_t commit_cycle, int length, int good);
void ple_model_push_frame_bytes(void *model, int port, int64_t commit_cycle, const uint8_t *bytes, int length,
                                int good);

/* run claims, fill and handover up to an engine cycle */
void ple_model_advance(void *model, int64_t cycle);

/* expected frames out of the encapsulators; bytes are read after a successful pull */
int ple_model_pull_frame(void *model, int *port, int64_t *ready_cycle, int *length);
uint8_t ple_model_frame_out_byte(void *model, int index);

/* expected egress records, in handover order per client */
int ple_model_pull_record(void *model, int *lane, int64_t *start, int64_t *handover, uint32_t *blk_31_0,
                          uint32_t *blk_63_32, uint32_t *blk_67_64, int *kind);

uint64_t ple_model_counter(void *model, int client, int which);

#ifdef __cplusplus
}
#endif

#endif
