#!/usr/bin/env python3
"""Smoke test of the synthesized netlist: the top-level testbench around the
gate-level ple_top, with the yosys ECP5 cell models of the installed yosys."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

from tbsim import TB_MODELS, TB_PACKAGES, parse_result  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Verilog netlist of ple_top from write_verilog")
    parser.add_argument("--boxes", nargs="*", default=[], help="wrapper sources that the netlist keeps as black boxes")
    parser.add_argument("--scenario", default="wide")
    parser.add_argument("--holdoff", type=int, required=True,
                        help="HOLDOFF_CYCLES that the netlist was synthesized with, given to the testbench")
    parser.add_argument("--out", default="build/release/netlist")
    parser.add_argument("--report", default="build/release/netlist-smoke.txt")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="wall-clock limit of the run, in seconds")
    args = parser.parse_args()

    out = ROOT / args.out
    report = ROOT / args.report
    lines = []

    def finish(status, verdict):
        lines.insert(0, verdict)
        report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return status

    # cell models from the installed yosys, never from the repository
    proc = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    cells = Path(proc.stdout.strip()) / "ecp5" / "cells_sim.v"
    if proc.returncode != 0 or not cells.exists():
        return finish(1, f"netlist smoke FAIL: no ECP5 cell models ({cells})")
    netlist = (ROOT / args.netlist).resolve()
    if not netlist.exists():
        return finish(1, f"netlist smoke FAIL: no netlist {args.netlist}")

    # build
    exe = out / "obj" / "Vtb_top"
    exe.unlink(missing_ok=True)
    # The flat netlist makes C++ files that take most of an hour to optimize, for a run of a minute.
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--x-initial", "unique", "--timescale", "1ns/1ps", "--top-module", "tb_top", "+define+TB_NETLIST",
               f"-GHOLDOFF_CYCLES={args.holdoff}",
               "-Mdir", str(out / "obj"), "-o", exe.name, "tb/tb.vlt", f"-I{cells.parent}",
               "rtl/pkg/ple_pkg.sv"] + TB_PACKAGES + TB_MODELS + ["tb/tb_top.sv", str(netlist), str(cells)]
    command += args.boxes
    print(f"netlist smoke: building tb_top around {args.netlist}", flush=True)
    proc = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(" ".join(command) + "\n" + proc.stdout + proc.stderr)
    if proc.returncode != 0 or not exe.exists():
        errors = [l for l in (proc.stdout + proc.stderr).splitlines() if l.startswith("%Error")]
        lines += errors[:20] or [(proc.stdout + proc.stderr).strip()[-500:]]
        return finish(1, "netlist smoke FAIL: the testbench does not build around the netlist")

    # run
    print(f"netlist smoke: running {args.scenario}", flush=True)
    try:
        proc = subprocess.run([str(exe), f"+scenario={args.scenario}"], cwd=ROOT, capture_output=True,
                              text=True, timeout=args.timeout)
        text, code = proc.stdout + proc.stderr, proc.returncode
    except subprocess.TimeoutExpired:
        return finish(1, f"netlist smoke FAIL: {args.scenario} timed out after {args.timeout} s")
    (out / "run.log").write_text(text)
    passed, reason = parse_result(text, code)
    lines += [l for l in text.splitlines() if l.startswith(("SUMMARY", "- Verilator: $finish", "- Verilator: cpu"))]
    lines.append("Black boxes linked with their behavioural models: "
                 + (", ".join(Path(b).stem for b in args.boxes) or "none"))
    lines.append(f"Netlist and testbench built with a hold-off of {args.holdoff} engine cycles")
    if passed:
        return finish(0, f"netlist smoke PASS: {args.scenario} on the gate-level netlist")
    return finish(1, f"netlist smoke FAIL: {args.scenario}: {reason}")


if __name__ == "__main__":
    sys.exit(main())
