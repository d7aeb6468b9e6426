#!/usr/bin/env python3
"""Place and route one synthesized design on several seeds side by side and
report each with flow/report.py and flow/crossings.py. Passes only when the
committed seed and at least one other meet every clock with no hold violation,
and the crossing report passes on every seed that routed."""

import argparse
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FORBIDDEN = ("--timing-allow-fail", "allow-unconstrained", "--ignore-loops", "--ignore-rel-clk")


def place_and_route(seed, args):
    folder = ROOT / args.out / f"seed{seed}"
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "pnr.log"
    for stale in ("pnr.log", "report.json", "summary.txt", "top.config", "routed.json", "routed.sdf", "crossings.txt"):
        (folder / stale).unlink(missing_ok=True)
    command = (["nextpnr-ecp5"] + shlex.split(args.device) + shlex.split(args.options)
               + ["--seed", str(seed), "--json", args.json, "--lpf", args.lpf, "--textcfg", str(folder / "top.config"),
                  "--report", str(folder / "report.json"), "--write", str(folder / "routed.json"),
                  "--sdf", str(folder / "routed.sdf"), "-l", str(log), "-q"])
    (folder / "command.txt").write_text(" ".join(command) + "\n")
    try:
        proc = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
        status = proc.returncode
    except subprocess.TimeoutExpired:
        return seed, False, [f"nextpnr time-out after {args.timeout} s"], "", None

    problems = []
    if status != 0:
        problems.append(f"nextpnr exit code {status}")
    if not log.exists() or not (folder / "report.json").exists():
        return seed, False, problems + ["no log or report"], "", None
    errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("ERROR")]
    problems += errors[:10]

    summary = subprocess.run([sys.executable, "flow/report.py", "--report", str(folder / "report.json"),
                              "--log", str(log), "--lpf", args.lpf], cwd=ROOT, capture_output=True, text=True)
    (folder / "summary.txt").write_text(summary.stdout + summary.stderr)
    if summary.returncode != 0:
        problems += [line for line in summary.stderr.splitlines() if line.strip()] or ["report.py failed"]
    io = subprocess.run(["make", "-s", "io-timing", f"IO_JSON={folder / 'routed.json'}", f"IO_DIR={folder / 'io'}",
                         f"IO_RUN=seed {seed}"], cwd=ROOT, capture_output=True, text=True)
    problems += [] if io.returncode == 0 else [line for line in io.stdout.splitlines() if line.startswith("io_timing:")] or ["io-timing failed"]

    # The crossing report needs the routed design, which nextpnr writes only
    # when routing finishes. None means that it could not run.
    crossed = None
    if (folder / "routed.json").exists():
        crossings = subprocess.run([sys.executable, "flow/crossings.py", "--json", str(folder / "routed.json"),
                                    "--sdf", str(folder / "routed.sdf"), "--table", args.crossings,
                                    "--clocks", args.clocks], cwd=ROOT, capture_output=True, text=True)
        (folder / "crossings.txt").write_text(crossings.stdout + crossings.stderr)
        crossed = crossings.returncode == 0
        if not crossed:
            problems += [line for line in crossings.stderr.splitlines() if line.strip()][:10] or ["crossings.py failed"]
    else:
        problems.append("crossing report not run: no routed design")

    return seed, not problems, problems, summary.stdout, crossed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="synthesized design")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--device", required=True, help="device options of nextpnr-ecp5")
    parser.add_argument("--options", default="", help="other options of nextpnr-ecp5")
    parser.add_argument("--committed", type=int, default=1, help="the seed of the committed flow")
    parser.add_argument("--others", type=int, nargs="+", default=[2, 3, 4])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=6 * 3600, help="wall-clock limit of one run, in seconds")
    parser.add_argument("--crossings", default="flow/crossings.csv", help="crossing table")
    parser.add_argument("--clocks", default="doc/spec.rst", help="document with the clock table")
    parser.add_argument("--out", default="build/release")
    parser.add_argument("--report", default="build/release/seeds.txt")
    args = parser.parse_args()

    flags = shlex.split(args.device) + shlex.split(args.options)
    refused = [f for f in flags if any(bad in f for bad in FORBIDDEN)]
    if refused:
        print(f"seeds: refusing {' '.join(refused)}: every clock must be met as constrained", file=sys.stderr)
        return 2
    if not (ROOT / args.json).exists():
        print(f"seeds: no synthesized design {args.json}", file=sys.stderr)
        return 1

    seeds = [args.committed] + [s for s in args.others if s != args.committed]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda seed: place_and_route(seed, args), seeds))

    lines = []
    passed = {}
    crossings_failed = []
    for seed, ok, problems, text, crossed in results:
        role = "committed seed" if seed == args.committed else "other seed"
        passed[seed] = ok
        if crossed is False or (crossed is None and seed == args.committed):
            crossings_failed.append(seed)
        lines.append(f"Seed {seed} ({role}): {'met' if ok else 'MISSED'}, crossing report "
                     f"{'passed' if crossed else 'FAILED' if crossed is False else 'not run'}")
        lines += [f"  {line}" for line in text.splitlines()]
        lines += [f"  problem: {p}" for p in problems]
        lines.append("")
    others_met = [s for s in seeds[1:] if passed[s]]
    verdict = passed[args.committed] and bool(others_met) and not crossings_failed
    lines.insert(0, f"seeds {'PASS' if verdict else 'FAIL'}: committed seed {args.committed} "
                    f"{'met' if passed[args.committed] else 'missed'}, "
                    f"others met: {', '.join(map(str, others_met)) or 'none'} of {', '.join(map(str, seeds[1:]))}, "
                    f"crossing report failed on: {', '.join(map(str, crossings_failed)) or 'none'}")
    lines.insert(1, f"nextpnr-ecp5 {args.device} {args.options}".rstrip())
    lines.insert(2, "")

    report = ROOT / args.report
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines))
    print("\n".join(lines))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
