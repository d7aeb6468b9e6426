"""Unit benches for the MAC, host bridge, playout, reference selection and trace."""

import fcntl
import hashlib
import os
import shutil
import subprocess
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

from tbsim import ROOT, Bench, Run, build_error, parse_result, run_process

BUILD = ROOT / "build" / "unit2"
# cores for the whole set: two builds or simulations at a time, each with half
CORES = int(os.environ.get("UNIT2_CORES", "4"))
WORKERS = 2
JOBS = max(1, CORES // WORKERS)

PKG = ["rtl/pkg/ple_pkg.sv", "tb/tb_pkg.sv"]
LIBS = ["+libext+.sv"] + [x for d in ("lib", "fpga", "mac", "host", "playout", "trace")
                          for x in ("-y", f"rtl/{d}")]


class UnitBench(Bench):
    """A bench built under build/unit2, optionally against a copy of one design
    file with a planted fault."""

    def __init__(self, name, top, sources, needs=(), plant=None):
        super().__init__(name, top, sources, flags=LIBS, needs=needs)
        self.plant = plant

    def digest(self):
        h = hashlib.sha256(super().digest().encode())
        if self.plant:
            h.update(repr(self.plant).encode())
        return h.hexdigest()[:16]

    def planted_copy(self):
        """Copy the design file with its fault; (path, None) or (None, reason)."""
        path, old, new = self.plant
        text = (ROOT / path).read_text()
        if text.count(old) != 1:
            return None, f"not planted: {old!r} found {text.count(old)} times in {path}"
        copy = BUILD / "plant" / self.name / Path(path).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.replace(old, new))
        return str(copy), None

    def _build(self):
        absent = self.missing()
        if absent:
            return None, "not built: " + ", ".join(absent) + " missing"
        sources = list(self.sources)
        if self.plant:
            copy, reason = self.planted_copy()
            if copy is None:
                return None, reason
            # an explicit file wins over the -y search for the same module
            at = next(i for i, f in enumerate(sources) if f.startswith("tb/unit/"))
            sources.insert(at, copy)
        out = BUILD / "obj" / f"{self.name}-{self.digest()}"
        exe = out / f"V{self.top}"
        out.mkdir(parents=True, exist_ok=True)
        with open(out / ".lock", "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            if exe.exists():
                return exe, None
            if (out / "failed").exists():
                return None, (out / "failed").read_text()
            cmd = ["verilator", "--binary", "--timing", "-j", str(JOBS), "-Wall", "-Wno-fatal",
                   "--x-initial", "unique", "--timescale", "1ns/1ps", "--top-module", self.top,
                   "-Mdir", str(out), "-o", exe.name, "flow/lint.vlt", "tb/tb.vlt"]
            cmd += self.flags + sources
            proc = run_process(cmd, cwd=ROOT, capture_output=True, text=True)
            (out / "build.log").write_text(" ".join(cmd) + "\n" + proc.stdout + proc.stderr)
            if proc.returncode != 0 or not exe.exists():
                reason = build_error(proc.stdout + proc.stderr)
                (out / "failed").write_text(reason)
                return None, reason

        # keep only the newest build of each bench
        for old in out.parent.glob(f"{self.name}-*"):
            if old != out and len(old.name) == len(out.name) and old.name[len(self.name) + 1:].isalnum():
                shutil.rmtree(old, ignore_errors=True)
        return exe, None


class UnitRun(Run):
    """A run whose log goes to build/unit2/runs."""

    def execute(self):
        exe, reason = self.bench.build()
        if exe is None:
            return False, reason, ""
        log = BUILD / "runs" / f"{self.tag}.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        cmd = [str(exe), "+verilator+rand+reset+2", "+verilator+seed+11"] + self.plusargs
        try:
            proc = run_process(cmd, cwd=ROOT, capture_output=True, text=True,
                               timeout=self.timeout_s)
        except OSError as error:
            return False, f"could not start {exe.name}: {error}", ""
        except subprocess.TimeoutExpired as exc:
            text = exc.stdout.decode(errors="replace") if isinstance(exc.stdout, bytes) \
                else (exc.stdout or "")
            log.write_text(text)
            return False, f"time-out after {self.timeout_s} s", text
        text = proc.stdout + proc.stderr
        log.write_text(text)
        passed, why = parse_result(text, proc.returncode)
        return passed, why, text


def bench(name, top, files, needs, plant=None):
    return UnitBench(name, top, PKG + files, needs=needs, plant=plant)


PLAYOUT_FILES = ["rtl/playout/playout_pkg.sv", "tb/unit/tb_playout.sv"]
TRACE_FILES = ["tb/unit/sdram_unit_model.sv", "tb/unit/tb_trace.sv"]

# name: (top, bench files, design files that must exist, planted fault as
# (file, text, replacement), and the failure that must report it)
BENCHES = {
    "mac": ("tb_mac", ["tb/unit/tb_mac.sv"], ["rtl/mac/eth_mac.sv"],
            ("rtl/mac/mac_tx.sv", "localparam int MIN_BYTES  = 60;",
             "localparam int MIN_BYTES  = 56;"), "not padded"),
    "usb": ("tb_usb", ["tb/unit/tb_usb.sv"], ["rtl/host/usb_bridge.sv"],
            ("rtl/host/usb_bridge.sv", "localparam int ACK_TIMEOUT   = 256;",
             "localparam int ACK_TIMEOUT   = 128;"), "read of 0be0: reply 15"),
    "playout": ("tb_playout", PLAYOUT_FILES, ["rtl/playout/playout_array.sv"],
                ("rtl/playout/playout_unit.sv", "localparam int HAND_LEAD = 160;",
                 "localparam int HAND_LEAD = 176;"), "lane clocks before its start"),
    "refsel": ("tb_refsel", ["tb/unit/tb_refsel.sv"],
               ["rtl/host/clk_monitor.sv", "rtl/host/ref_select.sv", "rtl/host/timebase.sv"],
               ("rtl/host/timebase.sv", "parameter int STEP        = 2048",
                "parameter int STEP        = 4096"), "LSB in one window, limit 2048"),
    "trace": ("tb_trace", TRACE_FILES, ["rtl/trace/trace.sv"],
              ("rtl/trace/trace.sv", "(inject_in_active && in_match) ? inject_in_block",
               "inject_in_active ? inject_in_block"), "block bus: client"),
    "pstore": ("tb_pstore", ["tb/unit/tb_pstore.sv"], ["rtl/playout/playout_store.sv"],
               ("rtl/playout/playout_store.sv", "else if (fetch_valid && fetch_lane == 4'(l))",
                "else if (select_valid && select_lane == 4'(l))"), "with its fetch in flight"),
    "stats": ("tb_stats", ["tb/unit/tb_stats.sv"], ["rtl/host/client_stats.sv"],
              ("rtl/host/client_stats.sv", "JV_DUP:    return 3'd5;", "JV_DUP:    return 3'd4;"),
              "after a duplicate verdict of client 0 on port 0"),
}

# runs of each bench on the design: key, bench, plusargs
RUNS = [
    ("mac", "mac", []),
    ("usb", "usb", []),
    ("playout-narrow", "playout", []),
    ("playout-wide-fast", "playout", ["+wide", "+ppm=100"]),
    ("playout-wide-slow", "playout", ["+wide", "+ppm=-100"]),
    # MODE written while the wide client plays, with old-mode control on its way to the lanes
    ("playout-mode-change", "playout", ["+mode_change"]),
    # DELAY written in each client's start-up hold and again while it plays
    ("playout-delay-write", "playout", ["+delay_write"]),
    ("refsel", "refsel", []),
    ("trace", "trace", []),
    ("trace-spec-format", "trace", ["+format=spec"]),
    # capture armed again during a capture, capture armed and SDRAM reads during a recording,
    # and injections restarted while blocks pass
    ("trace-capture-rearm", "trace", ["+case=capture_rearm"]),
    ("trace-with-capture", "trace", ["+case=with_capture"]),
    ("trace-inject-restart", "trace", ["+case=inject_restart"]),
    # TRACE_SELECT written 30 times and the mode changed 10 times during a recording
    ("trace-select-change", "trace", ["+case=select_change"]),
    # INJ_*_LENGTH, the trigger and TRACE_POST written during a run, kept until the next start
    ("trace-inject-length", "trace", ["+case=inject_length"]),
    ("trace-settings", "trace", ["+case=trace_settings"]),
    ("pstore", "pstore", []),
    ("stats", "stats", []),
    ("stats-hot-reads", "stats", ["+hot_reads"]),
]

# the same checks on the copy with the planted fault
PLANT_RUNS = [
    ("mac", []),
    ("usb", []),
    ("playout", ["+wide", "+ppm=100"]),
    ("refsel", []),
    ("trace", []),
    ("pstore", []),
    ("stats", []),
]

# faults planted through a bench's plusargs on the unchanged design: key, bench,
# plusargs, and the failure that must report it
BENCH_PLANTS = [
    ("stats-plant-late-clear", "stats", ["+plant=late_clear"], "events around a clear"),
    # the select and mode left alone, which the select case's count of blocks after a change must catch
    ("trace-plant-still", "trace", ["+case=select_change", "+plant=still"], "recorded blocks follow a change"),
]

# runs that fail on the design, with the reason
MISSES = {
    "trace-spec-format": "trace writes the 80-word groups that the specification now gives (Trace, Record format), "
                         "not the 70-word records of its first version that this run checks",
}

_lock = threading.Lock()
_pool = None
_runs = {}


def _make_runs():
    benches = {n: bench(n, spec[0], spec[1], spec[2]) for n, spec in BENCHES.items()}
    planted = {n: bench(f"{n}-plant", spec[0], spec[1], spec[2], spec[3]) for n, spec in BENCHES.items()}
    runs = {key: UnitRun(benches[name], key, args, 600) for key, name, args in RUNS}
    for name, args in PLANT_RUNS:
        runs[f"{name}-plant"] = UnitRun(planted[name], f"{name}-plant", args, 600)
    for key, name, args, _ in BENCH_PLANTS:
        runs[key] = UnitRun(benches[name], key, args, 600)
    return runs


def result(key, selected):
    """(passed, reason, output) of a run; the selected runs all start on the first call."""
    global _pool
    with _lock:
        if _pool is None:
            BUILD.mkdir(parents=True, exist_ok=True)
            _runs.update(_make_runs())
            _pool = ThreadPoolExecutor(max_workers=WORKERS)
        for k in [key] + selected:
            if _runs[k].future is None:
                _runs[k].future = _pool.submit(_runs[k].execute)
    return _runs[key].future.result()


@pytest.fixture(scope="session")
def selected(request):
    """Run keys of the tests selected in this session."""
    keys = []
    for item in request.session.items:
        params = getattr(item, "callspec", None)
        if item.module.__name__ == __name__ and params is not None:
            if "key" in params.params:
                keys.append(params.params["key"])
            elif "name" in params.params:
                keys.append(params.params["name"] + "-plant")
    return keys


def marks(key):
    return [pytest.mark.xfail(strict=True, reason=MISSES[key])] if key in MISSES else []


@pytest.mark.parametrize("key", [pytest.param(k, marks=marks(k)) for k, _, _ in RUNS])
def test_unit(key, selected):
    passed, reason, _ = result(key, selected)
    assert passed, reason


# every bench must fail, through the check named, on a copy of its unit with one planted fault
@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"{n}-plant")) for n, _ in PLANT_RUNS])
def test_unit_catches(name, selected):
    passed, reason, output = result(f"{name}-plant", selected)
    assert not passed and "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    assert BENCHES[name][4] in reason, f"planted fault caught by another check: {reason}"


# a bench check must fail, through the check named, when its plusargs plant a fault
@pytest.mark.parametrize("key", [pytest.param(k, marks=marks(k)) for k, _, _, _ in BENCH_PLANTS])
def test_unit_bench_catches(key, selected):
    passed, reason, output = result(key, selected)
    check = next(p[3] for p in BENCH_PLANTS if p[0] == key)
    assert not passed and "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    assert check in reason, f"planted fault caught by another check: {reason}"
