#!/usr/bin/env python3
"""Utilization, clock and hold summary of a nextpnr-ecp5 run, from its JSON
report and log. Exits 1 when a clock misses its target, a clock has no
section, nextpnr reports a hold violation, or a line cannot be read."""

import argparse
import json
import re
import sys

# Clocks that only drive I/O cells, so timing analysis gives them no section
IO_ONLY_CLOCKS = {"clk_egress_edge", "clk_eg_fwd", "clk_eth_tx_90", "clk_sdram_pin", "lane_rx_clk"}

# Pins whose clock net takes the name of the wire behind them
ALIASES = {f"rgmii_rxc[{port}]": f"clk_rx[{port}]" for port in range(4)}

RESOURCES = [
    ("LUT4", None),
    ("FF", "TRELLIS_FF"),
    ("DP16KD/PDPW16KD", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("IO", "TRELLIS_IO"),
    ("PLL", "EHXPLLL"),
]

FMAX_LINE = re.compile(r"^Info: Max frequency for clock\s+'(?P<clock>[^']+)': "
                       r"(?P<achieved>[0-9.]+) MHz \((?P<status>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)$")
HOLD_LINE = re.compile(r"^Info: (?P<count>\d+) Hold/min time violations")
LUT_LINE = re.compile(r"^Info:\s+Total LUT4s:\s+(?P<used>\d+)/(?P<available>\d+)\s")
FREQUENCY_LINE = re.compile(r'^FREQUENCY\s+(?:PORT|NET)\s+"(?P<name>[^"]+)"\s+(?P<mhz>[0-9.]+)\s+MHz;$')


class ReportError(Exception):
    pass


def clock_name(net):
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


def read_log(path):
    """Last block of Fmax lines (after routing), the hold violations of the
    same timing report and the LUT4 count."""
    blocks = []
    current = None
    luts = None
    hold = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            # nextpnr prints the hold count ahead of the Fmax lines, and only when it is not zero
            if "Hold/min time violations" in line:
                match = HOLD_LINE.match(line)
                if not match:
                    raise ReportError(f"{path}:{number}: cannot read '{line}'")
                hold += int(match["count"])
            if line.startswith("Info: Max frequency for clock"):
                match = FMAX_LINE.match(line)
                if not match:
                    raise ReportError(f"{path}:{number}: cannot read '{line}'")
                if current is None:
                    current = {}
                    blocks.append((current, hold))
                    hold = 0
                current[clock_name(match["clock"])] = (float(match["achieved"]), float(match["target"]),
                                                       match["status"])
            else:
                current = None
            if "Total LUT4s:" in line:
                match = LUT_LINE.match(line)
                if not match:
                    raise ReportError(f"{path}:{number}: cannot read '{line}'")
                luts = (int(match["used"]), int(match["available"]))
    if not blocks:
        raise ReportError(f"{path}: no Max frequency lines")
    if luts is None:
        raise ReportError(f"{path}: no LUT4 count")
    fmax, hold = blocks[-1]
    return fmax, hold, luts


def read_lpf(path):
    targets = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("FREQUENCY"):
                match = FREQUENCY_LINE.match(line)
                if not match:
                    raise ReportError(f"{path}: cannot read '{line}'")
                targets[ALIASES.get(match["name"], match["name"])] = float(match["mhz"])
    if not targets:
        raise ReportError(f"{path}: no FREQUENCY lines")
    return targets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--lpf", help="LPF whose FREQUENCY lines give the clocks and targets")
    parser.add_argument("--freq", type=float, help="one target in MHz for every clock (out of context)")
    parser.add_argument("--margin", type=float, default=1.0,
                        help="factor that every clock must reach above its target")
    parser.add_argument("--timing-listed", action="store_true",
                        help="print a missed clock as a listed miss and do not fail on it")
    args = parser.parse_args()
    if (args.lpf is None) == (args.freq is None):
        parser.error("give exactly one of --lpf and --freq")

    errors = []
    listed = []
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        if "fmax" not in report or "utilization" not in report:
            raise ReportError(f"{args.report}: no fmax or utilization section")
        log_fmax, hold, luts = read_log(args.log)
        fmax = {clock_name(net): entry for net, entry in report["fmax"].items()}
        if args.lpf:
            targets = read_lpf(args.lpf)
        else:
            targets = {name: args.freq for name in fmax}
            if not targets:
                raise ReportError(f"{args.report}: no clock")
    except (OSError, ValueError, KeyError, ReportError) as error:
        print(f"report: {error}", file=sys.stderr)
        return 1

    # utilization
    print("Resource           used  available   share")
    usage = report["utilization"]
    for label, key in RESOURCES:
        if key is None:
            used, available = luts
        elif key in usage:
            used, available = usage[key]["used"], usage[key]["available"]
        else:
            errors.append(f"no utilization entry for {key}")
            continue
        print(f"{label:<16} {used:>6} {available:>10} {100.0 * used / available:>6.1f}%")

    # clocks
    print()
    print("Clock               target MHz  achieved MHz  margin")
    for name, target in targets.items():
        entry = fmax.get(name)
        if entry is None:
            if name in IO_ONLY_CLOCKS and args.lpf:
                print(f"{name:<20} {target:>10.2f}  {'I/O only':>12}")
                continue
            errors.append(f"clock {name} has no Fmax section")
            continue
        achieved = float(entry["achieved"])
        constraint = float(entry["constraint"])
        if abs(constraint - target) > 0.01:
            errors.append(f"clock {name} was constrained to {constraint} MHz, not {target} MHz")
        logged = log_fmax.get(name)
        if logged is None:
            errors.append(f"clock {name} is missing from the log")
        elif abs(logged[0] - achieved) > 0.01:
            errors.append(f"clock {name}: log says {logged[0]} MHz, report {achieved:.2f} MHz")
        ratio = achieved / target
        status = "ok" if ratio >= args.margin else "FAIL"
        if status == "FAIL":
            message = f"clock {name} reaches {achieved:.2f} MHz, needs {target * args.margin:.2f} MHz"
            if args.timing_listed:
                listed.append(message)
            else:
                errors.append(message)
        print(f"{name:<20} {target:>10.2f}  {achieved:>12.2f}  {ratio:>5.2f}x {status}")

    for name in sorted(set(fmax) - set(targets)):
        errors.append(f"clock {name} in the report has no target")

    # hold
    print()
    print(f"Hold violations: {hold}")
    if hold:
        message = f"{hold} hold violations after routing"
        if args.timing_listed:
            listed.append(message)
        else:
            errors.append(message)

    for miss in listed:
        print(f"report: listed miss, not met: {miss}")
    for error in errors:
        print(f"report: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
