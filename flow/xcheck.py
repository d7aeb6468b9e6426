#!/usr/bin/env python3
"""Four-state run of ple_top in Icarus from power-up through reset release,
failing on any X or Z at an output once every domain reset is released."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

from tbsim import parse_result  # noqa: E402

BENCH = "tb/xcheck/xcheck_top.sv"

# Icarus reports these for constructs it handles, only less precisely.
HARMLESS = ("constant selects in always_* processes are not fully supported",
            "Case unique/unique0 qualities are ignored")


def design_files(root, replacements):
    """Design files and include folders of flow/files.f under root, with replacements by file name."""
    files, incdirs = [], []
    by_name = {Path(r).name: r for r in replacements}
    for line in (root / "flow" / "files.f").read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(("#", "//")):
            continue
        if line.startswith("+incdir+"):
            incdirs.append(str(root / line[len("+incdir+"):]))
        else:
            files.append(by_name.pop(Path(line).name, str(root / line)))
    if by_name:
        raise RuntimeError("no design file to replace with " + ", ".join(by_name.values()))
    return files, incdirs


def compile_errors(text):
    """Icarus messages that stop the build, one a line, without the harmless ones."""
    lines = []
    for line in text.splitlines():
        if any(h in line for h in HARMLESS) or not line.strip():
            continue
        if re.search(r"(error|sorry|assert|Aborted|syntax)", line, re.IGNORECASE):
            lines.append(line.strip())
    return list(dict.fromkeys(lines))


def other_messages(text):
    """Icarus messages of a build that succeeded, without the harmless ones."""
    lines = [l.strip() for l in text.splitlines() if l.strip() and not any(h in l for h in HARMLESS)]
    return list(dict.fromkeys(lines))


def unexpected_lines(text):
    """Lines of the run that are neither the bench's own nor the closing $finish."""
    known = re.compile(r"^(RESULT |RELEASED |UNKNOWN )|: \$finish called at ")
    return [l for l in text.splitlines() if l.strip() and not known.search(l)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=str(ROOT), help="tree whose flow/files.f and rtl/ are simulated")
    parser.add_argument("--replace", nargs="*", default=[],
                        help="files that stand in for the design files of the same name")
    parser.add_argument("--out", default="build/release/xcheck")
    parser.add_argument("--report", default="build/release/xcheck.txt")
    parser.add_argument("--check-ns", type=float, default=5000.0, help="time checked after the last release")
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock limit of the run, in seconds")
    parser.add_argument("--plant", default="",
                        help="planted fault of the bench (x); the run must then fail on an unknown output")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    report = ROOT / args.report
    lines = []

    def finish(status, verdict):
        lines.insert(0, verdict)
        report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return status

    try:
        files, incdirs = design_files(Path(args.root).resolve(), [str(Path(r).resolve()) for r in args.replace])
    except (OSError, RuntimeError) as error:
        return finish(1, f"xcheck FAIL: {error}")

    # the bench goes first, so that its timescale holds for the design files too
    image = out / "xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "xcheck_top"]
    command += [f"-I{d}" for d in incdirs] + [str(ROOT / BENCH)] + files
    proc = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "compile.log").write_text(" ".join(command) + "\n" + proc.stdout + proc.stderr)
    if proc.returncode != 0 or not image.exists():
        errors = compile_errors(proc.stdout + proc.stderr)
        lines.append(f"iverilog -g2012 could not compile the design ({len(errors)} messages):")
        lines += [f"  {e.replace(str(ROOT) + '/', '')}" for e in errors] or ["  (no message, see compile.log)"]
        return finish(1, "xcheck FAIL: the design does not compile in Icarus")

    # A message Icarus gives for a build it finished can still mean a design it
    # elaborated otherwise than the other tools, so every new one fails the run.
    messages = other_messages(proc.stdout + proc.stderr)
    if messages:
        lines.append(f"iverilog -g2012 compiled the design with {len(messages)} unlisted messages:")
        lines += [f"  {m.replace(str(ROOT) + '/', '')}" for m in messages]
        return finish(1, "xcheck FAIL: unlisted Icarus messages")

    command = ["vvp", "-n", str(image), f"+check_ns={args.check_ns}"]
    if args.plant:
        command.append(f"+plant={args.plant}")
    try:
        proc = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
        text, code = proc.stdout + proc.stderr, proc.returncode
    except subprocess.TimeoutExpired:
        return finish(1, f"xcheck FAIL: time-out after {args.timeout} s")
    (out / "run.log").write_text(text)
    passed, reason = parse_result(text, code)
    unknown = [l for l in text.splitlines() if l.startswith("UNKNOWN")]
    lines += [l for l in text.splitlines() if l.startswith("RELEASED")] + unknown
    lines.append(f"outputs checked for {args.check_ns:.0f} ns after the last domain reset release")
    stray = unexpected_lines(text)
    if stray:
        lines.append(f"{len(stray)} unexpected lines in the run:")
        lines += [f"  {l}" for l in stray]
        return finish(1, "xcheck FAIL: unexpected lines in the run")
    if args.plant:
        if not passed and unknown:
            return finish(0, f"xcheck planted fault {args.plant} caught: {reason}")
        return finish(1, f"xcheck FAIL: planted fault {args.plant} not caught ({reason})")
    if passed:
        return finish(0, "xcheck PASS: no unknown output after reset")
    return finish(1, f"xcheck FAIL: {reason}")


if __name__ == "__main__":
    sys.exit(main())
