#!/usr/bin/env python3
"""Planted faults: draw rows into table.csv, or plant each row in a copy of the
design and check that its check fails.

  plant.py draw [--count N] [--seed S] [--file F]   add N rows drawn from the seed
  plant.py check [ID ...]                plant every row (or the given ones)
"""

import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).resolve().parent / "table.csv"
WORK = ROOT / "build" / "mutants"
FIELDS = ["id", "file", "line", "operator", "check", "text", "note"]
SEED = 20261220

# what a copy needs to build and run its checks
COPY = ["rtl", "tb", "tests", "flow", "constraints", "doc", "model", "Makefile"]

# files that may be drawn, with the operators that apply and the check that must catch them
CANDIDATES = [
    ("rtl/pw/encap.sv", ["invert_condition", "off_by_one", "flip_compare"], "unit-pw"),
    ("rtl/pw/decap.sv", ["invert_condition", "off_by_one", "flip_compare"], "unit-pw"),
    ("constraints/ple_top.lpf", ["swap_pins", "drop_frequency"], "pinplan"),
    ("rtl/lane/lane_rx.sv", ["invert_condition", "off_by_one", "flip_compare"], "unit-lane"),
]

# each check is a list of commands run in the copy; the fault is caught when one fails
CHECKS = {
    "unit-pw": [[sys.executable, "tests/runsim.py", "unit-pw-narrow", "unit-pw-wide", "unit-pw-mode_bit"]],
    "unit-lane": [[sys.executable, "tests/runsim.py", "unit-lane-narrow", "unit-lane-wide"]],
    "pinplan": [[sys.executable, "flow/pinplan.py", "--compare", "constraints/ple_top.lpf"]],
}


def is_code(line, path):
    text = line.strip()
    if path.endswith(".lpf"):
        return bool(text) and not text.startswith("#")
    return bool(text) and not text.startswith("//") and not text.startswith("/*") and not text.startswith("*")


# operators: each returns the changed line, or None where it does not apply
def invert_condition(line):
    match = re.search(r"\bif \((.*)\)(\s*(begin)?\s*(//.*)?)$", line)
    if not match or "else" in line[: match.start()]:
        return None
    return line[: match.start()] + f"if (!({match.group(1)})){match.group(2)}"


def off_by_one(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if not match:
        return None
    value = int(match.group(1))
    return line[: match.start()] + str(value + 1) + line[match.end():]


def flip_compare(line):
    for old, new in ((" == ", " != "), (" != ", " == "), (" < ", " >= "), (" >= ", " < ")):
        if old in line and "<=" not in line.split(old)[0][-3:]:
            return line.replace(old, new, 1)
    return None


def drop_frequency(line):
    return "" if line.startswith("FREQUENCY ") else None


SINGLE = {
    "invert_condition": invert_condition,
    "off_by_one": off_by_one,
    "flip_compare": flip_compare,
    "drop_frequency": drop_frequency,
}


def eligible(lines, path, operator):
    if operator == "swap_pins":
        return [i for i, l in enumerate(lines) if l.startswith("LOCATE COMP ")]
    op = SINGLE[operator]
    return [i for i, l in enumerate(lines) if is_code(l, path) and op(l.rstrip("\n")) is not None]


def apply(lines, index, operator):
    """The file's lines with the fault planted at index (0-based)."""
    out = list(lines)
    if operator == "swap_pins":
        # swap the site of this pin with that of the next LOCATE line
        after = [i for i in range(index + 1, len(lines)) if lines[i].startswith("LOCATE COMP ")]
        other = after[0] if after else [i for i in range(index) if lines[i].startswith("LOCATE COMP ")][-1]
        site = re.compile(r'SITE "([^"]+)"')
        a, b = site.search(lines[index]).group(1), site.search(lines[other]).group(1)
        out[index] = site.sub(f'SITE "{b}"', lines[index])
        out[other] = site.sub(f'SITE "{a}"', lines[other])
        return out
    changed = SINGLE[operator](lines[index].rstrip("\n"))
    out[index] = changed + "\n" if changed else ""
    return out


def read_table():
    if not TABLE.exists():
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(count, seed, only=None):
    rows = read_table()
    rng = random.Random(seed + len(rows))
    taken = {(r["file"], r["line"], r["operator"]) for r in rows}
    next_id = 1 + max([int(r["id"][1:]) for r in rows] or [0])
    need_constraint = not any(r["file"].startswith(("constraints/", "flow/")) for r in rows)
    added = 0
    while added < count:
        pool = [c for c in CANDIDATES if (ROOT / c[0]).exists() and (only is None or c[0] == only)]
        if need_constraint:
            pool = [c for c in pool if c[0].startswith(("constraints/", "flow/"))]
        path, operators, check = rng.choice(pool)
        operator = rng.choice(operators)
        lines = (ROOT / path).read_text().splitlines(keepends=True)
        choices = eligible(lines, path, operator)
        if not choices:
            continue
        index = rng.choice(choices)
        key = (path, str(index + 1), operator)
        if key in taken:
            continue
        taken.add(key)
        rows.append({"id": f"M{next_id}", "file": path, "line": str(index + 1), "operator": operator,
                     "check": check, "text": lines[index].strip(), "note": ""})
        print(f"M{next_id}: {path}:{index + 1} {operator} -> {check}")
        next_id += 1
        added += 1
        need_constraint = False
    write_table(rows)


def locate(row, lines):
    """0-based index of the row's line; None when the line is gone."""
    index = int(row["line"]) - 1
    if 0 <= index < len(lines) and lines[index].strip() == row["text"]:
        return index
    # the line moved: take the same text nearest to where it was
    matches = [i for i, l in enumerate(lines) if l.strip() == row["text"]]
    return min(matches, key=lambda i: abs(i - index)) if matches else None


def copy_design(target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in COPY:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, target / name, symlinks=False,
                            ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        elif source.exists():
            shutil.copy2(source, target / name)


def check_row(row):
    """'caught', 'missed', 'no build' or 'gone', with a detail."""
    path = ROOT / row["file"]
    if not path.exists():
        return "gone", "file removed"
    lines = path.read_text().splitlines(keepends=True)
    index = locate(row, lines)
    if index is None:
        return "gone", "line no longer in the file"
    target = WORK / row["id"]
    copy_design(target)
    mutated = apply(lines, index, row["operator"])
    (target / row["file"]).write_text("".join(mutated))
    for command in CHECKS[row["check"]]:
        proc = subprocess.run(command, cwd=target, capture_output=True, text=True)
        output = proc.stdout + proc.stderr
        (target / "check.log").write_text(" ".join(command) + "\n" + output)
        if proc.returncode == 3:
            return "no build", output.strip().splitlines()[-1] if output.strip() else "build failed"
        if proc.returncode == 4:
            return "check broken", output.strip().splitlines()[-1] if output.strip() else "no result"
        if proc.returncode != 0:
            failing = [l for l in output.splitlines() if "FAIL" in l or "pinplan:" in l]
            return "caught", failing[0] if failing else f"exit code {proc.returncode}"
    return "missed", "every check passed"


def check(ids):
    rows = read_table()
    if len(rows) < 3:
        print(f"mutants: only {len(rows)} rows in the table, at least three are needed")
        return 1
    if not any(r["file"].startswith(("constraints/", "flow/")) for r in rows):
        print("mutants: no row in constraints or flow settings")
        return 1
    bad = 0
    run = 0
    equivalent = 0
    for row in rows:
        if ids and row["id"] not in ids:
            continue
        if row["note"].startswith("equivalent"):
            print(f"{row['id']}: listed as {row['note']}")
            equivalent += 1
            continue
        run += 1
        status, detail = check_row(row)
        print(f"{row['id']}: {row['file']}:{row['line']} {row['operator']} -> {row['check']}: {status} ({detail})")
        if status != "caught":
            bad += 1
    listed = f", {equivalent} listed as equivalent and not run" if equivalent else ""
    print(f"mutants: {bad} of {run} rows run not caught{listed}" if bad
          else f"mutants: all {run} rows run caught{listed}")
    return 1 if bad else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, default=SEED)
    draw_parser.add_argument("--file", help="draw only from this candidate file, for a unit that has just landed")
    check_parser = sub.add_parser("check")
    check_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.file)
        return 0
    return check(set(args.ids))


if __name__ == "__main__":
    sys.exit(main())
