// C interface for the testbench
#include <deque>
#include <memory>

#include "core.h"
#include "ple_model.h"

namespace {

using namespace ple;

struct ApiModel : Listener {
  Config cfg;
  Timebase tb;
  std::unique_ptr<Engine> engine;
  uint64_t release_fs = 0;
  uint64_t period_fs = 20000000;
  int64_t tb_value = 0;
  int64_t tb_inc = kTbIncNominal;
  std::array<uint8_t, 2048> frame_in{};
  Frame frame_out;
  std::deque<Frame> frames;
  std::deque<EgressRecord> records;

  void on_frame(const Frame& frame) override { frames.push_back(frame); }
  void on_record(const EgressRecord& record) override { records.push_back(record); }
};

ApiModel* as_model(void* model) { return static_cast<ApiModel*>(model); }

}  // namespace

extern "C" {

void* ple_model_new(int wide) {
  ApiModel* model = new ApiModel;
  model->cfg.wide = wide != 0;
  model->cfg.client_enable = wide ? 1 : 0;
  return model;
}

void ple_model_free(void* model) { delete as_model(model); }

void ple_model_set_client(void* model, int client, int enable, int port, uint32_t delay) {
  Config& cfg = as_model(model)->cfg;
  if (client < 0 || client >= kClients) return;
  cfg.client_enable = (cfg.client_enable & ~(1u << client)) | (enable ? 1u << client : 0);
  cfg.client_port[client] = port & 3;
  cfg.delay[client] = delay;
}

void ple_model_set_mac(void* model, uint64_t local, uint64_t peer) {
  as_model(model)->cfg.mac_local = local;
  as_model(model)->cfg.mac_peer = peer;
}

void ple_model_set_labels(void* model, uint32_t tunnel_label, uint32_t pw_label_base) {
  as_model(model)->cfg.tunnel_label = tunnel_label & 0xfffff;
  as_model(model)->cfg.pw_label_base = pw_label_base & 0xfffff;
}

void ple_model_set_loop(void* model, uint32_t kp, uint32_t ki) {
  as_model(model)->cfg.loop_kp = kp & 0x3ffff;
  as_model(model)->cfg.loop_ki = ki & 0x3ffff;
}

void ple_model_set_engine_clock(void* model, uint64_t release_fs, uint64_t period_fs) {
  as_model(model)->release_fs = release_fs;
  as_model(model)->period_fs = period_fs ? period_fs : 1;
}

void ple_model_set_timebase(void* model, uint64_t value, uint32_t inc) {
  as_model(model)->tb_value = int64_t(value & ((uint64_t(1) << 56) - 1));
  as_model(model)->tb_inc = inc;
}

void ple_model_follow_bus(void* model, int follow) { as_model(model)->cfg.follow_bus = follow != 0; }

void ple_model_set_idle_first(void* model, int64_t lane_clock) { as_model(model)->cfg.idle_first = lane_clock; }

void ple_model_set_holdoff(void* model, int64_t cycles) { as_model(model)->cfg.holdoff = cycles < 0 ? 0 : cycles; }

int ple_model_start(void* model) {
  ApiModel* m = as_model(model);
  if (m->engine) return -1;
  m->tb.reset(m->tb_value, m->tb_inc);
  m->engine = std::make_unique<Engine>(m->cfg, m->tb, *m);
  return 0;
}

void ple_model_set_increment(void* model, int64_t cycle, uint32_t inc) { as_model(model)->tb.set_inc(cycle, inc); }

void ple_model_push_record(void* model, int lane, uint64_t lane_clock, uint64_t start_fs, uint32_t blk_31_0,
                           uint32_t blk_63_32, uint32_t blk_67_64) {
  ApiModel* m = as_model(model);
  if (!m->engine || lane < 0 || lane >= kLanes) return;
  LaneRecord record;
  record.lane = lane;
  record.lane_clock = int64_t(lane_clock);
  int64_t offset = int64_t(start_fs - m->release_fs);
  int64_t period = int64_t(m->period_fs);
  record.pin.cycle = floor_div(offset, period);
  record.pin.num = uint64_t(offset - record.pin.cycle * period);
  record.pin.den = uint64_t(period);
  record.blk = Block{uint64_t(blk_63_32) << 32 | blk_31_0, blk_67_64 & 0xf};
  m->engine->ingress(record);
}

void ple_model_push_bus(void* model, int64_t cycle, int lane, uint32_t ts, uint32_t blk_31_0, uint32_t blk_63_32,
                        uint32_t blk_67_64) {
  ApiModel* m = as_model(model);
  if (!m->engine) return;
  m->engine->observe_bus(lane, Block{uint64_t(blk_63_32) << 32 | blk_31_0, blk_67_64 & 0xf}, ts, cycle);
}

void ple_model_hold(void* model, int64_t cycle, int client) {
  ApiModel* m = as_model(model);
  if (!m->engine || client < 0 || client >= kClients) return;
  m->engine->advance_playout(cycle);
  m->engine->hold(client, cycle);
}

void ple_model_frame_byte(void* model, int index, uint8_t value) {
  ApiModel* m = as_model(model);
  if (index >= 0 && index < int(m->frame_in.size())) m->frame_in[size_t(index)] = value;
}

void ple_model_push_frame(void* model, int port, int64_t commit_cycle, int length, int good) {
  ApiModel* m = as_model(model);
  if (length < 0 || length > int(m->frame_in.size())) length = 0;
  ple_model_push_frame_bytes(model, port, commit_cycle, m->frame_in.data(), length, good);
}

void ple_model_push_frame_bytes(void* model, int, int64_t commit_cycle, const uint8_t* bytes, int length, int good) {
  ApiModel* m = as_model(model);
  if (!m->engine) return;
  m->engine->receive(bytes, length, good != 0, commit_cycle, -1);
}

void ple_model_advance(void* model, int64_t cycle) {
  ApiModel* m = as_model(model);
  if (m->engine) m->engine->advance(cycle);
}

int ple_model_pull_frame(void* model, int* port, int64_t* ready_cycle, int* length) {
  ApiModel* m = as_model(model);
  if (m->frames.empty()) return 0;
  m->frame_out = m->frames.front();
  m->frames.pop_front();
  *port = m->frame_out.port;
  *ready_cycle = m->frame_out.ready_cycle;
  *length = kFrameBytes;
  return 1;
}

uint8_t ple_model_frame_out_byte(void* model, int index) {
  ApiModel* m = as_model(model);
  return index >= 0 && index < kFrameBytes ? m->frame_out.bytes[size_t(index)] : 0;
}

int ple_model_pull_record(void* model, int* lane, int64_t* start, int64_t* handover, uint32_t* blk_31_0,
                          uint32_t* blk_63_32, uint32_t* blk_67_64, int* kind) {
  ApiModel* m = as_model(model);
  if (m->records.empty()) return 0;
  const EgressRecord& record = m->records.front();
  *lane = record.lane;
  *start = record.start;
  *handover = record.handover;
  *blk_31_0 = uint32_t(record.blk.low);
  *blk_63_32 = uint32_t(record.blk.low >> 32);
  *blk_67_64 = record.blk.high;
  *kind = record.kind;
  m->records.pop_front();
  return 1;
}

uint64_t ple_model_counter(void* model, int client, int which) {
  ApiModel* m = as_model(model);
  if (!m->engine || client < 0 || client >= kClients) return 0;
  const Counters& c = m->engine->counters(client);
  switch (which) {
    case PLE_CNT_ACCEPTED: return c.accepted;
    case PLE_CNT_LATE: return c.late;
    case PLE_CNT_DUPLICATE: return c.duplicate;
    case PLE_CNT_BEYOND: return c.beyond;
    case PLE_CNT_REACQUIRED: return c.reacquired;
    case PLE_CNT_MISDIRECTED: return c.misdirected;
    case PLE_CNT_BAD_FRAME: return c.bad_frame;
    case PLE_CNT_BAD_FCS: return c.bad_fcs;
    case PLE_CNT_DATA_SLOTS: return c.data_slots;
    case PLE_CNT_LOST_SLOTS: return c.lost_slots;
    case PLE_CNT_LANE_MISMATCH: return c.lane_mismatch;
    case PLE_CNT_FILL_BLOCKS: return c.fill_blocks;
    case PLE_CNT_LANE_DEAD: return c.lane_dead;
    case PLE_CNT_BUS_MISMATCH: return c.bus_mismatch;
    case PLE_CNT_STAMP_OFF: return c.stamp_off;
    case PLE_CNT_STAMP_MIN: return uint64_t(c.stamp_min);
    case PLE_CNT_STAMP_MAX: return uint64_t(c.stamp_max);
    default: return 0;
  }
}

}  // extern "C"
