// Timebase segments and egress conversion
#include <algorithm>

#include "core.h"

namespace ple {

void Timebase::reset(int64_t value, int64_t inc) {
  segments_.assign(1, Segment{0, value, inc});
  cursor_ = 0;
}

void Timebase::set_inc(int64_t cycle, int64_t inc) {
  const Segment& last = segments_.back();
  if (cycle <= last.cycle) {
    segments_.back().inc = inc;
    return;
  }
  segments_.push_back(Segment{cycle, last.value + last.inc * (cycle - last.cycle), inc});
}

const Timebase::Segment& Timebase::find(int64_t cycle) const {
  size_t count = segments_.size();
  if (count == 1) return segments_[0];

  // most lookups land in the cached segment or the next one
  size_t index = cursor_;
  if (segments_[index].cycle <= cycle && (index + 1 == count || segments_[index + 1].cycle > cycle))
    return segments_[index];
  if (index + 1 < count && segments_[index + 1].cycle <= cycle &&
      (index + 2 == count || segments_[index + 2].cycle > cycle)) {
    cursor_ = index + 1;
    return segments_[cursor_];
  }

  auto it = std::upper_bound(segments_.begin(), segments_.end(), cycle,
                             [](int64_t value, const Segment& s) { return value < s.cycle; });
  index = it == segments_.begin() ? 0 : size_t(it - segments_.begin()) - 1;
  cursor_ = index;
  return segments_[index];
}

int64_t Timebase::at(int64_t cycle) const {
  const Segment& s = find(cycle);
  return s.value + s.inc * (cycle - s.cycle);
}

int64_t Timebase::inc_at(int64_t cycle) const { return find(cycle).inc; }

int64_t Timebase::exact(int64_t cycle, uint64_t num, uint64_t den) const {
  const Segment& s = find(cycle);
  uint64_t inc = uint64_t(s.inc);
  int64_t part;
  if (inc < (uint64_t(1) << 27) && num < (uint64_t(1) << 36))
    part = int64_t(inc * num / den);
  else
    part = int64_t((unsigned __int128)inc * num / den);
  return s.value + s.inc * (cycle - s.cycle) + part;
}

int64_t Timebase::first_cycle_reaching(int64_t value) const {
  for (size_t i = 0; i < segments_.size(); ++i) {
    const Segment& s = segments_[i];
    int64_t cycle = s.cycle + std::max<int64_t>(0, ceil_div(value - s.value, s.inc));
    if (i + 1 == segments_.size() || cycle < segments_[i + 1].cycle) return cycle;
  }
  return 0;
}

// timebase at the pin edge of egress lane clock start, 2^-24 lane clocks
int64_t egress_timebase(const Timebase& tb, int64_t start) {
  int64_t scaled = 5 * start;
  int64_t cycle = floor_div(scaled, 16);
  return tb.exact(cycle, uint64_t(scaled - 16 * cycle), 16);
}

}  // namespace ple
