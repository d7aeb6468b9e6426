/* Loopback through the C interface, one narrow client and then the wide client */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "ple_model.h"

#define RECORDS 40000
#define MAX_FRAMES 1024
#define LANE_FS 6250000ull
#define ENGINE_FS 20000000ull
#define HOLDOFF 5000

struct held {
  int64_t commit;
  int port;
  int good;
  uint8_t bytes[302];
};

static uint32_t sent[RECORDS][3];
static struct held queue[MAX_FRAMES];
static uint64_t state = 12345;

static uint64_t next_random(void) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return state;
}

/* pin time of record k's first marker bit */
static uint64_t record_fs(int lanes, long k) {
  uint64_t lane_clock = 40 + 50 * (uint64_t)(k / lanes) + (uint64_t)(k % lanes % 2);
  return lane_clock * LANE_FS + 1000000;
}

/* The first packet starts on the first record that reaches the block bus
   after the hold-off, and a wide group reaches it on the cycle of its lane 0. */
static long first_sent(int lanes) {
  int64_t latency = PLE_LAT_LANE_TO_BUS + (lanes > 1 ? PLE_LAT_DESKEW : 0);
  for (long k = 0; k < RECORDS; k += lanes)
    if ((int64_t)(record_fs(lanes, k) / ENGINE_FS) + latency >= HOLDOFF) return k;
  return -1;
}

static int run(int wide, int corrupt, int late_holdoff) {
  int lanes = wide ? 10 : 1;
  int queued = 0, head = 0, frames = 0;
  long data = 0, lost = 0, mismatches = 0, expected = -1, first = -1;

  void *model = ple_model_new(wide);
  ple_model_set_client(model, 0, 1, 0, wide ? 96000 : 16000);
  ple_model_set_engine_clock(model, 0, ENGINE_FS);
  ple_model_set_timebase(model, (uint64_t)0x5000 << 24, 53687091);
  ple_model_set_holdoff(model, HOLDOFF + (late_holdoff ? 200 : 0));
  if (ple_model_start(model)) return 0;

  for (int k = 0; k < RECORDS; ++k) {
    /* ingress record, lanes of a wide group one lane clock apart at most */
    int lane = k % lanes;
    uint64_t lane_clock = 40 + 50 * (uint64_t)(k / lanes) + (uint64_t)(lane % 2);
    uint64_t start_fs = record_fs(lanes, k);
    int64_t cycle = (int64_t)(start_fs / ENGINE_FS);
    uint64_t payload = next_random();
    sent[k][0] = (uint32_t)payload << 2 | 1;
    sent[k][1] = (uint32_t)(payload >> 30);
    sent[k][2] = (uint32_t)(payload >> 62) | 4;
    ple_model_push_record(model, lane, lane_clock, start_fs, sent[k][0], sent[k][1], sent[k][2]);

    /* loop frames back 20 us later, one dropped, one bad, one duplicated */
    int port, length;
    int64_t ready;
    while (ple_model_pull_frame(model, &port, &ready, &length)) {
      int copies = frames == 200 ? 2 : 1;
      for (int copy = 0; copy < copies && frames != 100; ++copy) {
        struct held *h = &queue[queued++ % MAX_FRAMES];
        h->commit = ready + 1000 + copy;
        h->port = port;
        h->good = frames != 150;
        for (int i = 0; i < length; ++i) h->bytes[i] = ple_model_frame_out_byte(model, i);
        for (int i = 0; i < 6; ++i) {
          uint8_t swap = h->bytes[i];
          h->bytes[i] = h->bytes[6 + i];
          h->bytes[6 + i] = swap;
        }
        if (corrupt && frames == 300) h->bytes[120] ^= 0x10;
      }
      frames++;
    }
    while (head < queued && queue[head % MAX_FRAMES].commit <= cycle) {
      struct held *h = &queue[head++ % MAX_FRAMES];
      ple_model_push_frame_bytes(model, h->port, h->commit, h->bytes, 302, h->good);
    }
    ple_model_advance(model, cycle);

    /* egress records against the blocks sent, in lane order within a group */
    int out_lane, kind;
    int64_t start, handover;
    uint32_t w0, w1, w2;
    while (ple_model_pull_record(model, &out_lane, &start, &handover, &w0, &w1, &w2, &kind)) {
      if (kind == PLE_REC_LOST && expected >= 0) {
        lost++;
        expected++;
      }
      if (kind != PLE_REC_DATA) continue;
      if (expected < 0) {
        if (!(w2 & 4)) continue; /* fill before the lanes went live */
        for (long i = 0; i < RECORDS && expected < 0; ++i)
          if (sent[i][0] == w0 && sent[i][1] == w1 && sent[i][2] == w2) expected = i;
        if (expected < 0) {
          mismatches++;
          continue;
        }
        first = expected;
      }
      if (expected >= RECORDS || sent[expected][0] != w0 || sent[expected][1] != w1 || sent[expected][2] != w2 ||
          out_lane != expected % lanes)
        mismatches++;
      expected++;
      data++;
    }
  }

  uint64_t duplicates = ple_model_counter(model, 0, PLE_CNT_DUPLICATE);
  uint64_t bad = ple_model_counter(model, 0, PLE_CNT_BAD_FCS);
  long want_first = first_sent(lanes);
  printf("api check %s: %d frames, %ld data records, %ld lost records, %ld mismatches, %llu duplicate, "
         "%llu bad FCS, first record played %ld, %ld after a hold-off of %d cycles\n",
         wide ? "wide" : "narrow", frames, data, lost, mismatches, (unsigned long long)duplicates,
         (unsigned long long)bad, first, want_first, HOLDOFF);
  ple_model_free(model);
  return data > RECORDS / 3 && mismatches == 0 && lost == 64 && duplicates == 1 && bad == 1 && first == want_first;
}

int main(int argc, char **argv) {
  int corrupt = argc > 1 && !strcmp(argv[1], "corrupt");
  int late_holdoff = argc > 1 && !strcmp(argv[1], "late_holdoff");
  int pass = run(0, corrupt, late_holdoff);
  pass = run(1, corrupt, late_holdoff) && pass;
  printf("api check: %s\n", pass ? "PASS" : "FAIL");
  return pass ? 0 : 1;
}
