#!/usr/bin/env python3
"""Tables of a release run for the documents, from the reports of make seeds."""

import argparse
import re
import sys
from pathlib import Path


class Refused(Exception):
    pass


def simple_table(header, rows):
    """reST simple table, every column as wide as its widest cell."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    border = "  ".join("=" * w for w in widths)
    lines = [border, "  ".join(f"{c:{w}}" for c, w in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(f"{str(c):{w}}" for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(border)
    return "\n".join(lines)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Refused(f"{path}: {error.strerror}") from None


# seeds

def seeds_table(report, seeds):
    text = read(report)
    clocks = {}
    hold = {}
    order = []
    for seed in seeds:
        match = re.search(rf"^Seed {seed} \(.*?\n(.*?)(?=^Seed \d+ \(|\Z)", text, re.S | re.M)
        if not match:
            raise Refused(f"{report}: no section for seed {seed}")
        body = match.group(1)
        found = False
        for line in body.splitlines():
            clock = re.match(r"^\s+(\S+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)x (ok|MISSED|missed)$", line)
            if clock:
                name, target, achieved = clock.group(1), clock.group(2), clock.group(3)
                if name not in clocks:
                    order.append(name)
                    clocks[name] = {"target": target}
                clocks[name][seed] = achieved
                found = True
            violations = re.match(r"^\s+Hold violations: (\d+)$", line)
            if violations:
                hold[seed] = violations.group(1)
        if not found or seed not in hold:
            raise Refused(f"{report}: seed {seed} has no clock table or no hold line")
    rows = []
    for name in order:
        if float(clocks[name]["target"]) == 0:
            continue
        row = [name, clocks[name]["target"]]
        for seed in seeds:
            if seed not in clocks[name]:
                raise Refused(f"{report}: no figure for {name} on seed {seed}")
            row.append(clocks[name][seed])
        rows.append(row)
    rows.append(["hold violations", ""] + [hold[s] for s in seeds])
    return simple_table(["Clock", "Target"] + [f"Seed {s}" for s in seeds], rows)


# crossings

def crossing_rows(path):
    rows = []
    for line in read(path).splitlines():
        if not line.strip() or line.startswith(("What ", "Worst path within", "crossings")) or line.startswith("  "):
            continue
        parts = re.split(r"\s{2,}", line.rstrip())
        if len(parts) < 10:
            raise Refused(f"{path}: cannot read '{line[:60]}'")
        what, _, _, _, paths, worst, _, bound, margin = parts[:9]
        try:
            rows.append((what, int(paths), float(worst), bound, None if margin == "-" else float(margin)))
        except ValueError:
            raise Refused(f"{path}: cannot read '{line[:60]}'") from None
    if not rows:
        raise Refused(f"{path}: no crossing rows")
    return rows


def crossings_table(folder, seeds):
    order = []
    total = {}
    for seed in seeds:
        per = {}
        for what, paths, worst, bound, margin in crossing_rows(Path(folder) / f"seed{seed}" / "crossings.txt"):
            if what not in order:
                order.append(what)
            entry = per.setdefault(what, [0, 0.0, set(), None])
            entry[0] += paths
            entry[2].add(bound)
            entry[1] = max(entry[1], worst)
            if margin is not None:
                entry[3] = margin if entry[3] is None else min(entry[3], margin)
        for what, (paths, worst, bounds, margin) in per.items():
            entry = total.setdefault(what, [set(), 0.0, set(), None])
            entry[0].add(paths)
            entry[2] |= bounds
            entry[1] = max(entry[1], worst)
            if margin is not None:
                entry[3] = margin if entry[3] is None else min(entry[3], margin)
    rows = []
    for what in order:
        paths, worst, bounds, margin = total[what]
        if "none" in bounds:
            if len(bounds) > 1:
                raise Refused(f"'{what}' has rows with and without a bound")
            bound = "none"
        else:
            low, high = min(map(float, bounds)), max(map(float, bounds))
            bound = f"{low:g}" if low == high else f"{low:g} to {high:g}"
        rows.append([what, " or ".join(str(p) for p in sorted(paths)), f"{worst:.2f}", bound,
                     "" if margin is None else f"{margin:.2f}"])
    return simple_table(["What", "Paths", "Worst (ns)", "Bound (ns)", "Least margin (ns)"], rows)


# I/O budgets

def io_budgets(path):
    budgets = {}
    section = None
    for line in read(path).splitlines():
        if not line.strip() or line.startswith(("I/O timing", "timing database")):
            continue
        if not line.startswith(" "):
            section = line.strip()
            continue
        verdict = re.match(r"^\s+(.+?)\s+(-?[\d.]+) ns (ok|FAIL)$", line)
        if verdict:
            if section is None:
                raise Refused(f"{path}: budget outside a section")
            budgets[f"{section}, {verdict.group(1)}"] = (float(verdict.group(2)), verdict.group(3))
    if not budgets:
        raise Refused(f"{path}: no budgets")
    return budgets


def io_table(folder, seeds):
    per = {seed: io_budgets(Path(folder) / f"seed{seed}" / "io" / "io_timing.txt") for seed in seeds}
    names = list(per[seeds[0]])
    for seed in seeds[1:]:
        if list(per[seed]) != names:
            raise Refused(f"seed {seed} has other budgets than seed {seeds[0]}")
    rows = []
    for name in names:
        margins = [per[s][name][0] for s in seeds]
        failed = any(per[s][name][1] != "ok" for s in seeds)
        rows.append([name] + [f"{m:.3f}" for m in margins] + [f"{min(margins):.3f}" + (" FAIL" if failed else "")])
    return simple_table(["Budget (margin, ns)"] + [f"Seed {s}" for s in seeds] + ["Least"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", choices=["seeds", "crossings", "io"])
    parser.add_argument("--dir", default="build/release", help="folder of make seeds")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    args = parser.parse_args()
    try:
        if args.table == "seeds":
            print(seeds_table(Path(args.dir) / "seeds.txt", args.seeds))
        elif args.table == "crossings":
            print(crossings_table(args.dir, args.seeds))
        else:
            print(io_table(args.dir, args.seeds))
    except Refused as error:
        print(f"release_tables: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
