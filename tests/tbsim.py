"""Build and run the Verilator testbenches, and read their RESULT line."""

import errno
import fcntl
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
JOBS = int(os.environ.get("TB_JOBS", "8"))
# tries of a process start that fails with EFAULT, and the retries made
# (see run_process; the test session lists them at its end)
START_TRIES = 3
START_RETRIES = []

TB_PACKAGES = ["tb/tb_pkg.sv", "tb/tb_regs.sv"]
TB_MODELS = ["tb/client_emu.sv", "tb/egress_cap.sv", "tb/rgmii_phy.sv",
             "tb/ft245_host.sv", "tb/sdram_model.sv", "tb/mdio_phy.sv"]


def run_process(command, **kwargs):
    """subprocess.run for a process started from one of many threads.

    Such a start has failed with OSError EFAULT ("Bad address") before the
    program ran, on binaries that started normally otherwise; the cause is not
    known. A start that fails with EFAULT is tried up to START_TRIES times, a
    second apart, and each retry is printed to standard error and kept in
    START_RETRIES. Any other OSError, or EFAULT on the last try, is raised. A
    process that has started is never started again.
    """
    for attempt in range(1, START_TRIES + 1):
        try:
            return subprocess.run(command, **kwargs)
        except OSError as error:
            if error.errno != errno.EFAULT or attempt == START_TRIES:
                raise
            note = (f"start of {Path(str(command[0])).name} failed ({error}), "
                    f"try {attempt + 1} of {START_TRIES}")
            START_RETRIES.append(note)
            print("tbsim: " + note, file=sys.stderr, flush=True)
            time.sleep(1)


def rtl_files():
    """Design files in the order of the synthesis file list."""
    files, incdirs = [], []
    for line in (ROOT / "flow" / "files.f").read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//") or line.startswith("#"):
            continue
        if line.startswith("+incdir+"):
            incdirs.append(line[len("+incdir+"):])
        else:
            files.append(line)
    return files, incdirs


class Bench:
    """One Verilator executable: a top module and its sources."""

    def __init__(self, name, top, sources, incdirs=(), flags=(), needs=()):
        self.name = name
        self.top = top
        self.sources = list(sources)
        self.incdirs = list(incdirs)
        self.flags = list(flags)
        self.needs = list(needs)
        self._lock = threading.Lock()
        self._result = None

    def missing(self):
        return [f for f in self.sources + self.needs if not (ROOT / f).exists()]

    def digest(self):
        h = hashlib.sha256()
        h.update(" ".join([self.top, "x-initial-unique"] + self.flags + self.incdirs).encode())
        h.update(run_process(["verilator", "--version"], capture_output=True,
                             text=True).stdout.encode())
        h.update(" ".join(self.sources).encode())
        # every design and testbench file, since -y finds modules by name
        files = sorted(p for d in ("rtl", "tb") for p in (ROOT / d).rglob("*")
                       if p.suffix in (".sv", ".svh", ".vlt", ".v"))
        files += sorted(p for p in (ROOT / "model").rglob("*") if p.suffix in (".cpp", ".h"))
        files += [ROOT / "flow" / "files.f", ROOT / "flow" / "lint.vlt"]
        for path in files:
            if path.exists():
                h.update(str(path.relative_to(ROOT)).encode())
                h.update(path.read_bytes())
        return h.hexdigest()[:16]

    def build(self):
        """Return (executable, None) or (None, reason). Cached by content hash."""
        with self._lock:
            if self._result is None:
                self._result = self._build()
            return self._result

    def _build(self):
        absent = self.missing()
        if absent:
            return None, "not built: " + ", ".join(absent) + " missing"
        out = BUILD / "obj" / f"{self.name}-{self.digest()}"
        exe = out / f"V{self.top}"
        log = out / "build.log"
        out.mkdir(parents=True, exist_ok=True)
        with open(out / ".lock", "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            if exe.exists():
                return exe, None
            if (out / "failed").exists():
                return None, (out / "failed").read_text()
            # uninitialized state starts random at run time, so a missing reset shows
            cmd = ["verilator", "--binary", "--timing", "-j", str(JOBS), "-Wall", "-Wno-fatal", "--x-initial", "unique",
                   "--timescale", "1ns/1ps", "--top-module", self.top, "-Mdir", str(out),
                   "-o", exe.name]
            for cfg in ["flow/lint.vlt", "tb/tb.vlt"]:
                if (ROOT / cfg).exists():
                    cmd.append(cfg)
            cmd += [f"+incdir+{d}" for d in self.incdirs] + self.flags + self.sources
            proc = run_process(cmd, cwd=ROOT, capture_output=True, text=True)
            log.write_text(" ".join(cmd) + "\n" + proc.stdout + proc.stderr)
            if proc.returncode != 0 or not exe.exists():
                reason = build_error(proc.stdout + proc.stderr)
                (out / "failed").write_text(reason)
                return None, reason
            return exe, None


def build_error(text):
    """A short reason from Verilator's messages; a missing module means a part not built."""
    modules = sorted(set(re.findall(r"Cannot find file containing module: '(\w+)'", text)))
    if modules:
        return "not built: module " + ", ".join(modules) + " missing"
    errors = [l for l in text.splitlines() if l.startswith("%Error")]
    return "build failed: " + (errors[0] if errors else text.strip()[-300:])


def parse_result(text, returncode):
    """(passed, reason) from the last RESULT line; a missing line or a crash fails."""
    lines = [l for l in text.splitlines() if l.startswith("RESULT ")]
    if not lines:
        tail = " | ".join(text.strip().splitlines()[-3:])
        return False, f"no RESULT line (exit code {returncode}): {tail}"
    last = lines[-1]
    if last.strip() == "RESULT PASS":
        if returncode != 0:
            return False, f"RESULT PASS but exit code {returncode}"
        return True, "RESULT PASS"
    if last.startswith("RESULT FAIL"):
        return False, last[len("RESULT FAIL"):].strip() or "RESULT FAIL without a reason"
    return False, f"unparsed result line: {last}"


class Run:
    """One simulation of a bench with plusargs; started in the background."""

    def __init__(self, bench, tag, plusargs, timeout_s, random_state=True):
        self.bench = bench
        self.random_state = random_state
        self.tag = tag
        self.plusargs = list(plusargs)
        self.timeout_s = timeout_s
        self.future = None

    def execute(self):
        exe, reason = self.bench.build()
        if exe is None:
            return False, reason, ""
        log_dir = BUILD / "runs"
        log_dir.mkdir(parents=True, exist_ok=True)
        log = log_dir / f"{self.tag}.log"
        state = ["+verilator+rand+reset+2", "+verilator+seed+7"] if self.random_state else []
        try:
            try:
                proc = run_process([str(exe)] + state + self.plusargs, cwd=ROOT,
                                   capture_output=True, text=True, timeout=self.timeout_s)
            except OSError as error:
                return False, f"could not start {exe.name}: {error}", ""
            text, code = proc.stdout + proc.stderr, proc.returncode
        except subprocess.TimeoutExpired as exc:
            text = (exc.stdout or b"").decode(errors="replace") if isinstance(exc.stdout, bytes) \
                else (exc.stdout or "")
            log.write_text(text)
            return False, f"time-out after {self.timeout_s} s", text
        log.write_text(text)
        passed, why = parse_result(text, code)
        return passed, why, text


class Pool:
    """Runs the selected simulations side by side, at most JOBS at once."""

    def __init__(self, jobs=JOBS):
        self.executor = ThreadPoolExecutor(max_workers=jobs)

    def submit(self, run):
        if run.future is None:
            run.future = self.executor.submit(run.execute)
        return run

    def shutdown(self):
        self.executor.shutdown(wait=False, cancel_futures=True)


def have(tool):
    return shutil.which(tool) is not None
