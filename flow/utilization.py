#!/usr/bin/env python3
"""Per-unit utilization of the netlist that the flow places, against the customer's estimate."""

import argparse
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

# row, units, LUTs each, RAMs each, multipliers each, RTL modules, instances under ple_core
ROWS = (
    ("ingress lane receiver, deskew, checks", 10, 450, 1, 0,
     ("lane_ingress", "lane_rx", "lane_deskew"), ("ingress",)),
    ("encapsulator", 4, 2700, 4, 0, ("encap",), ("encap",)),
    ("RGMII MAC with FIFOs, counters", 4, 2000, 4, 0,
     ("eth_mac", "mac_crc32", "mac_fifo", "mac_link", "mac_rx", "mac_stats", "mac_tx", "mdio_master"),
     ("mac", "mdio")),
    ("decapsulator", 4, 2200, 2, 0, ("decap", "pw_counter"), ("decap",)),
    ("banked jitter buffer, wide crossbar", 1, 7500, 96, 0, ("jbuf", "jbuf_ctrl", "jbuf_group"), ("buffer",)),
    ("playout", 10, 950, 0, 1,
     ("playout_array", "playout_unit", "playout_lane", "playout_loop", "playout_store", "mult18"), ("playout",)),
    ("trace capture, SDRAM controller", 1, 3200, 6, 0,
     ("trace", "capture", "inject", "sdram_ctrl", "trace_pack", "trace_store"), ("trace",)),
    ("host bridge, registers, clock monitors", 1, 3500, 2, 0,
     ("usb_bridge", "ple_regs", "clk_monitor", "ref_select", "timebase", "client_stats"),
     ("host_port", "regs", "monitors", "reference", "timebase", "stats")),
)
ESTIMATE_TOTAL = (55800, 154, 10)

# parts of the "other" row, which the estimate has no line for
OTHER = (
    ("egress lanes", ("lane_egress", "lane_eg"), ("egress",)),
    ("core glue", ("ple_core",), ()),
    ("device top: pin bridges, PLLs, resets",
     ("ple_top", "ple_resets", "fpga_bidir", "fpga_iddr", "fpga_oddr", "fpga_lane_rx_bridge", "fpga_lane_tx_bridge",
      "fpga_pll", "fpga_pll_a", "fpga_pll_b", "fpga_rgmii_rx", "fpga_rgmii_tx"), ()),
)
# used by several rows, so the instance path decides
SHARED = ("async_fifo", "gray_sync", "reset_sync", "sync_bit", "ram_dc_ebr", "ram_dc_lut", "ram_pdpw16kd",
          "ram_sdp_pw", "ram_sdp_zero")
# packages and the primitive declarations hold no logic of their own
NO_LOGIC = ("ple_pkg", "playout_pkg", "ecp5_cells")

# as nextpnr counts Total LUT4s: a CCU2C holds two, a TRELLIS_DPR16X4 four RAM and two RAMW LUTs
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
RAMS = ("DP16KD", "PDPW16KD")
COMBINATIONAL = ("LUT4", "PFUMX", "L6MUX21")
UNCOUNTED = {"PFUMX", "L6MUX21", "TRELLIS_IO", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "DELAYG",
             "ECLKSYNCB", "CLKDIVF", "EHXPLLL", "$scopeinfo"}


def figures(cells):
    luts = sum(LUT_WEIGHT.get(kind, 0) * number for kind, number in cells.items())
    return (luts, cells.get("TRELLIS_FF", 0), sum(cells.get(kind, 0) for kind in RAMS), cells.get("MULT18X18D", 0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat JSON netlist that the flow places")
    parser.add_argument("--files", default="flow/files.f", help="source list of the design")
    parser.add_argument("--top", default="ple_top")
    parser.add_argument("--report", default="build/release/utilization.txt")
    args = parser.parse_args()

    groups = [row[0] for row in ROWS] + [f"other: {part[0]}" for part in OTHER]
    module_group = {}
    instance_group = {}
    for group, entry in zip(groups, list(ROWS) + list(OTHER)):
        modules, instances = entry[-2], entry[-1]
        for module in modules:
            module_group[module] = group
        for instance in instances:
            instance_group[instance] = group
    core_glue, device_top = groups[-2], groups[-1]

    # every module of the design must have a row
    problems = []
    try:
        sources = [line.strip() for line in Path(args.files).read_text().splitlines()
                   if line.strip().endswith((".sv", ".v"))]
    except OSError as error:
        print(f"utilization: {error}", file=sys.stderr)
        return 1
    for source in sources:
        module = Path(source).stem
        if module not in module_group and module not in SHARED and module not in NO_LOGIC:
            problems.append(f"module {module} ({source}) has no row")

    try:
        design = json.loads(Path(args.netlist).read_text())["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"utilization: cannot read {args.top} from {args.netlist}: {error}", file=sys.stderr)
        return 1
    cells = design["cells"]

    def by_path(name):
        match = re.match(r"core\.(?:g_port\[\d+\]\.)?(\w+)", name)
        if not name.startswith("core."):
            return device_top
        return instance_group.get(match.group(1), core_glue) if match else core_glue

    def by_source(cell):
        source = cell.get("attributes", {}).get("src", "").split("|")[0].split(":")[0]
        if not source.startswith("rtl/"):
            return None
        return module_group.get(Path(source).stem)

    # Flip-flops, carries, RAMs and multipliers keep their RTL file in src, and
    # cells of a shared module go by instance path. LUT4s and wide multiplexers
    # lose their source in ABC, so each goes with the cells it drives, by
    # majority, and the ones that drive more than one row are counted.
    group_of = {}
    loads = {}
    for name, cell in cells.items():
        if cell["type"] not in COMBINATIONAL:
            group_of[name] = by_source(cell) or by_path(name)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        loads.setdefault(bit, []).append(name)
    for port in design["ports"].values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append(None)

    split = Counter()
    sys.setrecursionlimit(100000)

    def resolve(name, visiting):
        if name in group_of:
            return group_of[name]
        if name in visiting:
            return by_path(name)
        visiting.add(name)
        cell = cells[name]
        votes = Counter()
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    for load in loads.get(bit, []) if isinstance(bit, int) else []:
                        votes[device_top if load is None else resolve(load, visiting)] += 1
        visiting.discard(name)
        if not votes:
            group_of[name] = by_path(name)
        else:
            ranked = votes.most_common()
            best = [group for group, number in ranked if number == ranked[0][1]]
            group_of[name] = by_path(name) if by_path(name) in best else sorted(best)[0]
            if len(votes) > 1:
                split[cell["type"]] += 1
        return group_of[name]

    for name in cells:
        resolve(name, set())

    tally = {group: Counter() for group in groups}
    for name, cell in cells.items():
        tally[group_of[name]][cell["type"]] += 1
    everything = sum(tally.values(), Counter())
    unknown = sorted(kind for kind in everything if kind not in LUT_WEIGHT and kind not in RAMS
                     and kind not in UNCOUNTED and kind not in ("TRELLIS_FF", "MULT18X18D"))
    if unknown:
        problems.append(f"cell types not accounted for: {', '.join(unknown)}")

    # table
    header = f"{'Unit':<42} {'n':>3} {'LUT est':>8} {'LUT4':>7} {'ratio':>6} {'FF':>7} {'RAM est':>7} " \
             f"{'RAM':>4} {'mult est':>8} {'mult':>4}"
    rule = "-" * len(header)
    lines = [header, rule]
    for name, count, luts, rams, mults, *_ in ROWS:
        used = figures(tally[name])
        lines.append(f"{name:<42} {count:>3} {count * luts:>8,} {used[0]:>7,} {used[0] / (count * luts):>6.2f} "
                     f"{used[1]:>7,} {count * rams:>7} {used[2]:>4} {count * mults:>8} {used[3]:>4}")
    other = figures(sum((tally[group] for group in groups[len(ROWS):]), Counter()))
    lines.append(f"{'other (no estimate)':<42} {'':>3} {'':>8} {other[0]:>7,} {'':>6} {other[1]:>7,} {'':>7} "
                 f"{other[2]:>4} {'':>8} {other[3]:>4}")
    for group in groups[len(ROWS):]:
        used = figures(tally[group])
        lines.append(f"{'  ' + group[len('other: '):]:<42} {'':>3} {'':>8} {used[0]:>7,} {'':>6} {used[1]:>7,} "
                     f"{'':>7} {used[2]:>4} {'':>8} {used[3]:>4}")
    total = figures(everything)
    lines.append(rule)
    lines.append(f"{'total':<42} {'':>3} {ESTIMATE_TOTAL[0]:>8,} {total[0]:>7,} {total[0] / ESTIMATE_TOTAL[0]:>6.2f} "
                 f"{total[1]:>7,} {ESTIMATE_TOTAL[1]:>7} {total[2]:>4} {ESTIMATE_TOTAL[2]:>8} {total[3]:>4}")
    lines.append("")
    lines.append(f"LUT4s and wide multiplexers whose loads lie in more than one row: "
                 f"{split['LUT4']:,} of {everything['LUT4']:,} LUT4s "
                 f"({100 * split['LUT4'] / max(everything['LUT4'], 1):.1f}%), "
                 f"{split['PFUMX'] + split['L6MUX21']:,} of {everything['PFUMX'] + everything['L6MUX21']:,} multiplexers")
    lines.append("Rows hold these RTL modules, and the shared ones by instance under ple_core:")
    for group, entry in zip(groups, list(ROWS) + list(OTHER)):
        instances = f" (core.{', core.'.join(entry[-1])})" if entry[-1] else ""
        lines.append(f"  {group}: {', '.join(entry[-2])}{instances}")
    lines.append(f"  shared: {', '.join(SHARED)}")
    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True).stdout.strip()
    lines.append(f"Netlist {args.netlist}, {version}")

    verdict = "utilization FAIL: " + "; ".join(problems) if problems else "utilization: every module has a row"
    lines[0:0] = [verdict, ""]
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
