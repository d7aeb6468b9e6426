#!/usr/bin/env python3
"""Clock-domain crossings of a routed design, with their routed delays.

We find every register-to-register path whose two ends are clocked from
different clocks, naming each clock by tracing its net back through the clock
buffers to a clock of the specification's clock table. Delays are summed from
nextpnr's SDF (clock to output, cells and interconnect), and every path must
fall in exactly one row of the crossing table and stay within its bound."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict, deque

CLOCK_PINS = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "DP16KD": {"CLKA", "CLKB"},
    "PDPW16KD": {"CLKW", "CLKR"},
    "IOLOGIC": {"CLK", "ECLK"},
    "SIOLOGIC": {"CLK"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
}
COMBINATIONAL = {"TRELLIS_RAMW"}
CLOCK_TREE = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO")}
BOUNDARY = {"TRELLIS_IO", "EHXPLLL", "CLKDIVF"}
KNOWN_TYPES = set(CLOCK_PINS) | COMBINATIONAL | set(CLOCK_TREE) | BOUNDARY


class Refused(Exception):
    pass


# SDF

SDF_HEADER = ['(DELAYFILE', '(SDFVERSION "3.0")', '(DESIGN "top")', '(VENDOR "nextpnr")',
              '(PROGRAM "nextpnr")', '(DIVIDER /)', '(TIMESCALE 1ps)']
TRIPLE = r"\((\d+):(\d+):(\d+)\)"
NAME = r"((?:[^\s\\]|\\.)+)"
SDF_LINE = {
    "cell": re.compile(r"\(CELL$"),
    "celltype": re.compile(r'\(CELLTYPE "(\w+)"\)$'),
    "instance": re.compile(r"\(INSTANCE ?" + NAME + r"?\)$"),
    "delay": re.compile(r"\(DELAY$"),
    "absolute": re.compile(r"\(ABSOLUTE$"),
    "timingcheck": re.compile(r"\(TIMINGCHECK$"),
    "interconnect": re.compile(r"\(INTERCONNECT " + NAME + " " + NAME + " " + TRIPLE + " " + TRIPLE + r"\)$"),
    "iopath": re.compile(r"\(IOPATH (\w+) (\w+) " + TRIPLE + " " + TRIPLE + r"\)$"),
    "setuphold": re.compile(r"\(SETUPHOLD \((posedge|negedge) (\w+)\) \((posedge|negedge) (\w+)\) "
                            + TRIPLE + " " + TRIPLE + r"\)$"),
    "close": re.compile(r"\)$"),
}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = re.fullmatch(r"((?:[^\\/]|\\.)+)/(\w+)", text)
    if not match:
        raise Refused(f"no cell/pin in '{text}'")
    return unescape(match.group(1)), match.group(2)


def worst(groups, first):
    return max(int(groups[first + 2]), int(groups[first + 5])) / 1000.0


def read_sdf(path):
    """Cell arcs, interconnect delays and setup checks, in ns (slow corner)."""
    cells = {}
    interconnect = {}
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    for number, expected in enumerate(SDF_HEADER, 1):
        if number > len(lines) or lines[number - 1] != expected:
            raise Refused(f"{path}:{number}: expected '{expected}'")

    # The nesting is fixed, so every line's meaning follows from the stack.
    stack = []
    cell = None
    for number, line in enumerate(lines[len(SDF_HEADER):], len(SDF_HEADER) + 1):
        if not line:
            continue
        kind = next((k for k, pattern in SDF_LINE.items() if pattern.match(line)), None)
        context = stack[-1] if stack else "file"
        allowed = {"file": {"cell", "close"}, "cell": {"celltype", "instance", "delay", "timingcheck", "close"},
                   "delay": {"absolute", "close"}, "absolute": {"interconnect", "iopath", "close"},
                   "timingcheck": {"setuphold", "close"}, "done": set()}[context]
        if kind not in allowed:
            raise Refused(f"{path}:{number}: cannot read '{line}' inside {context}")
        groups = SDF_LINE[kind].match(line).groups()

        if kind == "close":
            if context == "file":
                stack.append("done")
            else:
                if context == "cell":
                    if cell["type"] is None or cell["name"] is None:
                        raise Refused(f"{path}:{number}: cell without type or instance")
                    if cell["name"] in cells:
                        raise Refused(f"{path}:{number}: instance {cell['name']} appears twice")
                    cells[cell["name"]] = cell
                stack.pop()
        elif kind in ("cell", "delay", "absolute", "timingcheck"):
            stack.append(kind)
            if kind == "cell":
                cell = {"type": None, "name": None, "arcs": [], "checks": []}
        elif kind == "celltype":
            cell["type"] = groups[0]
        elif kind == "instance":
            cell["name"] = unescape(groups[0]) if groups[0] else ""
        elif kind == "interconnect":
            if cell["name"] != "":
                raise Refused(f"{path}:{number}: interconnect outside the top cell")
            key = (split_pin(groups[0]), split_pin(groups[1]))
            if key in interconnect:
                raise Refused(f"{path}:{number}: interconnect given twice")
            interconnect[key] = worst(groups, 2)
        elif kind == "iopath":
            cell["arcs"].append((groups[0], groups[1], worst(groups, 2)))
        elif kind == "setuphold":
            cell["checks"].append((groups[1], groups[3], groups[2], int(groups[6]) / 1000.0))
    if stack != ["done"]:
        raise Refused(f"{path}: ends inside {stack[-1] if stack else 'nothing'}")
    return cells, interconnect


# netlist

def read_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if list(modules) != ["top"]:
        raise Refused(f"{path}: expected one module 'top', found {', '.join(modules) or 'none'}")
    top = modules["top"]
    if top.get("settings", {}).get("route") is None:
        raise Refused(f"{path}: not a routed design")
    return top


def bit_names(top):
    names = defaultdict(list)
    for name, net in top["netnames"].items():
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                names[bit].append(name if len(bits) == 1 else f"{name}[{index + offset}]")
    ports = {}
    for name, port in top["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                ports[bit] = name if len(bits) == 1 else f"{name}[{index + port.get('offset', 0)}]"
    return names, ports


# clocks of the specification

def read_clock_table(path):
    """Names in the first column of the table under the 'Clocks' heading."""
    lines = open(path).read().splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == "Clocks" and re.fullmatch(r"([-=~^])\1{5,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise Refused(f"{path}: no 'Clocks' section")
    borders = [i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i].strip())]
    if len(borders) < 3:
        raise Refused(f"{path}: no table under 'Clocks'")
    first, header, last = borders[:3]
    width = len(lines[first].split()[0])
    clocks = []
    for line in lines[header + 1:last]:
        name = line[:width].strip()
        if not name:
            continue
        ranged = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", name)
        if ranged:
            clocks += [f"{ranged.group(1)}[{i}]" for i in range(int(ranged.group(2)), int(ranged.group(3)) + 1)]
        elif re.fullmatch(r"\w+", name):
            clocks.append(name)
        else:
            raise Refused(f"{path}: cannot read clock name '{name}'")
    return clocks


# the crossing table

TABLE_FIELDS = ["from", "to", "capture", "what", "mechanism", "bound_ns", "rule"]


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != TABLE_FIELDS:
            raise Refused(f"{path}: columns must be {','.join(TABLE_FIELDS)}")
        rows = []
        for number, row in enumerate(reader, 2):
            if None in row or any(row[f] is None for f in TABLE_FIELDS):
                raise Refused(f"{path}:{number}: wrong number of fields")
            bound = row["bound_ns"].strip()
            if bound == "none":
                bound = None
            else:
                try:
                    bound = float(bound)
                except ValueError:
                    raise Refused(f"{path}:{number}: bound '{bound}' is not a number or 'none'") from None
            try:
                capture = re.compile(row["capture"])
            except re.error as error:
                raise Refused(f"{path}:{number}: capture pattern: {error}") from None
            if not row["rule"].strip():
                raise Refused(f"{path}:{number}: no rule given")
            rows.append({"line": number, "from": row["from"].split(), "to": row["to"].split(),
                         "capture": capture, "what": row["what"], "mechanism": row["mechanism"],
                         "bound": bound, "rule": row["rule"]})
    if not rows:
        raise Refused(f"{path}: no rows")
    return rows


# the specification's crossing table

def read_simple_table(lines, start, path, title):
    """Rows of the first simple table from line start on, continuation lines joined."""
    borders = [i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i].rstrip())]
    if len(borders) < 3:
        raise Refused(f"{path}: no table under '{title}'")
    first, header, last = borders[:3]
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[first])]
    spans[-1] = (spans[-1][0], None)
    rows = []
    for line in lines[header + 1:last]:
        if not line.strip():
            continue
        cells = [line[a:b].strip() if b else line[a:].strip() for a, b in spans]
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
    return rows


def check_spec(path, rows):
    """The spec's table and the crossing table must agree on every row's mechanism and bound."""
    lines = open(path).read().splitlines()
    title = "Clock-domain crossings"
    try:
        start = lines.index(title)
    except ValueError:
        raise Refused(f"{path}: no section '{title}'") from None
    spec = {}
    for what, source, target, mechanism, bound, *_ in read_simple_table(lines, start, path, title):
        spec[what] = {"from": source, "mechanism": mechanism, "bound": bound, "used": False}
    problems = []
    for row in rows:
        entry = spec.get(row["what"])
        if entry is None:
            problems.append(f"line {row['line']}: '{row['what']}' is not a row of the specification")
            continue
        entry["used"] = True
        if entry["mechanism"] != row["mechanism"]:
            problems.append(f"line {row['line']}: mechanism '{row['mechanism']}', "
                            f"the specification says '{entry['mechanism']}'")
        text = entry["bound"]
        if row["bound"] is None:
            if text != "none":
                problems.append(f"line {row['line']}: no bound, the specification says '{text}'")
            continue
        span = re.fullmatch(r"([\d.]+)(?: to ([\d.]+))? ns(?: each side)?", text)
        if not span:
            problems.append(f"line {row['line']}: the specification's bound '{text}' is not a time")
        elif not float(span.group(1)) <= row["bound"] <= float(span.group(2) or span.group(1)):
            problems.append(f"line {row['line']}: bound {row['bound']} ns, the specification says '{text}'")
    for what, entry in spec.items():
        if not entry["used"] and entry["from"] != "pins":
            problems.append(f"specification row '{what}' has no row in the crossing table")
    return problems


# timing graph

class Design:
    def __init__(self, top, sdf_cells, interconnect, clocks):
        self.cells = top["cells"]
        self.names, self.ports = bit_names(top)
        self.clocks = set(clocks)
        self.sdf = sdf_cells
        self.interconnect = interconnect
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.clock_cache = {}

        for name, cell in self.cells.items():
            if cell["type"] not in KNOWN_TYPES:
                raise Refused(f"cell {name}: type {cell['type']} is not understood")
            for pin, bits in cell["connections"].items():
                if len(bits) > 1:
                    raise Refused(f"cell {name}: pin {pin} has {len(bits)} bits")
                if not bits or not isinstance(bits[0], int):
                    continue
                direction = cell["port_directions"].get(pin)
                if direction == "output":
                    if bits[0] in self.drivers:
                        raise Refused(f"net {bits[0]} has two drivers")
                    self.drivers[bits[0]] = (name, pin)
                elif direction == "input":
                    self.sinks[bits[0]].append((name, pin))
                elif not (cell["type"] == "TRELLIS_IO" and pin == "B"):
                    raise Refused(f"cell {name}: pin {pin} is {direction}")

        missing = set(self.cells) - set(sdf_cells) - {""}
        extra = set(sdf_cells) - set(self.cells) - {""}
        if missing or extra:
            example = sorted(missing or extra)[0]
            raise Refused(f"SDF and netlist differ: {len(missing)} cells without timing, "
                          f"{len(extra)} timed cells not in the netlist (e.g. {example})")
        for name, sdf_cell in sdf_cells.items():
            if name and sdf_cell["type"] != self.cells[name]["type"]:
                raise Refused(f"cell {name}: SDF type {sdf_cell['type']}, netlist type {self.cells[name]['type']}")

    def net(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock(self, bit):
        if bit not in self.clock_cache:
            self.clock_cache[bit] = self.trace_clock(bit, [])
        return self.clock_cache[bit]

    def trace_clock(self, bit, seen):
        named = [n for n in self.names.get(bit, []) if n in self.clocks]
        if len(named) > 1:
            raise Refused(f"net {named[0]} carries two clocks: {', '.join(named)}")
        if named:
            return named[0]
        if bit in seen:
            raise Refused("clock net loop")
        seen.append(bit)
        label = (self.names.get(bit) or [str(bit)])[0]
        if bit not in self.drivers:
            port = self.ports.get(bit)
            if port in self.clocks:
                return port
            raise Refused(f"clock net {label} has no driver and no clock of the table")
        cell, pin = self.drivers[bit]
        kind = self.cells[cell]["type"]
        if kind in CLOCK_TREE and pin == CLOCK_TREE[kind][1]:
            return self.trace_clock(self.net(cell, CLOCK_TREE[kind][0]), seen)
        if kind == "TRELLIS_IO" and pin == "O":
            port = self.ports.get(self.net(cell, "B"))
            if port in self.clocks:
                return port
            raise Refused(f"clock pin {port} is not in the clock table")
        if kind == "CLKDIVF" and pin == "CDIVX":
            divide = self.cells[cell]["parameters"].get("DIV", "2.0")
            return f"{self.trace_clock(self.net(cell, 'CLKI'), seen)}/{divide}"
        raise Refused(f"clock net {label} comes from {kind} {cell} pin {pin}, not from a clock of the table")

    def graph(self):
        """Launch points, capture points and the combinational edges between them."""
        launches = []
        captures = {}
        edges = defaultdict(list)
        for name, cell in self.cells.items():
            kind = cell["type"]
            sdf_cell = self.sdf[name]
            clock_pins = CLOCK_PINS.get(kind, set())
            connected = {p for p, bits in cell["connections"].items() if bits and isinstance(bits[0], int)}
            if kind == "TRELLIS_COMB" and "WCK" in connected:
                # nextpnr has no arc from the write clock to the LUT RAM output,
                # so we start the read path at F with the worst read-address arc
                # of the same cell standing in for it.
                reads = [delay for source, sink, delay in sdf_cell["arcs"] if sink == "F" and source in "ABCD"]
                if not reads:
                    raise Refused(f"LUT RAM {name} has no read arc")
                launches.append((name, "F", self.clock(self.net(name, "WCK")), max(reads)))
            for source, sink, delay in sdf_cell["arcs"]:
                if source in clock_pins:
                    if source in connected and sink in connected:
                        launches.append((name, sink, self.clock(self.net(name, source)), delay))
                elif source in connected and sink in connected:
                    edges[(name, source)].append(((name, sink), delay))
            for data, reference, edge, setup in sdf_cell["checks"]:
                if reference not in clock_pins:
                    raise Refused(f"cell {name}: check against {reference}, which is not a clock pin of {kind}")
                if data in connected and reference in connected:
                    key = (name, data)
                    clock = self.clock(self.net(name, reference))
                    if key in captures and captures[key][0] != clock:
                        raise Refused(f"cell {name}: pin {data} captured by two clocks")
                    previous = captures.get(key, (clock, 0.0))[1]
                    captures[key] = (clock, max(previous, setup))

        used = set()
        for bit, sinks in self.sinks.items():
            if bit not in self.drivers:
                continue
            source = self.drivers[bit]
            for sink in sinks:
                delay = self.interconnect.get((source, sink))
                if delay is None:
                    raise Refused(f"no interconnect delay from {source[0]}/{source[1]} to {sink[0]}/{sink[1]}")
                edges[source].append((sink, delay))
                used.add((source, sink))
        unused = set(self.interconnect) - used
        if unused:
            a, b = sorted(unused)[0]
            raise Refused(f"{len(unused)} interconnect delays on no net of the netlist, "
                          f"e.g. {a[0]}/{a[1]} to {b[0]}/{b[1]}")
        return launches, captures, edges


def propagate(launches, edges):
    """Worst arrival of every launching clock at every node, in topological order."""
    indegree = defaultdict(int)
    for source, targets in edges.items():
        for target, _ in targets:
            indegree[target] += 1
    arrival = defaultdict(dict)
    for cell, pin, clock, delay in launches:
        node = (cell, pin)
        if delay > arrival[node].get(clock, (-1.0,))[0]:
            arrival[node][clock] = (delay, None)
    ready = deque(node for node in set(edges) | set(arrival) if indegree[node] == 0)
    done = 0
    while ready:
        node = ready.popleft()
        done += 1
        here = arrival.get(node)
        for target, delay in edges.get(node, ()):
            if here:
                there = arrival[target]
                for clock, (time, _) in here.items():
                    if time + delay > there.get(clock, (-1.0,))[0]:
                        there[clock] = (time + delay, node)
            indegree[target] -= 1
            if indegree[target] == 0:
                ready.append(target)
    stuck = [node for node, count in indegree.items() if count > 0]
    if stuck:
        raise Refused(f"combinational loop through {stuck[0][0]}/{stuck[0][1]}")
    return arrival


def launching_cell(arrival, node, clock):
    while True:
        _, previous = arrival[node][clock]
        if previous is None:
            return node
        node = previous


def launch_cells(arrival, edges_back, node, clock):
    """Every launching register of one clock behind one capture pin."""
    found = set()
    seen = {node}
    work = [node]
    while work:
        here = work.pop()
        if arrival[here][clock][1] is None:
            found.add(here[0])
        for previous in edges_back.get(here, ()):
            if previous not in seen and clock in arrival.get(previous, {}):
                seen.add(previous)
                work.append(previous)
    return found


def analyse(design, rows):
    launches, captures, edges = design.graph()
    arrival = propagate(launches, edges)
    edges_back = defaultdict(list)
    for source, targets in edges.items():
        for target, _ in targets:
            edges_back[target].append(source)

    # A path that reaches an input of a register or RAM must end in a timing
    # check there, or a crossing into that pin would go unseen. A LUT without
    # a write clock is no register, and a carry chain may end in a cell that
    # takes its carry and has no output.
    problems = []
    for node in arrival:
        cell, pin = node
        kind = design.cells[cell]["type"]
        if kind in CLOCK_PINS and node not in edges and node not in captures and pin not in CLOCK_PINS[kind]:
            if kind == "TRELLIS_COMB" and design.net(cell, "WCK") is None:
                continue
            if design.cells[cell]["port_directions"].get(pin) == "input":
                problems.append(f"a path from {', '.join(sorted(arrival[node]))} ends at {cell}/{pin} ({kind}), "
                                f"which has no timing check")

    results = {id(row): {"row": row, "pairs": set(), "worst": None} for row in rows}
    within = {}
    for (cell, pin), (clock, setup) in sorted(captures.items()):
        for source_clock, (time, _) in arrival.get((cell, pin), {}).items():
            if source_clock == clock:
                within[clock] = max(within.get(clock, 0.0), time + setup)
                continue
            outputs = [n for p, bits in design.cells[cell]["connections"].items()
                       if design.cells[cell]["port_directions"][p] == "output" and bits and isinstance(bits[0], int)
                       for n in design.names.get(bits[0], [])]
            matching = [row for row in rows if source_clock in row["from"] and clock in row["to"]
                        and any(row["capture"].fullmatch(n) for n in [cell] + outputs)]
            launch = launching_cell(arrival, (cell, pin), source_clock)
            where = f"{launch[0]}/{launch[1]} to {cell}/{pin}"
            if not matching:
                problems.append(f"crossing {source_clock} to {clock} listed in no row: {where}")
                continue
            if len(matching) > 1:
                lines = ", ".join(str(r["line"]) for r in matching)
                problems.append(f"crossing {source_clock} to {clock} matches rows on lines {lines}: {where}")
                continue
            result = results[id(matching[0])]
            for source in launch_cells(arrival, edges_back, (cell, pin), source_clock):
                result["pairs"].add((source, cell, pin))
            if result["worst"] is None or time > result["worst"][0]:
                result["worst"] = (time, setup, source_clock, clock, where)
    return [results[id(row)] for row in rows], problems, within


def report(results, problems, within):
    header = ("What", "From", "To", "Mechanism", "Paths", "Worst ns", "Setup ns", "Bound ns", "Margin ns", "Worst path")
    table = []
    for result in results:
        row = result["row"]
        bound = "none" if row["bound"] is None else f"{row['bound']:.3f}"
        if result["worst"] is None:
            problems.append(f"row on line {row['line']} ({row['what']}) has no path in the design")
            table.append((row["what"], " ".join(row["from"]), " ".join(row["to"]), row["mechanism"], "0", "-", "-",
                          bound, "-", "-"))
            continue
        time, setup, source_clock, clock, where = result["worst"]
        margin = "-" if row["bound"] is None else f"{row['bound'] - time:.3f}"
        if row["bound"] is not None and time > row["bound"]:
            problems.append(f"row on line {row['line']} ({row['what']}): {time:.3f} ns exceeds its bound of "
                            f"{row['bound']:.3f} ns on {where}")
        table.append((row["what"], source_clock, clock, row["mechanism"], str(len(result["pairs"])), f"{time:.3f}",
                      f"{setup:.3f}", bound, margin, where))
    widths = [max(len(line[i]) for line in [header] + table) for i in range(len(header) - 1)]
    for line in [header] + table:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)) + "  " + line[-1])

    # The same sums over paths inside one clock give nextpnr's own Fmax, which
    # shows that the SDF was read the way nextpnr times it.
    print()
    print("Worst path within each clock, setup included:")
    for clock, time in sorted(within.items()):
        print(f"  {clock:<16} {time:7.3f} ns  {1000.0 / time:8.2f} MHz")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", help="routed design written by nextpnr --write")
    parser.add_argument("--sdf", help="SDF written by nextpnr --sdf in the same run")
    parser.add_argument("--table", default="flow/crossings.csv", help="crossing table")
    parser.add_argument("--clocks", default="doc/spec.rst", help="document with the clock table")
    parser.add_argument("--spec", help="only compare the crossing table with this document's")
    args = parser.parse_args()

    if args.spec:
        try:
            problems = check_spec(args.spec, read_table(args.table))
        except (OSError, Refused) as error:
            problems = [str(error)]
        for problem in problems:
            print(f"crossings: {problem}", file=sys.stderr)
        print(f"crossings {'FAIL' if problems else 'PASS'}: {args.table} against {args.spec}")
        return 1 if problems else 0
    if not args.json or not args.sdf:
        parser.error("--json and --sdf are needed unless --spec is given")

    try:
        clocks = read_clock_table(args.clocks)
        rows = read_table(args.table)
        sdf_cells, interconnect = read_sdf(args.sdf)
        design = Design(read_netlist(args.json), sdf_cells, interconnect, clocks)
        results, problems, within = analyse(design, rows)
    except KeyError as error:
        print(f"crossings: {args.json}: no field {error} where the netlist needs one", file=sys.stderr)
        print("crossings FAIL: the report could not run")
        return 1
    except (OSError, ValueError, Refused) as error:
        print(f"crossings: {error}", file=sys.stderr)
        print("crossings FAIL: the report could not run")
        return 1

    problems = report(results, problems, within)
    for problem in problems:
        print(f"crossings: {problem}", file=sys.stderr)
    paths = sum(len(r["pairs"]) for r in results)
    print(f"crossings {'FAIL' if problems else 'PASS'}: {paths} paths in {len(results)} rows, "
          f"{len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
