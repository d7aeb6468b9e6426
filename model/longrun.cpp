// Long and short runs of the reference model
#include <sys/wait.h>
#include <unistd.h>

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "bench.h"

using namespace ple;

namespace {

constexpr int64_t kPpm = 1000;   // offsets are in ppb
constexpr uint32_t kDelay600us = 96000;
constexpr uint32_t kDelay100us = 16000;

struct Case {
  Scenario scenario;
  std::string title;
  std::string setup;
  std::string reason;            // printed with a miss
  bool expect_fail = false;      // planted fault, the checks must catch it
};

int64_t ms(double value) { return int64_t(value * double(kCyclesPerMs)); }

Network impaired() {
  Network net;
  net.jitter = 500;              // 10 us
  net.loss = 1e-4;
  net.duplicate = 1e-4;
  net.bad_fcs = 1e-4;
  net.reorder = 1e-3;
  net.reorder_delay = 1500;      // 30 us
  return net;
}

Scenario base(const std::string& name, bool wide, double seconds) {
  Scenario s;
  s.name = name;
  s.wide = wide;
  s.seconds = seconds;
  s.settle_ms = wide ? 2 : 10;
  s.delay = kDelay600us;
  for (int j = 0; j < kLanes; ++j) s.lane_skew[j] = (j * 7) % 3;
  return s;
}

void offsets(Scenario& s, int64_t client_ppm, int64_t fwd_ppm, int64_t osc_ppm) {
  s.client_ppb.fill(client_ppm * kPpm);
  s.fwd_ppb = fwd_ppm * kPpm;
  s.osc_ppb = osc_ppm * kPpm;
}

std::string offset_text(const Scenario& s) {
  char text[160];
  std::snprintf(text, sizeof text, "%s %+lld ppm, forwarded clock %+lld ppm, oscillator %+lld ppm",
                s.wide ? "client" : "clients", (long long)(s.client_ppb[0] / kPpm), (long long)(s.fwd_ppb / kPpm),
                (long long)(s.osc_ppb / kPpm));
  return text;
}

// offset sets for the main runs: client against oscillator always at 200 ppm
const int64_t kExtremes[4][3] = {{100, -100, -100}, {-100, 100, 100}, {100, 100, -100}, {-100, -100, 100}};

std::vector<Case> long_cases() {
  std::vector<Case> cases;

  // main runs
  for (int wide = 0; wide < 2; ++wide)
    for (int k = 0; k < 4; ++k) {
      Case c;
      c.scenario = base(std::string(wide ? "wide" : "narrow") + "-" + std::to_string(k + 1), wide, 10.0);
      offsets(c.scenario, kExtremes[k][0], kExtremes[k][1], kExtremes[k][2]);
      c.scenario.net = impaired();
      c.scenario.seed = 100 + uint64_t(k) + 10 * uint64_t(wide);
      c.title = std::string(wide ? "Wide, " : "Narrow, ") + offset_text(c.scenario);
      c.setup = "600 us setting, 10 s, network loss, duplication and bad FCS at 1e-4 each, 10 us jitter, "
                "0.1% of packets held back 30 us.";
      cases.push_back(c);
    }

  // R1: no loss across sequence wraps
  for (int k = 0; k < 2; ++k) {
    Case c;
    c.scenario = base("r1-wide-" + std::to_string(k + 1), true, 1.0);
    offsets(c.scenario, kExtremes[k][0], kExtremes[k][1], kExtremes[k][2]);
    c.scenario.expect_no_loss = true;
    c.title = "R1, wide, 15 sequence wraps without loss, " + offset_text(c.scenario);
    c.setup = "600 us setting, 1 s, clean network. No local-fault block may be played.";
    cases.push_back(c);
  }

  // R2: long port outage
  {
    Case c;
    c.scenario = base("r2-wide", true, 0.6);
    offsets(c.scenario, 100, -100, -100);
    c.scenario.port_outages.push_back(PortOutage{2, ms(100), ms(350)});
    c.title = "R2, wide, port 2 down for 250 ms";
    c.setup = "600 us setting, 0.6 s, every fourth packet lost for 250 ms, longer than the 196.6 ms alias period.";
    cases.push_back(c);
  }
  {
    Case c;
    c.scenario = base("r2-narrow", false, 15.0);
    offsets(c.scenario, 100, -100, -100);
    c.scenario.port_outages.push_back(PortOutage{0, ms(500), ms(14000)});
    c.scenario.recover_by_ms = 14200;
    c.title = "R2, narrow, port 0 down for 13.5 s (clients 0, 4 and 8)";
    c.setup = "600 us setting, 15 s, longer than the 12.45 s alias period of a narrow region. The delay "
              "must be back within one block 200 ms after the port returns.";
    cases.push_back(c);
  }

  // narrow dead lane, filled at the nominal rate
  {
    Case c;
    c.scenario = base("narrow-dead-lane", false, 1.0);
    offsets(c.scenario, 100, -100, -100);
    c.scenario.lane_outages.push_back(LaneOutage{3, ms(200), ms(500)});
    c.scenario.recover_by_ms = 600;
    c.title = "Narrow, lane 3 dead for 300 ms, " + offset_text(c.scenario);
    c.setup = "600 us setting, 1 s. Lane 3 is silent from 0.2 s to 0.5 s and is filled at the nominal rate. "
              "The fill blocks must come out as sent, and the delay must be back within one block 100 ms "
              "after the lane returns.";
    cases.push_back(c);
  }

  // R3: dead lane in wide mode
  for (int k = 0; k < 2; ++k) {
    Case c;
    c.scenario = base("r3-wide-" + std::to_string(k + 1), true, 2.0);
    offsets(c.scenario, kExtremes[k][0], kExtremes[k][1], kExtremes[k][2]);
    c.scenario.lane_outages.push_back(LaneOutage{4, ms(300), ms(1500)});
    c.title = "R3, wide, lane 4 dead for 1.2 s, " + offset_text(c.scenario);
    c.setup = "600 us setting, 2 s. Lane 4 is silent from 0.3 s to 1.5 s and then returns.";
    cases.push_back(c);
  }

  // R4: wide delay budget after loss, reordering and a dropped lane
  for (int k = 0; k < 2; ++k) {
    Case c;
    c.scenario = base("r4-wide-" + std::to_string(k + 1), true, 2.0);
    offsets(c.scenario, kExtremes[k][0], kExtremes[k][1], kExtremes[k][2]);
    c.scenario.net = impaired();
    c.scenario.net.loss = 1e-3;
    c.scenario.net.reorder = 1e-2;
    c.scenario.lane_outages.push_back(LaneOutage{0, ms(500), ms(800)});
    c.title = "R4, wide, loss, reordering and lane 0 dropped, " + offset_text(c.scenario);
    c.setup = "600 us setting, 2 s, loss 1e-3, 1% of packets held back 30 us, lane 0 (the stamp lane) "
              "silent from 0.5 s to 0.8 s.";
    cases.push_back(c);
  }

  // (a) network up at packet 65,536
  {
    Case c;
    c.scenario = base("a-wide-first-lane", true, 0.3);
    offsets(c.scenario, 100, -100, -100);
    c.scenario.net.drop_before_tag = 65536;
    c.title = "Wide, first packet received is sequence 0 with block 0 on lane 2";
    c.setup = "600 us setting, 0.3 s. The network drops the first 65,536 packets (65.5 ms).";
    cases.push_back(c);
  }

  // (b) long outage with the playout running fast, scaled
  {
    Case c;
    c.scenario = base("b-narrow-reacquire", false, 2.0);
    c.scenario.client_enable = 0x001;
    c.scenario.delay = kDelay100us;
    offsets(c.scenario, 100, -100, -100);
    c.scenario.port_outages.push_back(PortOutage{0, ms(300), ms(1300)});
    c.scenario.force_from = ms(301);
    c.scenario.force_ppb = 100 * kPpm;
    c.scenario.expect_late = true;
    c.scenario.expect_reacquire = true;
    c.scenario.recover_by_ms = 1300;
    c.title = "Narrow, 100 us setting, port down 1 s with the playout 100 ppm fast";
    c.setup = "Client 0 alone. Once the last packet sent before its port went down has played, the playout "
              "period is set 100 ppm fast against the client and held, which gives the same 100 us of pointer drift as 100 s at 1 ppm. Every block "
              "after the port returns must be within one block of the setting.";
    cases.push_back(c);
  }
  {
    Case c;
    c.scenario = base("b2-narrow-client-step", false, 2.0);
    c.scenario.client_enable = 0x001;
    c.scenario.delay = kDelay100us;
    offsets(c.scenario, 50, 0, 0);
    c.scenario.steps.push_back(ClientStep{0, ms(300), -50 * kPpm});
    c.scenario.port_outages.push_back(PortOutage{0, ms(300), ms(1300)});
    c.scenario.expect_late = true;
    c.scenario.allow_reacquire = true;
    c.scenario.recover_by_ms = 1400;
    c.title = "Narrow, 100 us setting, client steps by 100 ppm during a 1 s port outage";
    c.setup = "Client 0 alone steps from +50 to -50 ppm as its port goes down. The playout holds the period "
              "of the last data slot. The delay must be back within one block 100 ms after the port returns.";
    cases.push_back(c);
  }

  // (c) reference out of range
  {
    Case c;
    c.scenario = base("c-ref-refused", false, 0.2);
    offsets(c.scenario, 100, -100, -100);
    c.scenario.refs.push_back(RefRequest{ms(20), 2.0});
    c.scenario.expect_refused = true;
    c.title = "20 MHz on the 10 MHz reference input, selected";
    c.setup = "Narrow, 600 us setting, 0.2 s, request at 20 ms.";
    cases.push_back(c);
  }

  // (d) reference change with a 200 ppm step
  {
    Case c;
    c.scenario = base("d-ref-step", true, 1.0);
    offsets(c.scenario, 100, 100, -100);
    c.scenario.refs.push_back(RefRequest{ms(50), 1.0001});
    c.title = "Wide, change to an external reference 200 ppm from the oscillator";
    c.setup = "600 us setting, 1 s. The oscillator is at -100 ppm and the new reference at +100 ppm, so the "
              "increment slews by 200 ppm over 262 ms.";
    cases.push_back(c);
  }
  // reference lost, back to the oscillator
  {
    Case c;
    c.scenario = base("e-ref-lost", true, 1.0);
    offsets(c.scenario, -100, 100, -100);
    c.scenario.refs.push_back(RefRequest{ms(50), 1.0001});
    c.scenario.refs.push_back(RefRequest{ms(400), 1.0, true});
    c.title = "Wide, external reference 200 ppm from the oscillator, lost after 350 ms";
    c.setup = "600 us setting, 1 s. The engine reverts to the oscillator and the increment slews back.";
    cases.push_back(c);
  }
  return cases;
}

std::vector<Case> short_cases() {
  std::vector<Case> cases;
  auto add = [&](Case c) { cases.push_back(c); };

  Case narrow;
  narrow.scenario = base("short-narrow", false, 0.1);
  offsets(narrow.scenario, 100, -100, -100);
  narrow.scenario.client_ppb[3] = -100 * kPpm;
  narrow.scenario.net = impaired();
  narrow.scenario.net.loss = 2e-3;
  add(narrow);

  Case wide;
  wide.scenario = base("short-wide", true, 0.1);
  offsets(wide.scenario, -100, 100, 100);
  wide.scenario.net = impaired();
  wide.scenario.net.loss = 2e-3;
  add(wide);

  Case r1;
  r1.scenario = base("short-r1", true, 0.14);
  offsets(r1.scenario, 100, -100, -100);
  r1.scenario.expect_no_loss = true;
  add(r1);

  Case r2;
  r2.scenario = base("short-r2", true, 0.27);
  offsets(r2.scenario, 100, -100, -100);
  r2.scenario.port_outages.push_back(PortOutage{2, ms(20), ms(240)});
  add(r2);

  Case r3;
  r3.scenario = base("short-r3", true, 0.1);
  offsets(r3.scenario, -100, 100, 100);
  r3.scenario.lane_outages.push_back(LaneOutage{4, ms(20), ms(60)});
  add(r3);

  Case dead;
  dead.scenario = base("short-dead-lane", false, 0.08);
  offsets(dead.scenario, -100, 100, 100);
  dead.scenario.client_enable = 0x018;
  dead.scenario.lane_outages.push_back(LaneOutage{3, ms(15), ms(40)});
  dead.scenario.recover_by_ms = 50;
  add(dead);

  Case a;
  a.scenario = base("short-a", true, 0.08);
  offsets(a.scenario, 100, -100, -100);
  a.scenario.net.drop_before_tag = 65536;
  add(a);

  Case b;
  b.scenario = base("short-b", false, 0.5);
  b.scenario.client_enable = 0x001;
  b.scenario.delay = kDelay100us;
  offsets(b.scenario, 100, -100, -100);
  b.scenario.port_outages.push_back(PortOutage{0, ms(100), ms(300)});
  b.scenario.force_from = ms(101);
  b.scenario.force_ppb = 500 * kPpm;
  b.scenario.expect_late = true;
  b.scenario.expect_reacquire = true;
  b.scenario.recover_by_ms = 300;
  add(b);

  Case refused;
  refused.scenario = base("short-c", false, 0.03);
  offsets(refused.scenario, 100, -100, -100);
  refused.scenario.refs.push_back(RefRequest{ms(5), 2.0});
  refused.scenario.expect_refused = true;
  refused.scenario.settle_ms = 5;
  add(refused);

  Case step;
  step.scenario = base("short-d", true, 0.1);
  offsets(step.scenario, 100, 100, -100);
  step.scenario.refs.push_back(RefRequest{ms(10), 1.0001});
  add(step);

  // planted faults, each must be caught
  auto planted = [&](Case c, const std::string& name, uint32_t mutation) {
    c.scenario.name = name;
    c.scenario.mutation = mutation;
    c.expect_fail = true;
    cases.push_back(c);
  };
  planted(r2, "planted-no-full-bit", kMutNoFullBit);
  planted(r1, "planted-absolute-slot", kMutAbsoluteSlot);
  planted(narrow, "planted-short-loss", kMutShortLoss);
  planted(a, "planted-first-lane-from-seq", kMutFirstLaneFromSeq);
  planted(refused, "planted-ref-no-range-check", kMutRefNoRangeCheck);
  planted(narrow, "planted-loop-sign", kMutLoopSign);
  planted(narrow, "planted-block-bit", kMutBlockBit);
  return cases;
}

double ns(int64_t value) { return double(value) / double(1 << kFracBits) * 6.25; }

std::string section(const Case& c, const Result& r) {
  std::ostringstream out;
  char line[512];
  out << "### " << c.title << "\n\n" << c.setup << "\n\n";
  out << "| Client | Data blocks | LF blocks | LF blocks per lost packet | Slips | Late, beyond | Reacquired "
         "| Worst delay error | Budget |\n";
  out << "|---|---|---|---|---|---|---|---|---|\n";
  for (int k = 0; k < kClients; ++k) {
    const ClientResult& o = r.clients[k];
    if (!o.used) continue;
    std::string per_packet = o.lf_packets ? std::to_string(o.lf_blocks / o.lf_packets) + " (" +
                                                std::to_string(o.lf_packets) + " packets)"
                                          : "none lost";
    std::snprintf(line, sizeof line, "| %s | %llu | %llu | %s | %llu | %llu, %llu | %llu | %.2f ns | %.2f ns |\n",
                  c.scenario.wide ? "wide" : std::to_string(k).c_str(), (unsigned long long)o.data_blocks,
                  (unsigned long long)o.lf_blocks, per_packet.c_str(), (unsigned long long)o.index_breaks,
                  (unsigned long long)o.late, (unsigned long long)o.beyond, (unsigned long long)o.reacquired,
                  ns(o.worst_delay), ns(o.budget));
    out << line;
  }
  out << "\n";
  std::snprintf(line, sizeof line,
                "Result: **%s**. %.1f M blocks in, %llu frames, %llu lost and %llu bad in the network, "
                "%.1f s of wall time.",
                r.pass ? "pass" : "miss", double(r.blocks_in) * 1e-6, (unsigned long long)r.frames,
                (unsigned long long)r.net_lost, (unsigned long long)r.net_bad, r.wall_seconds);
  out << line;
  if (!c.scenario.refs.empty()) {
    std::snprintf(line, sizeof line, " Reference request %s, final increment %lld (nominal %lld).",
                  r.ref_refused ? "refused" : "accepted", (long long)r.final_inc, (long long)kTbIncNominal);
    out << line;
  }
  for (int k = 0; k < kClients; ++k)
    if (r.clients[k].restarts) {
      std::snprintf(line, sizeof line, " Client %d was back within one block %.2f ms after reacquiring.", k,
                    r.clients[k].recovery_ms);
      out << line;
    }
  out << "\n\n";
  if (!r.pass) {
    out << "Miss:\n\n";
    for (const std::string& f : r.failures) out << "* " << f << "\n";
    if (!c.reason.empty()) out << "\nReason: " << c.reason << "\n";
    out << "\n";
  }
  return out.str();
}

int run_one(const Case& c) {
  Result r = run_scenario(c.scenario);
  std::printf("%s", describe(r).c_str());
  bool ok = r.pass != c.expect_fail;
  if (c.expect_fail) std::printf("  planted fault %s\n", r.pass ? "NOT caught" : "caught");
  return ok ? 0 : 1;
}

int run_long(const std::vector<Case>& cases, int jobs, const std::string& folder, const std::string& output) {
  std::map<pid_t, size_t> running;
  std::vector<int> status(cases.size(), -1);
  size_t next = 0;
  while (next < cases.size() || !running.empty()) {
    while (next < cases.size() && int(running.size()) < jobs) {
      pid_t pid = fork();
      if (pid == 0) {
        const Case& c = cases[next];
        Result r = run_scenario(c.scenario);
        std::ofstream(folder + "/" + c.scenario.name + ".md") << section(c, r);
        std::ofstream(folder + "/" + c.scenario.name + ".txt") << describe(r);
        _exit(r.pass ? 0 : 1);
      }
      if (pid < 0) {
        std::perror("fork");
        return 2;
      }
      running[pid] = next++;
    }
    int code = 0;
    pid_t done = wait(&code);
    if (done < 0) break;
    size_t index = running[done];
    running.erase(done);
    status[index] = WIFEXITED(code) ? WEXITSTATUS(code) : 3;
    std::printf("%-24s %s\n", cases[index].scenario.name.c_str(),
                status[index] == 0 ? "pass" : status[index] == 1 ? "miss" : "crashed");
    std::fflush(stdout);
  }

  std::ostringstream doc;
  doc << "# Reference model long runs\n\n"
         "Generated by `make model-long` (model/longrun.cpp). Every run checks that each block comes out "
         "unchanged, in order and on its own lane, that every lost packet plays as exactly 32 local-fault "
         "blocks, that no block is skipped or repeated and no packet is late or beyond the buffer, and "
         "that the delay of every block at the pins, ingress record start to egress record start in the "
         "timebase, is within one block of the setting (312.5 ns narrow, 31.25 ns wide). The delay figures "
         "leave out the first 10 ms (narrow) or 2 ms (wide) after the first acquisition, while the loop "
         "learns the client's frequency. A slip is a skipped or repeated block, or a late or beyond "
         "packet.\n\n"
         "The oscillator and the forwarded clock are taken at \u00b1100 ppm from nominal, and each client's "
         "offset is from nominal, so a client is 200 ppm from the oscillator in every main run. After a "
         "reference change the timebase increment moves by a quarter of the difference, at most 2,048 LSB "
         "(38.1 ppm), every 262,144-cycle window.\n\n";
  doc << "## Summary\n\n| Case | Result |\n|---|---|\n";
  int misses = 0;
  for (size_t i = 0; i < cases.size(); ++i) {
    const char* text = status[i] == 0 ? "pass" : status[i] == 1 ? "miss" : "crashed (miss)";
    if (status[i] != 0) misses++;
    doc << "| " << cases[i].scenario.name << " | " << text << " |\n";
  }
  doc << "\n## Cases\n\n";
  for (const Case& c : cases) {
    std::ifstream in(folder + "/" + c.scenario.name + ".md");
    if (!in) {
      doc << "### " << c.title << "\n\nNo result: the run crashed, counted as a miss.\n\n";
      continue;
    }
    doc << in.rdbuf();
  }
  doc << "## Not covered\n\n"
         "The latencies in model/include/ple_latency.h are placeholders until the RTL settles them, and "
         "the stamp conversion is taken as ideal, the integer part of the timebase at the pin edge. The "
         "C interface is exercised only by the loopback in `make model-short`. Resets, back-pressure and "
         "bus contention are not modelled, so no run here says anything about them.\n";
  std::ofstream(output) << doc.str();
  std::printf("%d of %zu cases missed, written to %s\n", misses, cases.size(), output.c_str());
  return misses ? 1 : 0;
}

void usage() {
  std::fprintf(stderr,
               "usage: longrun short\n"
               "       longrun long [-j jobs] [-d scratch folder] [-o output.md] [case ...]\n"
               "       longrun list\n"
               "       longrun case NAME [seconds]\n");
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    usage();
    return 2;
  }
  std::string mode = argv[1];

  if (mode == "list") {
    for (const Case& c : long_cases()) std::printf("%-24s %s\n", c.scenario.name.c_str(), c.title.c_str());
    for (const Case& c : short_cases()) std::printf("%s\n", c.scenario.name.c_str());
    return 0;
  }

  if (mode == "short") {
    int failures = 0;
    for (const Case& c : short_cases()) failures += run_one(c);
    std::printf("%s: %d of %zu short cases failed\n", failures ? "FAIL" : "PASS", failures, short_cases().size());
    return failures ? 1 : 0;
  }

  if (mode == "case" && argc >= 3) {
    std::vector<Case> all = long_cases();
    for (const Case& c : short_cases()) all.push_back(c);
    for (Case c : all)
      if (c.scenario.name == argv[2]) {
        if (argc >= 4) c.scenario.seconds = std::atof(argv[3]);
        if (argc >= 5) c.scenario.error_fraction = std::atoi(argv[4]);
        if (argc >= 6) c.scenario.hold_integral = std::atoi(argv[5]) != 0;
        return run_one(c);
      }
    std::fprintf(stderr, "no case %s\n", argv[2]);
    return 2;
  }

  if (mode == "long") {
    int jobs = 8;
    std::string folder = "build/model/long";
    std::string output = "runs/model-long.md";
    std::vector<std::string> names;
    for (int i = 2; i < argc; ++i) {
      if (!std::strcmp(argv[i], "-j") && i + 1 < argc)
        jobs = std::atoi(argv[++i]);
      else if (!std::strcmp(argv[i], "-d") && i + 1 < argc)
        folder = argv[++i];
      else if (!std::strcmp(argv[i], "-o") && i + 1 < argc)
        output = argv[++i];
      else
        names.push_back(argv[i]);
    }
    std::vector<Case> cases;
    for (const Case& c : long_cases()) {
      bool wanted = names.empty();
      for (const std::string& name : names) wanted = wanted || name == c.scenario.name;
      if (wanted) cases.push_back(c);
    }
    return run_long(cases, std::max(1, jobs), folder, output);
  }

  usage();
  return 2;
}
