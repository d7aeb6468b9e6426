#!/usr/bin/env python3
"""Line coverage of the RTL by the top-level testbench over the CI scenarios."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import benches  # noqa: E402
from known_misses import MISSES  # noqa: E402
from tbsim import parse_result, run_process  # noqa: E402

# Every file here wraps a device primitive, and simulation runs its behavioural
# model rather than the logic that goes into the device.
EXCLUDED_FOLDERS = {"rtl/fpga": "device primitive wrappers and their behavioural models"}
LEAST_COVERED = 12


def ci_runs():
    """The top-level simulations that sim-short runs, by key."""
    long_keys = {f"top-{name}" for name in benches.LONG}
    return [key for key in benches.RUNS if key.startswith("top-") and key not in long_keys]


def build(bench, out_root, jobs):
    out = out_root / f"obj-{bench.name}-{bench.digest()}"
    exe = out / f"V{bench.top}"
    if exe.exists():
        return exe
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wall", "-Wno-fatal",
               "--x-initial", "unique", "--timescale", "1ns/1ps", "--coverage-line",
               "--top-module", bench.top, "-Mdir", str(out), "-o", exe.name,
               "flow/lint.vlt", "tb/tb.vlt"]
    command += [f"+incdir+{d}" for d in bench.incdirs] + bench.flags + bench.sources
    print(f"coverage: building {bench.name}", flush=True)
    proc = run_process(command, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(" ".join(command) + "\n" + proc.stdout + proc.stderr)
    if proc.returncode != 0 or not exe.exists():
        raise RuntimeError(f"build of {bench.name} failed, see {out / 'build.log'}")
    return exe


def simulate(key, exe, data_dir, slowdown):
    run = benches.RUNS[key]
    data = data_dir / f"{key}.dat"
    data.unlink(missing_ok=True)
    state = ["+verilator+rand+reset+2", "+verilator+seed+7"] if run.random_state else []
    command = [str(exe)] + state + run.plusargs + [f"+verilator+coverage+file+{data}"]
    try:
        proc = run_process(command, cwd=ROOT, capture_output=True, text=True,
                           timeout=run.timeout_s * slowdown)
        text, code = proc.stdout + proc.stderr, proc.returncode
    except subprocess.TimeoutExpired:
        return key, None, f"time-out after {run.timeout_s * slowdown} s"
    (data_dir / f"{key}.log").write_text(text)
    passed, reason = parse_result(text, code)
    if not data.exists():
        return key, None, f"no coverage data ({reason})"
    return key, passed, reason


def merge(data_files, info):
    command = ["verilator_coverage", "--write-info", str(info)] + [str(f) for f in data_files]
    proc = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if proc.returncode != 0 or not info.exists():
        raise RuntimeError("verilator_coverage failed: " + (proc.stderr or proc.stdout).strip()[-300:])


def read_info(info):
    """Hit count per (file, line) from an lcov file, with paths relative to the repository."""
    counts = {}
    source = None
    for number, line in enumerate(info.read_text().splitlines(), 1):
        if line.startswith("SF:"):
            path = Path(line[3:])
            source = str(path.resolve().relative_to(ROOT)) if path.is_absolute() else line[3:]
        elif line.startswith("DA:"):
            match = re.fullmatch(r"DA:(\d+),(\d+)(,.*)?", line)
            if source is None or match is None:
                raise RuntimeError(f"{info}:{number}: cannot read '{line}'")
            key = (source, int(match[1]))
            counts[key] = max(counts.get(key, 0), int(match[2]))
        elif line == "end_of_record":
            source = None
    return counts


def simulation_only_lines(path):
    """Lines that synthesis never sees: the branches taken when SYNTHESIS is not defined."""
    lines = set()
    stack = []
    for number, line in enumerate((ROOT / path).read_text().splitlines(), 1):
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)", line)
        if directive:
            kind, name = directive[1], directive[2]
            if kind in ("ifdef", "ifndef"):
                stack.append((name == "SYNTHESIS", kind == "ifndef"))
            elif kind == "elsif" and stack:
                stack[-1] = (name == "SYNTHESIS", False)
            elif kind == "else" and stack:
                about, sim_only = stack[-1]
                stack[-1] = (about, not sim_only)
            elif kind == "endif" and stack:
                stack.pop()
            continue
        if any(about and sim_only for about, sim_only in stack):
            lines.add(number)
    return lines


def summarize(counts):
    """Per-file (covered, total) over the RTL, and the excluded line counts."""
    files = {}
    excluded = {}
    sim_only_cache = {}
    for (path, number), hits in counts.items():
        if not path.startswith("rtl/"):
            continue
        folder = next((f for f in EXCLUDED_FOLDERS if path.startswith(f + "/")), None)
        if folder:
            excluded[folder] = excluded.get(folder, 0) + 1
            continue
        if path not in sim_only_cache:
            sim_only_cache[path] = simulation_only_lines(path)
        if number in sim_only_cache[path]:
            excluded[path] = excluded.get(path, 0) + 1
            continue
        covered, total = files.get(path, (0, 0))
        files[path] = (covered + (hits > 0), total + 1)
    return files, excluded


def percent(covered, total):
    return 100.0 * covered / total if total else 0.0


def report(files, excluded, outcomes, passing_figure, bar):
    covered = sum(c for c, _ in files.values())
    total = sum(t for _, t in files.values())
    figure = percent(covered, total)
    lines = [f"RTL line coverage {figure:.1f}% ({covered} of {total} lines), bar {bar:.1f}%: "
             + ("met" if figure >= bar else "MISSED"),
             f"Runs that passed their own checks alone: {passing_figure:.1f}%", ""]

    lines.append("Simulation                        result")
    for key, passed, reason in outcomes:
        note = " (planted fault, must fail)" if "-plant-" in key else " (known miss)" if key in MISSES else ""
        lines.append(f"{key:<33} {'PASS' if passed else 'FAIL ' + reason[:90]}{note}")
    lines.append("")

    lines.append("Excluded                          lines  reason")
    for name, count in sorted(excluded.items()):
        why = EXCLUDED_FOLDERS.get(name, "`ifndef SYNTHESIS code (assertions and checks)")
        lines.append(f"{name:<33} {count:>5}  {why}")
    lines.append("")

    lines.append("Least covered                     covered  lines")
    ranked = sorted(files.items(), key=lambda item: (percent(*item[1]), item[0]))
    for path, (hit, count) in ranked[:LEAST_COVERED]:
        lines.append(f"{path:<33} {percent(hit, count):>6.1f}%  {hit}/{count}")
    lines.append("")
    lines.append(f"Files measured: {len(files)}")
    for path in sorted(p.relative_to(ROOT).as_posix() for p in (ROOT / "rtl").rglob("*.sv")):
        folder_excluded = any(path.startswith(f + "/") for f in EXCLUDED_FOLDERS)
        if path not in files and not folder_excluded and not path.endswith("_pkg.sv"):
            lines.append(f"{path}: no line coverage points (instances and continuous assignments only)")
    return "\n".join(lines) + "\n", figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bar", type=float, default=90.0, help="line coverage needed, in percent")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("RELEASE_JOBS", "4")))
    parser.add_argument("--out", default="build/release/coverage")
    parser.add_argument("--report", default="build/release/coverage.txt")
    parser.add_argument("--runs", nargs="*", help="simulations to run, by runsim key (default: the CI ones)")
    parser.add_argument("--report-only", action="store_true",
                        help="merge the coverage data of the last run again without simulating")
    parser.add_argument("--slowdown", type=float, default=3.0,
                        help="factor on each simulation's time-out for the instrumented build")
    args = parser.parse_args()

    out_root = ROOT / args.out
    data_dir = out_root / "data"
    data_dir.mkdir(parents=True, exist_ok=True)
    keys = args.runs or ci_runs()
    unknown = [k for k in keys if k not in benches.RUNS]
    if unknown:
        print(f"coverage: unknown simulations {', '.join(unknown)}", file=sys.stderr)
        return 2

    try:
        if args.report_only:
            outcomes = []
            for key in keys:
                log = data_dir / f"{key}.log"
                if not (data_dir / f"{key}.dat").exists() or not log.exists():
                    raise RuntimeError(f"no coverage data of {key} from an earlier run")
                passed, reason = parse_result(log.read_text(), 0)
                outcomes.append((key, passed, reason))
        else:
            executables = {}
            for key in keys:
                bench = benches.RUNS[key].bench
                if bench.name not in executables:
                    executables[bench.name] = build(bench, out_root, args.jobs)

            with ThreadPoolExecutor(max_workers=args.jobs) as pool:
                futures = [pool.submit(simulate, key, executables[benches.RUNS[key].bench.name],
                                       data_dir, args.slowdown) for key in keys]
                outcomes = [future.result() for future in futures]
            for key, passed, reason in outcomes:
                print(f"coverage: {key}: {'PASS' if passed else 'FAIL'} {'' if passed else reason}", flush=True)
            broken = [(key, reason) for key, passed, reason in outcomes if passed is None]
            if broken:
                raise RuntimeError("; ".join(f"{key}: {reason}" for key, reason in broken))

        merge([data_dir / f"{key}.dat" for key in keys], out_root / "all.info")
        passing = [data_dir / f"{key}.dat" for key, passed, _ in outcomes if passed]
        passing_figure = 0.0
        if passing:
            merge(passing, out_root / "passing.info")
            files, _ = summarize(read_info(out_root / "passing.info"))
            passing_figure = percent(sum(c for c, _ in files.values()), sum(t for _, t in files.values()))

        files, excluded = summarize(read_info(out_root / "all.info"))
        if not files:
            raise RuntimeError("no RTL lines in the coverage data")
        text, figure = report(files, excluded, outcomes, passing_figure, args.bar)
    except (OSError, RuntimeError) as error:
        print(f"coverage: {error}", file=sys.stderr)
        return 1

    report_path = ROOT / args.report
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text(text)
    print(text, end="")
    return 0 if figure >= args.bar else 1


if __name__ == "__main__":
    sys.exit(main())
