"""The testbenches and the simulations that the tests run."""

from first_cycle import FIRST, FIRST_PLANTS
from tbsim import ROOT, Bench, Run, TB_MODELS, TB_PACKAGES, rtl_files

PKG = ["rtl/pkg/ple_pkg.sv"]


LIBS = ["+libext+.sv"] + [x for d in sorted(p.name for p in (ROOT / "rtl").iterdir() if p.is_dir()
                                            and p.name not in ("pkg", "top"))
                          for x in ("-y", f"rtl/{d}")]


def unit_bench(name, top, needs, defines=()):
    return Bench(name, top, PKG + TB_PACKAGES + [f"tb/unit/{top}.sv"], flags=LIBS + list(defines),
                 needs=needs)


MODEL_SRC = ["model/src/capi.cpp", "model/src/engine.cpp", "model/src/frame.cpp", "model/src/timebase.cpp"]
MODEL_FLAGS = ["+define+TB_MODEL", "-CFLAGS", f"-I{ROOT}/model/include -I{ROOT}/model/src -std=c++17"]


def unit_packages():
    """Packages of the units, which -y does not find ahead of their users."""
    return sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl").glob("*/*_pkg.sv")
                  if p.name != "ple_pkg.sv")


TOP_MODELS = TB_MODELS + ["tb/playout_read_check.sv"]
# rules of the multi-bit clock crossings, bound into the design
TOP_CHECKS = ["tb/tb_cdc.sv", "tb/tb_sdram_dq.sv"]


def top_bench(model=False, holdoff=None):
    files, incdirs = rtl_files()
    at = files.index("rtl/pkg/ple_pkg.sv") + 1 if "rtl/pkg/ple_pkg.sv" in files else 0
    files = files[:at] + [p for p in unit_packages() if p not in files] + files[at:]
    bench = TOP_MODELS + TOP_CHECKS + ["tb/tb_top.sv"]
    if holdoff is not None:
        return Bench(f"top-holdoff{holdoff}", "tb_top", files + TB_PACKAGES + bench, incdirs,
                     flags=LIBS + [f"-GHOLDOFF_CYCLES={holdoff}"])
    if not model:
        return Bench("top", "tb_top", files + TB_PACKAGES + bench, incdirs, flags=LIBS)
    # 4,007 cycles end the power-up hold-off after the clients are enabled, so the
    # model's channel grants after a hold-off are compared too
    return Bench("topmodel", "tb_top", files + TB_PACKAGES + ["tb/tb_model.sv"] + bench + MODEL_SRC, incdirs,
                 flags=LIBS + MODEL_FLAGS + ["-GHOLDOFF_CYCLES=4007"], needs=["model/include/ple_model.h"])


PW = unit_bench("pw", "tb_pw", ["rtl/pw/encap.sv", "rtl/pw/decap.sv"])
LANE = unit_bench("lane", "tb_lane", ["rtl/lane/lane_ingress.sv"])
JBUF = unit_bench("jbuf", "tb_jbuf", ["rtl/jbuf/jbuf.sv"])
LOOP = unit_bench("loop", "tb_loop", ["rtl/playout/playout_loop.sv"])
HOST = Bench("host", "tb_host", PKG + TB_PACKAGES + ["tb/ft245_host.sv", "tb/unit/tb_host.sv"], flags=LIBS,
             needs=["rtl/host/usb_bridge.sv", "rtl/host/ple_regs.sv"])

TOP = top_bench()
TOP_MODEL = top_bench(model=True)
# the bench keeps a short hold-off so that the scenarios keep their timing; this one has the design's own
TOP_FULL_HOLDOFF = top_bench(holdoff=65536)

ENV = Bench("env", "tb_env", PKG + TB_PACKAGES + TB_MODELS + ["tb/tb_env.sv"])

# the environment with the reference model standing in for the engine
ENV_MODEL = Bench("envmodel", "tb_env", PKG + TB_PACKAGES + ["tb/tb_model.sv"] + TB_MODELS
                  + ["tb/tb_env.sv"] + MODEL_SRC, flags=MODEL_FLAGS,
                  needs=["model/include/ple_model.h"])
RUNS = {}


def add(key, bench, plusargs, timeout_s=900, random_state=True):
    RUNS[key] = Run(bench, key, plusargs, timeout_s, random_state)
    return key


# environment self-test, and each of its checks seen to fail on a planted fault
ENV_CASES = ["lanes", "lanes_wide", "net", "host"]
ENV_PLANTS = {
    "lanes-flip": ("lanes", "flip"),
    "lanes-late": ("lanes", "late"),
    "lanes_wide-flip": ("lanes_wide", "flip"),
    "net-net": ("net", "net"),
    "host-host": ("host", "host"),
}
add("env-model", ENV_MODEL, ["+scenario=model"], 600)
add("env-model_wide", ENV_MODEL, ["+scenario=model_wide"], 600)
add("env-model-lossy", ENV_MODEL, ["+scenario=model", "+plant=lossy"], 600)
add("env-model_wide-lossy", ENV_MODEL, ["+scenario=model_wide", "+plant=lossy"], 600)
add("env-plant-model-compare", ENV_MODEL, ["+scenario=model", "+plant=compare"], 600)
for case in ENV_CASES:
    add(f"env-{case}", ENV, [f"+scenario={case}"], 300)
for key, (case, plant) in ENV_PLANTS.items():
    add(f"env-plant-{key}", ENV, [f"+scenario={case}", f"+plant={plant}"], 300)

# top-level scenarios: CI ones first, then those for sim-long
SHORT = [
    "narrow_ppm", "wide", "loss", "reorder", "duplicate", "bad_fcs", "loss_wide",
    "lane_drop_narrow", "lane_drop_wide", "wrap_wide_rx", "reset_egress", "reset_engine", "reset_engine_wide",
    "reset_replay", "port_down", "first_lane2", "reacquire", "ext_ref_20mhz",
    "trace", "trace_lost", "capture", "inject_ingress", "inject_egress", "mdio", "counters", "ref_flag",
    "reenable", "mode_narrow", "mode_wide", "refused", "meet_mode_client0", "meet_reset_two",
    "meet_counter_reset", "meet_mdio_busy",
    "lane_clock_stop", "lane_reset_repeat", "fill_first_block", "mode_deskew", "button_egress",
]
# host writes that meet a channel release, a capture, a trace or a passing block
HOST_PATHS = ["meet_port_move", "meet_enable_swap", "meet_capture_rearm", "meet_trace_capture",
              "meet_inject_in_restart", "meet_inject_eg_restart"]
SHORT += HOST_PATHS
# slot timing, reacquisition and mode changes (tb/tb_slots.svh)
SLOTS = ["slot_wide_lead", "slot_reacquire_order", "slot_reacquire_reverse", "slot_late_copies",
         "slot_mode_staged_wide", "slot_mode_repeat", "slot_mode_aim55"]
SHORT += SLOTS
# LOOP_KP and LOOP_KI written 600 times while the wide client plays (tb/tb_gains.svh)
SHORT += ["loop_gains"]
# each of these scenarios with one expectation planted wrong, which must fail
PLANTED = ["trace", "trace_lost", "capture", "inject_ingress", "inject_egress", "mdio", "counters", "ref_flag"]
LONG = ["wrap_wide_long", "ref_change_wide", "rates_narrow", "rates_wide", "rates_peak"]
MODEL_COMPARE = ["model_narrow", "model_wide"]
FULL_HOLDOFF = ["holdoff_full", "reenable_full", "meet_port_move_full"]
# checks of the hold-off after a release and of the refused channel, each on its
# wrong expectation or bad input (+plant=<name>)
RELEASE_PLANTS = {
    "reenable-release": ("reenable", "release"),
    "reenable-held": ("reenable", "held"),
    "reenable-keep": ("reenable", "keep"),
    "reenable-no_enable": ("reenable", "no_enable"),
    "mode_wide-release": ("mode_wide", "release"),
    "refused-none": ("refused", "none"),
    "refused-served": ("refused", "served"),
    "refused-kept": ("refused", "kept"),
    "refused-release": ("refused", "release"),
}
# requests that meet (doc/interface.rst), each on its bad input or wrong expectations
# (early: the MODE write lands before client 0's frame is staged; expect: every
# check of the two-domain reset expects one more), with the words of each check
MEET_PLANTS = {
    "meet_mode_client0-early": ([], ["no client 0 packet of the narrow mode was staged"]),
    "meet_reset_two-expect": (["+fail_limit=100"],
                              ["right after the engine and lane reset, expected", "LANE_CLK reads", "PLAYOUT +0 reads",
                               "egress reset asserted", "expected at least 18", "the common phase"]),
}
# lane recovery, dead-lane fill, deskew and egress-line checks, each on a wrong
# expectation (fill_count: one fill block more) or a bad input (skew: lanes beyond
# the deskew window; stale: one high bit on egress lane 3 after the release), with
# the words of each check
RECOVER_PLANTS = {
    "fill_first_block-fill_count": ([], ["fill blocks between its blocks stamped"]),
    "mode_deskew-skew": ([], ["after change 0 to wide, deskew_err set"]),
    "button_egress-stale": ([], ["button press 0 of"]),
}
# the slot scenarios on a bad input or a wrong expectation (late: the wide sweep goes on
# until the packets arrive after their slots; first: packet 5 expected to play first;
# acquired: narrow client 0 expected acquired after the change), with the words of each check
SLOT_PLANTS = {
    "slot_wide_lead-late": ([], ["expected"]),
    "slot_reacquire_order-first": ([], ["expected block 0 of packet 5"]),
    "slot_mode_staged_wide-acquired": ([], ["expected its acquired bit 1"]),
}
# the gain scenario with 16 writes, too few for its check that the writes met the loop's
# partial products, with the words of that check (every failure printed, so that a delay
# failure ahead of it does not hide it)
GAIN_PLANTS = {
    "loop_gains-few": (["+fail_limit=100000"], ["updates of unit 0 with a negative error had ki change"]),
}
# host accesses that meet a reset or a busy unit, each on a wrong expectation
ACCESS_PLANTS = {
    "meet_counter_reset-counter_ack": ("meet_counter_reset", "counter_ack"),
    "meet_counter_reset-early": ("meet_counter_reset", "early"),
    "meet_mdio_busy-taken": ("meet_mdio_busy", "taken"),
}
# the checks of HOST_PATHS and of the SDRAM DQ enable, each on a wrong expectation,
# with the words that its failure must print
HOST_PATH_PLANTS = {
    "meet_port_move-release": ("meet_port_move", ["+plant=release"], ["moved to port 2, within the hold-off of 2048"]),
    "meet_enable_swap-release": ("meet_enable_swap", ["+plant=release"], ["enabled, within the hold-off of 2048"]),
    "meet_capture_rearm-late": ("meet_capture_rearm", ["+plant=late"], ["engine cycles before the arming"]),
    "meet_trace_capture-drops": ("meet_trace_capture", ["+plant=drops"],
                                 ["records missing at the pins since the previous group, word 3 counts"]),
    "meet_inject_in_restart-entry1": ("meet_inject_in_restart", ["+plant=entry1"],
                                      ["the first injected block after it is entry 0, expected entry 1"]),
    "meet_inject_eg_restart-entry1": ("meet_inject_eg_restart", ["+plant=entry1"],
                                      ["the first injected block after it is entry 0, expected entry 1"]),
    "trace-sdram_late": ("trace", ["+sdram_plant=late"], ["SDRAM WRITE at"]),
}
# each crossing rule of tb/tb_cdc.sv on a planted fault (+cdc_plant=<name>)
CDC_PLANTS = {
    "cdc_gray": ("reset_engine", "gray"),
    "cdc_link": ("reset_engine", "link"),
    "cdc_edge": ("reset_engine", "edge"),
}
# The top level starts from zeroed state: with random power-up state an assertion in
# playout_lane fires before the first reset edge.
for name in SHORT:
    add(f"top-{name}", TOP, [f"+scenario={name}"], 900, random_state=False)
add("top-plant-ext_ref_10mhz", TOP, ["+scenario=ext_ref_20mhz", "+plant_ref10"], 900, random_state=False)
add("top-plant-holdoff", TOP, ["+scenario=reset_engine", "+plant_holdoff"], 900, random_state=False)
# the playout read check with acquisition seen three cycles late
add("top-plant-read_acq", TOP, ["+scenario=narrow_ppm", "+plant=acq_late"], 900, random_state=False)
for name in PLANTED:
    add(f"top-plant-{name}", TOP, [f"+scenario={name}", "+plant"], 900, random_state=False)
# the DECAP words of a port against frames injected into it, with one more misdirected expected
add("top-plant-counters-decap", TOP, ["+scenario=counters", "+plant=decap"], 900, random_state=False)
for key, (name, plant) in RELEASE_PLANTS.items():
    add(f"top-plant-{key}", TOP, [f"+scenario={name}", f"+plant={plant}"], 900, random_state=False)
for key, (name, plant) in ACCESS_PLANTS.items():
    add(f"top-plant-{key}", TOP, [f"+scenario={name}", f"+plant={plant}"], 900, random_state=False)
# rates, loads and the peak on a wrong expectation or a short hold, in shorter windows,
# with the words of each check that must fail
RATE_PLANTS = {
    "rates_narrow-rate": (["+rate_window_us=2000", "+fail_limit=100"],
                          ["ingress rate", "egress rate", "transmit load"]),
    "rates_wide-rate": (["+rate_window_us=1000"], ["ingress rate", "egress rate", "transmit load"]),
    "rates_peak-short_hold": ([], ["all four ports back to back for"]),
    "rates_peak-counts": (["+fail_limit=100"],
                          ["good frames", "receive overruns", "staging overruns", "were staged", "client 0 counter",
                           "late hand-overs", "dropped late", "egress late flag", "write beats held"]),
}
for key, (args, _) in RATE_PLANTS.items():
    add(f"top-plant-{key}", TOP, [f"+scenario={key.split('-')[0]}", f"+plant={key.split('-')[1]}"] + args, 900,
        random_state=False)
for key, (args, _) in MEET_PLANTS.items():
    add(f"top-plant-{key}", TOP, [f"+scenario={key.split('-')[0]}", f"+plant={key.split('-')[1]}"] + args, 900,
        random_state=False)
for key, (name, args, _) in HOST_PATH_PLANTS.items():
    add(f"top-plant-{key}", TOP, [f"+scenario={name}"] + args, 900, random_state=False)
for key, (args, _) in RECOVER_PLANTS.items():
    add(f"top-plant-{key}", TOP, [f"+scenario={key.split('-')[0]}", f"+plant={key.split('-')[1]}"] + args, 900,
        random_state=False)
for key, (args, _) in SLOT_PLANTS.items():
    add(f"top-plant-{key}", TOP, [f"+scenario={key.split('-')[0]}", f"+plant={key.split('-')[1]}"] + args, 900,
        random_state=False)
for key, (args, _) in GAIN_PLANTS.items():
    add(f"top-plant-{key}", TOP, [f"+scenario={key.split('-')[0]}", f"+plant={key.split('-')[1]}"] + args, 900,
        random_state=False)
for key, (name, plant) in CDC_PLANTS.items():
    add(f"top-plant-{key}", TOP, [f"+scenario={name}", f"+cdc_plant={plant}"], 900, random_state=False)
for name in MODEL_COMPARE:
    add(f"top-{name}", TOP_MODEL, [f"+scenario={name}", "+model"], 900, random_state=False)
for name in LONG:
    add(f"top-{name}", TOP, [f"+scenario={name}"], 6 * 3600, random_state=False)
for name in FULL_HOLDOFF:
    add(f"top-{name}", TOP_FULL_HOLDOFF, [f"+scenario={name}"], 900, random_state=False)
for name in FIRST:
    add(f"top-{name}", TOP, [f"+scenario={name}"], 900, random_state=False)
for key, (name, plant, _) in FIRST_PLANTS.items():
    add(f"top-plant-{key}", TOP, [f"+scenario={name}", f"+plant={plant}"], 900, random_state=False)

# unit benches
add("unit-pw-narrow", PW, [], 600)
add("unit-pw-wide", PW, ["+wide"], 600)
add("unit-pw-plant-ts", PW, ["+plant=ts"], 600)
for fault in ["entry", "framing", "stall", "gap", "ready_path", "overrun"]:
    add(f"unit-pw-plant-{fault}", PW, [f"+plant={fault}"], 600)
# a fourth narrow client on the port, and the same with no client expected to wait
add("unit-pw-refused", PW, ["+case=refused"], 600)
add("unit-pw-plant-refused", PW, ["+case=refused", "+plant=refused"], 600)
# the control word's wide bit on both sides, and each of its checks on a wrong expectation
# (control: a bad input, bit 17 set in the first frame)
add("unit-pw-mode_bit", PW, ["+case=mode_bit"], 600)
for fault in ["wide_bit", "control", "misdirected", "drop", "commit", "old_mode"]:
    add(f"unit-pw-plant-{fault}", PW, ["+case=mode_bit", f"+plant={fault}"], 600)
# MAC_LOCAL, MAC_PEER, TUNNEL and PW_BASE written while frames leave, and the same with
# no write, which the check of its own coverage must fail
add("unit-pw-header", PW, ["+case=header"], 600)
add("unit-pw-plant-quiet", PW, ["+case=header", "+plant=quiet"], 600)
# the decapsulator's five counters on hand-built frames, and each check on a wrong expectation
add("unit-pw-counts", PW, ["+case=counts"], 600)
for fault in ["order", "disabled", "wide_label"]:
    add(f"unit-pw-plant-{fault}", PW, ["+case=counts", f"+plant={fault}"], 600)
add("unit-lane-narrow", LANE, [], 600)
add("unit-lane-wide", LANE, ["+wide"], 600)
add("unit-lane-plant-stamp", LANE, ["+plant=stamp"], 600)
# clock stops, short lane resets, a lane that dies at its first block, and changes to wide
LANE_CASES = ["clock_stop", "lane_reset", "first_block", "to_wide"]
for case in LANE_CASES:
    add(f"unit-lane-case-{case}", LANE, [f"+case={case}"], 900)
add("unit-jbuf-narrow", JBUF, [], 600)
add("unit-jbuf-wide", JBUF, ["+wide"], 900)
add("unit-jbuf-plant-verdict", JBUF, ["+plant=verdict"], 600)
add("unit-jbuf-plant-jv", JBUF, ["+plant=jv"], 600)
add("unit-jbuf-plant-placement", JBUF, ["+plant=placement"], 600)
add("unit-jbuf-plant-stray", JBUF, ["+case=flush_during_commit", "+plant=stray"], 600)
# the scrubber empties live entries, which the slot-state reference must catch
add("unit-jbuf-plant-scrub", JBUF, ["+plant=scrub"], 600)
# the scrubber writes while the unit reads the same slot, which the collision check must catch
add("unit-jbuf-plant-collide", JBUF, ["+case=scrub_at_pointer", "+plant=collide"], 600)
# the two write-port cases with the flush or the hold expected a cycle early or late
for fault in ["flush_early", "flush_late"]:
    add(f"unit-jbuf-plant-{fault}", JBUF, ["+case=beats_before_flush", f"+plant={fault}"], 600)
for fault in ["hold_early", "hold_late"]:
    add(f"unit-jbuf-plant-{fault}", JBUF, ["+case=ready_low", f"+plant={fault}"], 600)
# one run per tests/cases/jbuf_*.txt
JBUF_CASES = ["late_at_pointer", "read_while_written", "flush_during_commit", "quick_restart",
              "read_during_verdict", "select_cycle_read", "stale_alias", "stray_last_read",
              "wrap_placement", "back_to_back_reads", "beats_before_flush", "ready_low", "scrub_at_pointer",
              "read_behind_write", "mode_staged", "startup_stragglers", "late_copies", "outage_reacquire"]
for case in JBUF_CASES:
    add(f"unit-jbuf-case-{case}", JBUF, [f"+case={case}"], 1800 if case == "stale_alias" else 900)
add("unit-jbuf-case-quick_restart-holdoff", JBUF, ["+case=quick_restart", "+holdoff"], 900)
# loop updates with LOOP_KP and LOOP_KI written at each step, and the reference
# planted to take a gain written during an update at once
add("unit-loop", LOOP, [], 300)
add("unit-loop-plant-gain", LOOP, ["+plant=gain"], 300)
add("unit-host", HOST, [], 300)
add("unit-host-plant-read", HOST, ["+plant=read"], 300)
