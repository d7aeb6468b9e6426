// Client emulator, lab network and checker around the engine model
#pragma once

#include <cstdint>
#include <memory>
#include <queue>
#include <string>
#include <vector>

#include "core.h"

namespace ple {

constexpr int64_t kCyclesPerSecond = 50000000;
constexpr int64_t kCyclesPerMs = kCyclesPerSecond / 1000;

struct PortOutage {
  int port;
  int64_t from, to;     // engine cycles
};

struct LaneOutage {
  int lane;
  int64_t from, to;
};

struct ClientStep {
  int client;
  int64_t at;
  int64_t ppb;          // new offset from nominal
};

struct RefRequest {
  int64_t at;
  double ratio;         // candidate frequency over its nominal
  bool lost = false;    // the selected source disappears instead
};

struct Network {
  int64_t base_delay = 1000;   // 20 us
  int64_t jitter = 0;
  double loss = 0, duplicate = 0, bad_fcs = 0, reorder = 0;
  int64_t reorder_delay = 0;
  int64_t drop_before_tag = -1;
};

struct Scenario {
  std::string name;
  bool wide = false;
  double seconds = 0.1;
  double settle_ms = 5;
  uint32_t delay = 96000;                       // lane clocks
  uint32_t client_enable = 0x3ff;
  std::array<int64_t, kClients> client_ppb{};
  int64_t fwd_ppb = 0, osc_ppb = 0;
  std::array<int, kLanes> lane_skew{};
  int64_t tb_start = (int64_t(1) << 32) - 400000;   // lane clocks, wraps 2.5 ms in
  Network net;
  std::vector<PortOutage> port_outages;
  std::vector<LaneOutage> lane_outages;
  std::vector<ClientStep> steps;
  std::vector<RefRequest> refs;
  uint64_t seed = 1;
  uint32_t mutation = kMutNone;
  int64_t integ_limit = INT32_MAX;
  int32_t target_trim = 0;
  bool hold_integral = true;
  int error_fraction = 8;
  double recover_by_ms = 0;      // blocks off the delay are allowed before this time
  int64_t force_from = -1;       // playout period of client 0 forced from here
  int64_t force_ppb = 0;         // forced playout rate against the client, positive is fast
  bool expect_late = false;      // packets may arrive after their slot was played
  bool expect_reacquire = false;
  bool allow_reacquire = false;
  bool expect_refused = false;
  bool expect_no_loss = false;   // no local-fault block may be played
};

struct ClientResult {
  bool used = false;
  uint64_t data_blocks = 0, lf_blocks = 0, lf_packets = 0, lf_net_lost = 0, lf_late = 0, lf_cut = 0;
  uint64_t net_lost_in_range = 0;
  uint64_t index_breaks = 0, block_errors = 0, lane_errors = 0, window_errors = 0, lf_errors = 0;
  uint64_t late = 0, beyond = 0, duplicate = 0, reacquired = 0, restarts = 0, lane_mismatch = 0;
  uint64_t late_duplicate = 0;      // late copies, and packets older than the one that started playout
  uint64_t delay_checked = 0, delay_over = 0, recovery_over = 0;
  double last_over_ms = -1;         // last block off the delay, any time after settling
  int64_t worst_delay = 0;          // after settling, 2^-24 lane clocks
  int64_t lowest_delay = INT64_MAX, highest_delay = INT64_MIN;
  std::array<uint64_t, 9> loop_errors{};   // -4 .. +4 lane clocks, ends include the tails
  // delay error split: egress conversion, loop residual, stamp and lane skew
  std::array<int64_t, 3> part_low{INT64_MAX, INT64_MAX, INT64_MAX};
  std::array<int64_t, 3> part_high{INT64_MIN, INT64_MIN, INT64_MIN};
  int64_t worst_transient = 0;      // whole run
  int64_t budget = 0;
  double recovery_ms = 0;           // restart to the first block back within budget
  uint64_t fill_blocks = 0, bad_fcs = 0, misdirected = 0;
};

struct Result {
  std::string name;
  bool pass = false;
  std::vector<std::string> failures;
  std::array<ClientResult, kClients> clients{};
  uint64_t blocks_in = 0, records_out = 0, frames = 0;
  uint64_t net_lost = 0, net_duplicated = 0, net_bad = 0;
  bool ref_refused = false, ref_flag = false;
  int64_t final_inc = 0;
  double wall_seconds = 0;
  double simulated_seconds = 0;
};

Result run_scenario(const Scenario& scenario);
std::string describe(const Result& result);

}  // namespace ple
