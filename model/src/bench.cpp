// Client emulator, lab network and checker around the engine model
#include "bench.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>

namespace ple {

namespace {

constexpr int64_t kBillion = 1000000000;
constexpr int kRingBits = 17;
constexpr int64_t kRingSize = int64_t(1) << kRingBits;

// splitmix64
struct Random {
  uint64_t state;
  uint64_t next() {
    uint64_t z = (state += 0x9e3779b97f4a7c15ull);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
  }
  double uniform() { return double(next() >> 11) * (1.0 / 9007199254740992.0); }
  int64_t below(int64_t n) { return n <= 0 ? 0 : int64_t(next() % uint64_t(n)); }
};

// engine-cycle position of forwarded lane clock n, (n * scale + phase) / den
struct PinMap {
  uint64_t scale = 1, den = 1;
  int64_t clock = 0;
  int64_t cycle = 0;
  uint64_t rem = 0;

  void init(int64_t fwd_ppb, int64_t osc_ppb, uint64_t phase) {
    scale = uint64_t(5 * (kBillion + osc_ppb));
    den = uint64_t(16 * (kBillion + fwd_ppb));
    clock = 0;
    cycle = 0;
    rem = phase % den;
  }

  PinTime at(int64_t target) {
    unsigned __int128 acc = (unsigned __int128)uint64_t(target - clock) * scale + rem;
    if (acc >> 64 == 0) {
      uint64_t small = uint64_t(acc);
      cycle += int64_t(small / den);
      rem = small % den;
    } else {
      cycle += int64_t(acc / den);
      rem = uint64_t(acc % den);
    }
    clock = target;
    return PinTime{cycle, rem, den};
  }
};

// record starts of one client in forwarded lane clocks: ceil of k * 50 (1 + fwd) / (1 + client)
struct ClientClock {
  int64_t whole = 0;
  uint64_t rem = 0;
  uint64_t den = 1;
  uint64_t step = 1;

  void init(int64_t first, int64_t fwd_ppb, int64_t client_ppb) {
    whole = first;
    rem = 0;
    den = uint64_t(kBillion + client_ppb);
    step = uint64_t(kPeriodNominal * (kBillion + fwd_ppb));
  }

  void set_ppb(int64_t client_ppb) {
    uint64_t next_den = uint64_t(kBillion + client_ppb);
    rem = uint64_t((unsigned __int128)rem * next_den / den);
    den = next_den;
  }

  int64_t next() {
    int64_t start = whole + (rem > 0 ? 1 : 0);
    rem += step;
    whole += int64_t(rem / den);
    rem %= den;
    return start;
  }
};

Block make_block(Random& random) {
  uint64_t payload = random.next();
  uint64_t extra = random.next();
  uint32_t sync = (extra & 1) ? 1 : 2;
  uint32_t valid = (extra >> 8) % 10007 != 0;
  uint32_t fault = (extra >> 24) % 10009 == 0;
  return Block{payload << 2 | sync, uint32_t(payload >> 62) | valid << 2 | fault << 3};
}

enum EventType : uint8_t { kEventGen, kEventTx, kEventArrive, kEventCommit };

struct Event {
  int64_t cycle;
  uint64_t order;
  EventType type;
  int16_t index;
  bool good;
  int32_t frame;
  bool operator>(const Event& other) const {
    return cycle != other.cycle ? cycle > other.cycle : order > other.order;
  }
};

// status of one packet, by tag
enum Status : uint8_t {
  kDelivered = 1,
  kAccepted = 2,
  kDropped = 4,
  kPlayedData = 8,
  kPlayedLost = 16,
};

struct BusEntry {
  Block blk;
  int64_t tb_pin = 0;
  uint32_t ts = 0;
  int8_t lane = 0;
  bool record = false;
};

struct ClientCheck {
  std::vector<BusEntry> ring;
  int64_t bus_count = 0;
  std::vector<uint8_t> status;
  int64_t expected = -1;
  int64_t settle_from = INT64_MAX;
  int64_t first_tag = INT64_MAX, last_tag = -1;
  int64_t start_tag = -1;
  int64_t restart_cycle = -1;
  int lf_position = 0;
  int lf_run = 0;                // local-fault blocks of an unfinished lost packet
  std::vector<std::string> notes;
};

class Bench : public Listener {
 public:
  explicit Bench(const Scenario& scenario);
  Result run();

  void on_bus_block(int client, int64_t index, const Block& blk, int lane, uint32_t ts, int64_t tb_pin,
                    bool record) override;
  void on_frame(const Frame& frame) override;
  void on_verdict(int client, int64_t tag, Verdict verdict, int64_t cycle) override;
  void on_record(const EgressRecord& record) override;
  void on_start(int client, int64_t start) override;
  void on_restart(int client, int64_t cycle) override;
  void on_loop(int client, int64_t start, int32_t error) override;

 private:
  void build_timebase();
  void push(int64_t cycle, EventType type, int index, int frame = -1, bool good = true);
  void generate_narrow(int client);
  void generate_wide();
  bool silent(int lane, int64_t cycle) const;
  void transmit(const Event& event);
  void arrive(const Event& event);
  void note(int client, const std::string& text);
  void finish();

  Scenario sc_;
  Config cfg_;
  Timebase tb_;
  std::unique_ptr<Engine> engine_;
  Random random_;
  Random network_random_;
  std::array<Random, kClients> block_random_{};
  std::array<ClientClock, kClients> clock_{};
  std::array<PinMap, kLanes> pins_{};
  std::array<int64_t, kClients> next_start_{};
  std::array<size_t, kClients> next_step_{};
  std::array<int, kLanes> lane_order_{};
  std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events_;
  uint64_t order_ = 0;
  std::vector<Frame> pool_;
  std::vector<int32_t> free_;
  std::array<int64_t, kPorts> tx_free_{}, rx_free_{};
  std::array<ClientCheck, kClients> check_{};
  int64_t end_cycle_ = 0;
  int64_t budget_ = 0;
  bool forced_ = false;
  int64_t saved_period_ = 0;
  Result result_;
};

Bench::Bench(const Scenario& scenario) : sc_(scenario) {
  cfg_.wide = sc_.wide;
  cfg_.client_enable = sc_.wide ? 1 : sc_.client_enable;
  for (int c = 0; c < kClients; ++c) {
    cfg_.client_port[c] = c % kPorts;
    cfg_.delay[c] = sc_.delay;
  }
  cfg_.mutation = sc_.mutation;
  cfg_.integ_limit = sc_.integ_limit;
  cfg_.target_trim = sc_.target_trim;
  cfg_.hold_integral = sc_.hold_integral;
  cfg_.error_fraction = sc_.error_fraction;

  random_.state = sc_.seed * 0x1234567ull + 17;
  network_random_.state = sc_.seed * 0x7654321ull + 29;
  for (int c = 0; c < kClients; ++c) block_random_[c].state = sc_.seed * 1000003ull + uint64_t(c);

  end_cycle_ = int64_t(sc_.seconds * double(kCyclesPerSecond));
  budget_ = int64_t(sc_.wide ? 5 : 50) << kFracBits;
  result_.name = sc_.name;
  result_.simulated_seconds = sc_.seconds;

  build_timebase();
  engine_ = std::make_unique<Engine>(cfg_, tb_, *this);

  for (int c = 0; c < kClients; ++c) {
    check_[c].ring.resize(kRingSize);
    result_.clients[c].used = sc_.wide ? c == 0 : (cfg_.client_enable >> c & 1);
    result_.clients[c].budget = budget_;
  }
  // one forwarded clock, so one phase for every lane
  uint64_t phase = random_.next();
  for (int j = 0; j < kLanes; ++j) pins_[j].init(sc_.fwd_ppb, sc_.osc_ppb, phase);
  for (int j = 0; j < kLanes; ++j) lane_order_[j] = j;
  std::stable_sort(lane_order_.begin(), lane_order_.end(),
                   [&](int a, int b) { return sc_.lane_skew[a] < sc_.lane_skew[b]; });
}

// reference selection: a clock monitor checks the candidate, then the increment slews
void Bench::build_timebase() {
  tb_.reset(sc_.tb_start << kFracBits, kTbIncNominal);
  double osc = 1.0 + double(sc_.osc_ppb) * 1e-9;
  int64_t inc = kTbIncNominal;
  int64_t target = kTbIncNominal;
  bool oscillator = true;
  std::vector<RefRequest> refs = sc_.refs;
  std::sort(refs.begin(), refs.end(), [](const RefRequest& a, const RefRequest& b) { return a.at < b.at; });
  size_t next = 0;

  for (int64_t window = 0; window <= end_cycle_; window += PLE_TB_SLEW_WINDOW) {
    while (next < refs.size() && refs[next].at <= window) {
      const RefRequest& request = refs[next++];
      if (request.lost) {
        target = kTbIncNominal;
        oscillator = true;
        result_.ref_flag = true;
        continue;
      }
      double measured = request.ratio / osc;
      bool in_range = std::fabs(measured - 1.0) <= PLE_REF_RANGE_PPM * 1e-6;
      if (in_range || (sc_.mutation & kMutRefNoRangeCheck)) {
        target = std::llround(double(kTbIncNominal) * measured);
        oscillator = false;
      } else {
        result_.ref_refused = true;
        result_.ref_flag = true;
      }
    }
    // a quarter of the difference, or all of it on the oscillator, rounded down as the shift does
    int64_t move = oscillator ? target - inc : floor_div(target - inc, int64_t(1) << PLE_TB_SLEW_GAIN_SHIFT);
    move = std::min<int64_t>(std::max<int64_t>(move, -PLE_TB_SLEW_STEP), PLE_TB_SLEW_STEP);
    if (move != 0) {
      inc += move;
      tb_.set_inc(window, inc);
    }
  }
  result_.final_inc = inc;
}

void Bench::push(int64_t cycle, EventType type, int index, int frame, bool good) {
  events_.push(Event{cycle, order_++, type, int16_t(index), good, frame});
}

bool Bench::silent(int lane, int64_t cycle) const {
  for (const LaneOutage& outage : sc_.lane_outages)
    if (outage.lane == lane && cycle >= outage.from && cycle < outage.to) return true;
  return false;
}

// client emulator

void Bench::generate_narrow(int client) {
  int64_t last_cycle = 0;
  for (int k = 0; k < kBlocksPerPacket; ++k) {
    int64_t start = next_start_[client];
    LaneRecord record;
    record.lane = client;
    record.lane_clock = start;
    record.pin = pins_[client].at(start);
    record.blk = make_block(block_random_[client]);
    last_cycle = record.pin.cycle;
    if (!silent(client, record.pin.cycle)) {
      engine_->ingress(record);
      result_.blocks_in++;
    }
    while (next_step_[client] < sc_.steps.size()) {
      const ClientStep& step = sc_.steps[next_step_[client]];
      if (step.client != client) {
        next_step_[client]++;
        continue;
      }
      if (step.at > record.pin.cycle) break;
      clock_[client].set_ppb(step.ppb);
      next_step_[client]++;
    }
    next_start_[client] = clock_[client].next();
  }
  engine_->lane_idle_until(client, last_cycle);
  PinMap probe = pins_[client];
  push(probe.at(next_start_[client]).cycle, kEventGen, client);
}

void Bench::generate_wide() {
  int64_t last_cycle = 0;
  for (int g = 0; g < kBlocksPerPacket; ++g) {
    int64_t group_start = next_start_[0];
    for (int j : lane_order_) {
      LaneRecord record;
      record.lane = j;
      record.lane_clock = group_start + sc_.lane_skew[j];
      record.pin = pins_[j].at(record.lane_clock);
      record.blk = make_block(block_random_[j]);
      last_cycle = std::max(last_cycle, record.pin.cycle);
      if (!silent(j, record.pin.cycle)) {
        engine_->ingress(record);
        result_.blocks_in++;
      }
    }
    next_start_[0] = clock_[0].next();
  }
  for (int j = 0; j < kLanes; ++j) engine_->lane_idle_until(j, last_cycle);
  PinMap probe = pins_[0];
  push(probe.at(next_start_[0]).cycle, kEventGen, 0);
}

// lab network: serialization on each port, delay, loss, reordering, duplication, bad FCS

void Bench::on_frame(const Frame& frame) {
  int32_t index;
  if (free_.empty()) {
    index = int32_t(pool_.size());
    pool_.push_back(frame);
  } else {
    index = free_.back();
    free_.pop_back();
    pool_[index] = frame;
  }
  ClientCheck& check = check_[frame.client];
  if (int64_t(check.status.size()) <= frame.tag) check.status.resize(size_t(frame.tag) + 1, 0);
  result_.frames++;
  push(frame.ready_cycle, kEventTx, frame.port, index);
}

void Bench::transmit(const Event& event) {
  Frame& frame = pool_[event.frame];
  int port = frame.port;
  int64_t begin = std::max(event.cycle * 5, tx_free_[port]);
  int64_t end = begin + kFifthsPerFrame;
  tx_free_[port] = end;

  bool down = sc_.net.drop_before_tag >= 0 && frame.tag < sc_.net.drop_before_tag;
  for (const PortOutage& outage : sc_.port_outages)
    if (outage.port == port && begin / 5 >= outage.from && begin / 5 < outage.to) down = true;
  const Network& net = sc_.net;
  if (down || (net.loss > 0 && network_random_.uniform() < net.loss)) {
    result_.net_lost++;
    free_.push_back(event.frame);
    return;
  }

  // the far end sends back to us
  for (int i = 0; i < 6; ++i) std::swap(frame.bytes[i], frame.bytes[6 + i]);

  int copies = 1;
  if (net.duplicate > 0 && network_random_.uniform() < net.duplicate) {
    copies = 2;
    result_.net_duplicated++;
  }
  for (int copy = 0; copy < copies; ++copy) {
    int64_t delay = net.base_delay + network_random_.below(net.jitter + 1);
    if (net.reorder > 0 && network_random_.uniform() < net.reorder) delay += net.reorder_delay;
    bool good = !(net.bad_fcs > 0 && network_random_.uniform() < net.bad_fcs);
    if (!good) result_.net_bad++;
    int32_t index = event.frame;
    if (copy > 0) {
      index = int32_t(pool_.size());
      pool_.push_back(frame);
    }
    push(ceil_div(end, 5) + delay, kEventArrive, port, index, good);
  }
}

void Bench::arrive(const Event& event) {
  int port = event.index;
  bool down = false;
  for (const PortOutage& outage : sc_.port_outages)
    if (outage.port == port && event.cycle >= outage.from && event.cycle < outage.to) down = true;
  if (down) {
    free_.push_back(event.frame);
    return;
  }
  int64_t begin = std::max(event.cycle * 5, rx_free_[port]);
  int64_t end = begin + kFifthsPerFrame;
  rx_free_[port] = end;
  push(ceil_div(end, 5) + PLE_LAT_RX_COMMIT, kEventCommit, port, event.frame, event.good);
}

// checker

void Bench::note(int client, const std::string& text) {
  ClientCheck& check = check_[client];
  if (check.notes.size() < 8) check.notes.push_back(text);
}

void Bench::on_bus_block(int client, int64_t index, const Block& blk, int lane, uint32_t ts, int64_t tb_pin,
                         bool record) {
  ClientCheck& check = check_[client];
  check.ring[size_t(index & (kRingSize - 1))] = BusEntry{blk, tb_pin, ts, int8_t(lane), record};
  check.bus_count = index + 1;
}

void Bench::on_verdict(int client, int64_t tag, Verdict verdict, int64_t cycle) {
  ClientCheck& check = check_[client];
  ClientResult& out = result_.clients[client];
  if (tag < 0 || tag >= int64_t(check.status.size())) return;
  uint8_t& status = check.status[size_t(tag)];
  status |= kDelivered;
  if ((verdict == kAccept && check.start_tag < 0) || verdict == kReacquire) check.start_tag = tag;
  switch (verdict) {
    case kAccept:
    case kReacquire: status |= kAccepted; break;
    case kLate:
      // a copy of a packet already taken, or one older than the packet that started playout, is no underflow
      if ((status & kAccepted) || tag < check.start_tag) {
        out.late_duplicate++;
        break;
      }
      status |= kDropped;
      if (out.late++ == 0)
        note(client, "packet " + std::to_string(tag) + " late at " + std::to_string(double(cycle) / kCyclesPerMs) +
                         " ms, status " + std::to_string(status));
      break;
    case kBeyond: status |= kDropped; out.beyond++; break;
    case kDuplicate: out.duplicate++; break;
    default: break;
  }
  if (verdict == kReacquire) out.reacquired++;
}

void Bench::on_start(int client, int64_t start) {
  ClientCheck& check = check_[client];
  check.expected = -1;
  check.lf_position = 0;
  if (check.settle_from == INT64_MAX) check.settle_from = start + int64_t(sc_.settle_ms * 160000.0);
}

void Bench::on_loop(int client, int64_t start, int32_t error) {
  if (start < check_[client].settle_from) return;
  result_.clients[client].loop_errors[size_t(std::min(std::max(error, -4), 4) + 4)]++;
}

void Bench::on_restart(int client, int64_t cycle) {
  ClientCheck& check = check_[client];
  ClientResult& out = result_.clients[client];
  out.restarts++;
  out.lf_cut += uint64_t(check.lf_run);
  check.restart_cycle = cycle;
  check.lf_run = 0;
  check.expected = -1;
  check.lf_position = 0;
}

void Bench::on_record(const EgressRecord& record) {
  result_.records_out++;
  if (record.kind == kRecordIdle) return;
  ClientCheck& check = check_[record.client];
  ClientResult& out = result_.clients[record.client];

  if (record.kind == kRecordLost) {
    out.lf_blocks++;
    if (check.expected < 0) {
      out.lf_errors++;
      note(record.client, "local fault before any data");
      return;
    }
    int64_t index = check.expected++;
    check.lf_run = int((index + 1) % kBlocksPerPacket);
    if (index % kBlocksPerPacket != check.lf_position) {
      out.lf_errors++;
      note(record.client, "local fault inside a packet at block " + std::to_string(index));
    }
    check.lf_position = int((index + 1) % kBlocksPerPacket);
    if (index % kBlocksPerPacket == kBlocksPerPacket - 1) {
      int64_t tag = index / kBlocksPerPacket;
      out.lf_packets++;
      check.first_tag = std::min(check.first_tag, tag);
      check.last_tag = std::max(check.last_tag, tag);
      uint8_t status = tag < int64_t(check.status.size()) ? check.status[size_t(tag)] : 0;
      if (status & kAccepted) {
        out.lf_errors++;
        note(record.client, "accepted packet " + std::to_string(tag) + " played as local fault");
      } else if (status & kDelivered) {
        out.lf_late++;
      } else {
        out.lf_net_lost++;
      }
      if (tag < int64_t(check.status.size())) check.status[size_t(tag)] |= kPlayedLost;
    }
    return;
  }

  // data: the block must be the one that went onto the bus
  int64_t index = record.index;
  if (index < 0 || index >= check.bus_count || index < check.bus_count - kRingSize) {
    out.window_errors++;
    note(record.client, "data block " + std::to_string(index) + " outside the bus window");
    return;
  }
  const BusEntry& entry = check.ring[size_t(index & (kRingSize - 1))];
  if (entry.blk != record.blk) {
    out.block_errors++;
    note(record.client, "block " + std::to_string(index) + " changed");
  }
  if (entry.lane != record.lane) {
    out.lane_errors++;
    note(record.client, "block " + std::to_string(index) + " on lane " + std::to_string(record.lane) +
                            ", came in on lane " + std::to_string(entry.lane));
  }
  if (check.expected >= 0 && index != check.expected) {
    out.index_breaks++;
    note(record.client, "block " + std::to_string(index) + " played where " + std::to_string(check.expected) +
                            " was due");
  }
  check.expected = index + 1;
  check.lf_position = int(check.expected % kBlocksPerPacket);
  check.lf_run = 0;
  out.data_blocks++;
  if (index % kBlocksPerPacket == 0) {
    int64_t tag = index / kBlocksPerPacket;
    check.first_tag = std::min(check.first_tag, tag);
    check.last_tag = std::max(check.last_tag, tag);
    if (tag < int64_t(check.status.size())) check.status[size_t(tag)] |= kPlayedData;
  }

  // delay at the pins in the timebase, ingress record start to egress record start
  if (!entry.record) return;
  int64_t error = egress_timebase(tb_, record.start) - entry.tb_pin - (int64_t(sc_.delay) << kFracBits);
  int64_t magnitude = std::llabs(error);
  out.worst_transient = std::max(out.worst_transient, magnitude);
  if (check.restart_cycle >= 0 && magnitude <= budget_) {
    out.recovery_ms = std::max(out.recovery_ms, double(record.handover - check.restart_cycle) / kCyclesPerMs);
    check.restart_cycle = -1;
  }
  if (record.start < check.settle_from) return;
  if (magnitude > budget_) out.last_over_ms = double(record.handover) / kCyclesPerMs;
  if (record.handover < int64_t(sc_.recover_by_ms * kCyclesPerMs)) {
    if (magnitude > budget_) out.recovery_over++;
    return;
  }
  out.delay_checked++;
  int64_t cycle = schedule_cycle(record.start);
  int64_t start_tb = tb_.whole(cycle) + record.start - egress_count(cycle);
  int64_t stamp = int64_t(int32_t(entry.ts - uint32_t(entry.tb_pin >> kFracBits))) * (int64_t(1) << kFracBits) -
                  (entry.tb_pin & ((int64_t(1) << kFracBits) - 1));
  int64_t conversion = egress_timebase(tb_, record.start) - (start_tb << kFracBits);
  std::array<int64_t, 3> part{conversion, error - conversion - stamp, stamp};
  for (int i = 0; i < 3; ++i) {
    out.part_low[size_t(i)] = std::min(out.part_low[size_t(i)], part[size_t(i)]);
    out.part_high[size_t(i)] = std::max(out.part_high[size_t(i)], part[size_t(i)]);
  }
  out.worst_delay = std::max(out.worst_delay, magnitude);
  out.lowest_delay = std::min(out.lowest_delay, error);
  out.highest_delay = std::max(out.highest_delay, error);
  if (magnitude > budget_) {
    if (out.delay_over == 0)
      note(record.client, "delay off by " + std::to_string(double(error) / double(1 << kFracBits) * 6.25) +
                              " ns at egress lane clock " + std::to_string(record.start));
    out.delay_over++;
  }
}

void Bench::finish() {
  std::vector<std::string>& failures = result_.failures;
  for (int c = 0; c < kClients; ++c) {
    ClientResult& out = result_.clients[c];
    if (!out.used) continue;
    ClientCheck& check = check_[c];
    const Counters& count = engine_->counters(c);
    out.lane_mismatch = count.lane_mismatch;
    out.fill_blocks = count.fill_blocks;
    out.bad_fcs = count.bad_fcs;
    out.misdirected = count.misdirected;

    // network losses between the first and the last packet played
    if (check.last_tag >= 0)
      for (int64_t tag = check.first_tag; tag <= check.last_tag; ++tag)
        if (!(check.status[size_t(tag)] & kDelivered)) out.net_lost_in_range++;

    std::string who = sc_.wide ? "wide client" : "client " + std::to_string(c);
    auto fail = [&](const std::string& text) { failures.push_back(who + ": " + text); };
    if (out.data_blocks == 0) fail("no data played");
    if (out.block_errors) fail(std::to_string(out.block_errors) + " blocks changed");
    if (out.lane_errors) fail(std::to_string(out.lane_errors) + " blocks on the wrong lane");
    if (out.window_errors) fail(std::to_string(out.window_errors) + " blocks outside the bus window");
    if (out.lf_errors) fail(std::to_string(out.lf_errors) + " local-fault errors");
    if (out.index_breaks) fail(std::to_string(out.index_breaks) + " slips (block skipped or repeated)");
    if (out.lane_mismatch) fail(std::to_string(out.lane_mismatch) + " first-lane mismatches");
    if (!sc_.expect_late && (out.late || out.beyond))
      fail(std::to_string(out.late) + " late and " + std::to_string(out.beyond) + " beyond (buffer slips)");
    if (!sc_.expect_reacquire && !sc_.allow_reacquire && out.reacquired) fail(std::to_string(out.reacquired) + " reacquisitions");
    if (sc_.expect_reacquire && !out.reacquired) fail("no reacquisition");
    if (out.lf_blocks != kBlocksPerPacket * out.lf_packets + out.lf_cut)
      fail(std::to_string(out.lf_blocks) + " local-fault blocks for " + std::to_string(out.lf_packets) +
           " packets and " + std::to_string(out.lf_cut) + " blocks cut by a restart");
    if (out.restarts == 0 && out.lf_net_lost != out.net_lost_in_range)
      fail(std::to_string(out.lf_net_lost) + " lost packets played as local fault, " +
           std::to_string(out.net_lost_in_range) + " lost in the network");
    if (sc_.expect_no_loss && out.lf_blocks) fail(std::to_string(out.lf_blocks) + " local-fault blocks without loss");
    if (out.delay_checked == 0) fail("no delay checked");
    if (out.recovery_over && out.last_over_ms >= sc_.recover_by_ms)
      fail("delay still off by more than one block at " + std::to_string(out.last_over_ms) + " ms");
    if (out.delay_over)
      fail(std::to_string(out.delay_over) + " blocks off the delay by more than one block, worst " +
           std::to_string(double(out.worst_delay) / double(1 << kFracBits) * 6.25) + " ns");
    for (const std::string& text : check.notes) failures.push_back(who + " note: " + text);
  }
  if (sc_.expect_refused && !result_.ref_refused) failures.push_back("reference request was not refused");
  if (sc_.expect_refused && result_.final_inc != kTbIncNominal) failures.push_back("timebase increment moved");

  bool any_failure = false;
  for (const std::string& text : failures)
    if (text.find(" note: ") == std::string::npos) any_failure = true;
  result_.pass = !any_failure;
}

Result Bench::run() {
  auto wall = std::chrono::steady_clock::now();

  // first records, a few lane clocks apart per client
  for (int c = 0; c < kClients; ++c) {
    if (!result_.clients[c].used) continue;
    int64_t first = 8 + random_.below(kPeriodNominal);
    clock_[c].init(first, sc_.fwd_ppb, sc_.client_ppb[c]);
    next_start_[c] = clock_[c].next();
    PinMap probe = pins_[c];
    push(probe.at(next_start_[c]).cycle, kEventGen, c);
  }

  while (!events_.empty()) {
    Event event = events_.top();
    if (event.cycle > end_cycle_) break;
    events_.pop();
    engine_->advance_playout(event.cycle);
    if (sc_.force_from >= 0 && !forced_ && event.cycle >= sc_.force_from) {
      // client rate in egress lane clocks, then the forced offset
      double rate = (1.0 + double(sc_.client_ppb[0]) * 1e-9) / (1.0 + double(sc_.osc_ppb) * 1e-9);
      double period = double(kPeriodNominal) / rate / (1.0 + double(sc_.force_ppb) * 1e-9);
      saved_period_ = engine_->period(0);
      engine_->force_period(0, std::llround(period * double(int64_t(1) << kFracBits)));
      forced_ = true;
    }
    switch (event.type) {
      case kEventGen:
        if (sc_.wide)
          generate_wide();
        else
          generate_narrow(event.index);
        break;
      case kEventTx: transmit(event); break;
      case kEventArrive: arrive(event); break;
      case kEventCommit: {
        const Frame& frame = pool_[event.frame];
        engine_->receive(frame.bytes.data(), kFrameBytes, event.good, event.cycle, frame.tag);
        free_.push_back(event.frame);
        break;
      }
    }
  }
  engine_->advance_playout(end_cycle_);
  finish();
  result_.wall_seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
  return result_;
}

}  // namespace

Result run_scenario(const Scenario& scenario) {
  Bench bench(scenario);
  return bench.run();
}

std::string describe(const Result& result) {
  std::string text;
  char line[512];
  std::snprintf(line, sizeof line, "%s: %s  (%.3f s simulated in %.1f s, %.1f M blocks in, %.2f M blocks/s)\n",
                result.name.c_str(), result.pass ? "PASS" : "FAIL", result.simulated_seconds, result.wall_seconds,
                double(result.blocks_in) * 1e-6, double(result.blocks_in) * 1e-6 / std::max(result.wall_seconds, 1e-9));
  text += line;
  for (int c = 0; c < kClients; ++c) {
    const ClientResult& out = result.clients[c];
    if (!out.used) continue;
    std::snprintf(line, sizeof line,
                  "  client %d: data %llu  lf %llu (%llu pkts: %llu lost, %llu late)  slips %llu  late %llu "
                  "beyond %llu  dup %llu  reacq %llu  worst %.2f ns (transient %.2f ns)  over %llu\n",
                  c, (unsigned long long)out.data_blocks, (unsigned long long)out.lf_blocks,
                  (unsigned long long)out.lf_packets, (unsigned long long)out.lf_net_lost,
                  (unsigned long long)out.lf_late, (unsigned long long)out.index_breaks,
                  (unsigned long long)out.late, (unsigned long long)out.beyond,
                  (unsigned long long)out.duplicate, (unsigned long long)out.reacquired,
                  double(out.worst_delay) / double(1 << kFracBits) * 6.25,
                  double(out.worst_transient) / double(1 << kFracBits) * 6.25, (unsigned long long)out.delay_over);
    text += line;
    std::snprintf(line, sizeof line, "    delay error %.2f to %.2f ns, loop error histogram -4..+4:",
                  double(out.lowest_delay) / double(1 << kFracBits) * 6.25,
                  double(out.highest_delay) / double(1 << kFracBits) * 6.25);
    text += line;
    for (uint64_t count : out.loop_errors) text += " " + std::to_string(count);
    text += "\n";
    const char* names[3] = {"conversion", "loop", "stamp and skew"};
    text += "    parts:";
    for (int i = 0; i < 3; ++i) {
      std::snprintf(line, sizeof line, " %s %.2f to %.2f ns;", names[i],
                    double(out.part_low[size_t(i)]) / double(1 << kFracBits) * 6.25,
                    double(out.part_high[size_t(i)]) / double(1 << kFracBits) * 6.25);
      text += line;
    }
    text += "\n";
  }
  for (const std::string& failure : result.failures) text += "  " + failure + "\n";
  return text;
}

}  // namespace ple
