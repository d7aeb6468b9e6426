#!/usr/bin/env python3
"""Runs the flow's checks on the cases in tests/cases/flow: the committed plan
and reports must pass, and every bad case must be rejected."""

import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
PYTHON = sys.executable


def run(args):
    result = subprocess.run([PYTHON] + args, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


def table(path):
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                yield line.split()


def edited_extract(folder, scratch, edit, target):
    """Copies the routed extract into scratch with one net dropped or slowed, one cell dropped
    or the DELAYG taps of one I/O register set."""
    sdf = os.path.join(scratch, "routed.sdf")
    netlist = os.path.join(scratch, "routed.json")
    sink, _, value = target.partition("=")
    with open(os.path.join(folder, "routed.sdf")) as source, open(sdf, "w") as out:
        for line in source:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "(INTERCONNECT" and fields[2].replace("\\", "") == sink:
                if edit == "drop_net":
                    continue
                if edit == "slow_net":
                    line = re.sub(r"\(\d+:\d+:\d+\)", f"({value}:{value}:{value})", line)
            out.write(line)
    with open(os.path.join(folder, "routed.json")) as source:
        design = json.load(source)
    for module in design["modules"].values():
        if edit == "drop_cell":
            module["cells"].pop(target, None)
        if edit == "taps":
            module["cells"][sink]["parameters"]["DELAY.DEL_VALUE"] = format(int(value), "07b")
    with open(netlist, "w") as out:
        json.dump(design, out)
    return sdf, netlist


def main():
    passed = failed = 0

    def outcome(name, ok, detail):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'ok  ' if ok else 'FAIL'} {name}: {detail}")

    # pin plan
    code, lines = run(["flow/pinplan.py", "--compare", "constraints/ple_top.lpf"])
    outcome("pinplan committed plan", code == 0, lines[-1] if lines else "no output")
    for move, fragment, *_ in table(os.path.join(CASES, "pinplan_bad.txt")):
        fragment = fragment.replace("_", " ")
        code, lines = run(["flow/pinplan.py", "--set", move])
        hits = [line for line in lines if fragment in line]
        outcome(f"pinplan {move}", code == 1 and bool(hits), hits[0] if hits else f"exit {code}, no '{fragment}'")

    # report
    report_dir = os.path.join("tests", "cases", "flow", "report")
    for report, log, lpf, expected, *_ in table(os.path.join(ROOT, report_dir, "cases.txt")):
        code, lines = run(["flow/report.py", "--report", os.path.join(report_dir, report),
                           "--log", os.path.join(report_dir, log), "--lpf", os.path.join(report_dir, lpf)])
        want = 0 if expected == "pass" else 1
        errors = [line for line in lines if line.startswith("report:")]
        outcome(f"report {report} {log}", code == want, errors[0] if errors else f"exit {code}")

    # stamp: content changes rewrite the stamp, a new date alone does not
    with tempfile.TemporaryDirectory() as scratch:
        source = os.path.join(scratch, "source.sv")
        stamp = os.path.join(scratch, "stage", "inputs.sha256")
        with open(source, "w") as handle:
            handle.write("module a; endmodule\n")
        run(["flow/stamp.py", stamp, "--files", source])
        first = os.stat(stamp).st_mtime_ns
        time.sleep(0.05)
        os.utime(source)
        run(["flow/stamp.py", stamp, "--files", source])
        outcome("stamp keeps on a new date", os.stat(stamp).st_mtime_ns == first, "mtime unchanged")
        with open(source, "a") as handle:
            handle.write("// changed\n")
        run(["flow/stamp.py", stamp, "--files", source])
        outcome("stamp changes on new content", os.stat(stamp).st_mtime_ns != first, "rewritten")
        code, _ = run(["flow/stamp.py", stamp, "--files", os.path.join(scratch, "missing.sv")])
        outcome("stamp fails on a missing input", code == 1, f"exit {code}")

    # floorplan script: a netlist without the 96 jitter-buffer RAMs is refused
    with tempfile.TemporaryDirectory() as scratch:
        netlist = os.path.join(scratch, "no_jbuf.json")
        synth = subprocess.run(["yosys", "-q", "-p", "read_verilog tests/cases/flow/floorplan/no_jbuf.v; "
                                f"synth_ecp5 -top no_jbuf -json {netlist}"], cwd=ROOT, capture_output=True, text=True)
        if synth.returncode != 0:
            outcome("floorplan refuses a design without the jitter buffer", False, f"yosys exit {synth.returncode}")
        else:
            place = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--out-of-context",
                                    "--json", netlist, "--pre-place", "flow/floorplan.py", "--no-route", "-q",
                                    "-l", os.path.join(scratch, "pnr.log")],
                                   cwd=ROOT, capture_output=True, text=True)
            text = place.stdout + place.stderr
            hit = [line for line in text.splitlines() if "floorplan: found 0 jitter-buffer RAMs" in line]
            outcome("floorplan refuses a design without the jitter buffer", place.returncode != 0 and bool(hit),
                    hit[0].strip() if hit else f"exit {place.returncode}, no refusal line")

    # unit regions: a good placement gives its rows, a bad one an error and no table
    regions_dir = os.path.join("tests", "cases", "flow", "unit_regions")
    for placed, expected, fragment, *_ in table(os.path.join(ROOT, regions_dir, "cases.txt")):
        fragment = fragment.replace("_", " ")
        code, lines = run(["flow/unit_regions.py", os.path.join(regions_dir, placed)])
        borders = [line for line in lines if line.startswith("=")]
        if expected == "pass":
            hits = [line for line in lines if " ".join(line.split()) == fragment]
            ok = code == 0 and bool(hits) and len(borders) == 3
        else:
            hits = [line for line in lines if fragment in line]
            ok = code == 1 and bool(hits) and not borders
        outcome(f"unit regions {placed} {expected}", ok,
                hits[0].strip() if hits else f"exit {code}, no '{fragment}'")

    # release tables: a good release folder gives its rows, a bad one an error and no table
    tables_dir = os.path.join("tests", "cases", "flow", "release_tables")
    for kind, folder, expected, fragment, *_ in table(os.path.join(ROOT, tables_dir, "cases.txt")):
        fragment = fragment.replace("+", " ")
        code, lines = run(["flow/release_tables.py", kind, "--dir", os.path.join(tables_dir, folder),
                           "--seeds", "1", "2"])
        borders = [line for line in lines if line.startswith("=")]
        if expected == "pass":
            hits = [line for line in lines if fragment in " ".join(line.split())]
            ok = code == 0 and bool(hits) and len(borders) == 3
        else:
            hits = [line for line in lines if fragment in line]
            ok = code == 1 and bool(hits) and not borders
        outcome(f"release tables {kind} {folder} {expected}", ok,
                hits[0].strip() if hits else f"exit {code}, no '{fragment}'")

    # I/O timing: the committed extract passes, and every edit of it fails
    io_dir = os.path.join(CASES, "io_timing")
    code, lines = run(["flow/io_timing.py", "--sdf", os.path.join(io_dir, "routed.sdf"),
                       "--json", os.path.join(io_dir, "routed.json")])
    outcome("io_timing committed extract", code == 0, lines[-1] if lines else "no output")
    for edit, target, *words in table(os.path.join(io_dir, "cases.txt")):
        fragment = " ".join(words)
        with tempfile.TemporaryDirectory() as scratch:
            sdf, netlist = edited_extract(io_dir, scratch, edit, target)
            code, lines = run(["flow/io_timing.py", "--sdf", sdf, "--json", netlist])
        hits = [line for line in lines if fragment in line]
        outcome(f"io_timing {edit} {target}", code == 1 and bool(hits), hits[0] if hits else f"exit {code}, no '{fragment}'")
    code, lines = run(["flow/io_timing.py", "--sdf", os.path.join(io_dir, "missing.sdf"),
                       "--json", os.path.join(io_dir, "routed.json")])
    outcome("io_timing fails on a missing SDF", code == 1, lines[-1] if lines else f"exit {code}")

    # synthesis log check: an aborted ABC step fails synthesis even though yosys goes on
    synth_dir = os.path.join("tests", "cases", "flow", "synth")
    for log, expected, *_ in table(os.path.join(ROOT, synth_dir, "cases.txt")):
        code, lines = run(["flow/synth_check.py", os.path.join(synth_dir, log)])
        want = 0 if expected == "pass" else 1
        outcome(f"synth check {log}", code == want, lines[0] if lines else f"exit {code}")
    with tempfile.TemporaryDirectory() as scratch:
        for plant, want in (("", 0), (os.path.join(ROOT, synth_dir, "abc_abort.sh"), 1)):
            log = os.path.join(scratch, "abort.log" if plant else "clean.log")
            setting = f"scratchpad -set abc9.exe {plant}; " if plant else ""
            netlist = os.path.join(scratch, "small.json")
            synth = subprocess.run(["yosys", "-q", "-l", log, "-p", f"read_verilog {synth_dir}/small.v; {setting}"
                                    f"scratchpad -set abc9.nomfs 1; synth_ecp5 -top small -json {netlist}"],
                                   cwd=ROOT, capture_output=True, text=True)
            code, lines = run(["flow/synth_check.py", log])
            name = "synth check on a run whose ABC aborts" if plant else "synth check on a clean run"
            outcome(name, synth.returncode == 0 and code == want,
                    f"yosys exit {synth.returncode}, " + (lines[0] if lines else f"check exit {code}"))

        # utilization: a module that no row claims fails the table
        for files, want in (("known.f", 0), ("unknown.f", 1)):
            code, lines = run(["flow/utilization.py", "--netlist", netlist, "--top", "small",
                               "--files", f"tests/cases/flow/utilization/{files}",
                               "--report", os.path.join(scratch, "utilization.txt")])
            outcome(f"utilization with {files}", code == want, lines[0] if lines else f"exit {code}")

    # seeds: a stopped run or a missing routed design fails the release
    endings = {"finished": "Info: Program finished normally.\n",
               "error": "ERROR: Hold/min time violation for clock 'posedge $glbnet$clk_engine':\n",
               "stopped": "Info:     258000 |    56499     201188 |  610   390 |    162053|     203.11    4144.60|\n"}
    for *ends, config, expected, reason in (line[:6] + [" ".join(line[6:])]
                                            for line in table(os.path.join(CASES, "seeds", "cases.txt"))):
        with tempfile.TemporaryDirectory() as scratch:
            for seed, end in enumerate(ends, 1):
                folder = os.path.join(scratch, f"seed{seed}")
                os.makedirs(folder)
                if end != "none":
                    with open(os.path.join(folder, "pnr.log"), "w") as handle:
                        handle.write("Info: Routing..\n" + endings[end])
            if config == "config":
                with open(os.path.join(scratch, "seed1", "top.config"), "w") as handle:
                    handle.write(".device LFE5U-85F\n")
            check = subprocess.run(["make", "-s", "seeds-complete", f"RELEASE_DIR={scratch}", "SEED=1",
                                    "SEEDS_OTHER=2 3 4"], cwd=ROOT, capture_output=True, text=True)
            want = 0 if expected == "pass" else 2
            text = (check.stdout + check.stderr).strip().splitlines()
            outcome(f"seeds complete: {reason}", check.returncode == want, text[0] if text else f"exit {check.returncode}")

    # crossing report: the committed table against the specification, then a
    # small routed design with and without an unsynchronized register
    code, lines = run(["flow/crossings.py", "--spec", "doc/spec.rst"])
    outcome("crossings table agrees with the specification", code == 0, lines[-1] if lines else "no output")
    cases = os.path.join("tests", "cases", "flow", "crossings")
    code, lines = run(["flow/crossings.py", "--spec", "doc/spec.rst",
                       "--table", os.path.join(cases, "spec_mismatch.csv")])
    hits = [line for line in lines if "the specification says" in line]
    outcome("crossings table refused on a bound the specification does not give", code == 1 and bool(hits),
            hits[0] if hits else f"exit {code}")

    with tempfile.TemporaryDirectory() as scratch:
        routed = {}
        for design, defines in (("pair", ""), ("unsynced", "-DPLANT_UNSYNCED")):
            netlist = os.path.join(scratch, f"{design}.json")
            sources = ("rtl/fpga/ecp5_cells.sv rtl/fpga/fpga_pll.sv rtl/fpga/ram_dc_lut.sv rtl/fpga/ram_dc_ebr.sv "
                       "rtl/lib/reset_sync.sv rtl/lib/sync_bit.sv rtl/lib/gray_sync.sv rtl/lib/async_fifo.sv "
                       f"{cases}/pair.sv")
            synth = subprocess.run(["yosys", "-q", "-p", "read_verilog -lib +/ecp5/cells_bb.v; "
                                    f"read_slang {defines} {sources} --top pair; hierarchy -check -top pair; "
                                    f"synth_ecp5 -top pair -json {netlist}"], cwd=ROOT, capture_output=True, text=True)
            place = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--seed", "1",
                                    "--json", netlist, "--lpf", f"{cases}/pair.lpf", "-q",
                                    "--write", os.path.join(scratch, f"{design}.routed.json"),
                                    "--sdf", os.path.join(scratch, f"{design}.sdf"),
                                    "-l", os.path.join(scratch, f"{design}.log")],
                                   cwd=ROOT, capture_output=True, text=True) if synth.returncode == 0 else synth
            routed[design] = place.returncode == 0
            outcome(f"crossings test design {design} routed", routed[design], f"exit {place.returncode}")

        # Paths within one clock must give nextpnr's own Fmax, and must not once
        # every interconnect delay is read 10% longer. Only clocks on the global
        # network are compared, because nextpnr adds the skew of a clock on
        # fabric routing and the report does not.
        if routed["pair"]:
            theirs = {}
            fmax = re.compile(r"Max frequency for clock\s+'\$glbnet\$([^'$]+)(?:\$TRELLIS_IO_IN)?': ([\d.]+) MHz")
            with open(os.path.join(scratch, "pair.log")) as handle:
                for line in handle:
                    found = fmax.search(line)
                    if found:
                        theirs[found.group(1)] = float(found.group(2))

            def scaled(match):
                return "(" + ":".join(str(int(int(v) * 1.1)) for v in match.group(1).split(":")) + ")"

            with open(os.path.join(scratch, "pair.sdf")) as handle, \
                    open(os.path.join(scratch, "pair.slow.sdf"), "w") as slow:
                for line in handle:
                    if "(INTERCONNECT" in line:
                        line = re.sub(r"\((\d+:\d+:\d+)\)", scaled, line)
                    slow.write(line)

            for sdf, agree in (("pair.sdf", True), ("pair.slow.sdf", False)):
                code, lines = run(["flow/crossings.py", "--json", os.path.join(scratch, "pair.routed.json"),
                                   "--sdf", os.path.join(scratch, sdf), "--table", os.path.join(cases, "pair.csv"),
                                   "--clocks", os.path.join(cases, "clocks.rst")])
                ours = {m.group(1): float(m.group(2)) for m in
                        (re.fullmatch(r"\s+(\S+)\s+[\d.]+ ns\s+([\d.]+) MHz", line) for line in lines) if m}
                apart = {c: (ours.get(c), f) for c, f in theirs.items()
                         if ours.get(c) is None or abs(ours[c] / f - 1) > 0.005}
                ok = len(theirs) >= 3 and (not apart if agree else len(apart) == len(theirs))
                outcome(f"crossings Fmax of {sdf} {'agrees' if agree else 'differs'} on global clocks", ok,
                        f"{len(theirs)} clocks compared, {len(apart)} apart")

        # a cell type that the report does not know, in an otherwise good netlist
        if routed["pair"]:
            with open(os.path.join(scratch, "pair.routed.json")) as handle:
                design = json.load(handle)
            cells = design["modules"]["top"]["cells"]
            cells[sorted(n for n, c in cells.items() if c["type"] == "TRELLIS_FF")[0]]["type"] = "OSCG"
            with open(os.path.join(scratch, "alien.routed.json"), "w") as handle:
                json.dump(design, handle)
            shutil.copy(os.path.join(scratch, "pair.sdf"), os.path.join(scratch, "alien.sdf"))
        routed["alien"] = routed["pair"]

        # one garbled line in the middle of a good SDF
        with open(os.path.join(scratch, "pair.sdf")) as handle:
            text = handle.read().splitlines()
        text.insert(len(text) // 2, "        (IOPATH A F (1:2:3)")
        with open(os.path.join(scratch, "pair.garbled.sdf"), "w") as handle:
            handle.write("\n".join(text) + "\n")

        for table_name, design, sdf, expected, fragment, *_ in table(os.path.join(ROOT, cases, "cases.txt")):
            fragment = fragment.replace("_", " ")
            if not routed[design]:
                outcome(f"crossings {table_name} {design} {sdf}", False, "design not routed")
                continue
            sdf_path = os.path.join(scratch, {"routed": f"{design}.sdf", "garbled": f"{design}.garbled.sdf",
                                              "missing": f"{design}.none.sdf"}[sdf])
            code, lines = run(["flow/crossings.py", "--json", os.path.join(scratch, f"{design}.routed.json"),
                               "--sdf", sdf_path, "--table", os.path.join(cases, table_name),
                               "--clocks", os.path.join(cases, "clocks.rst")])
            want = 0 if expected == "pass" else 1
            hits = [line for line in lines if fragment in line]
            outcome(f"crossings {table_name} {design} {sdf}", code == want and bool(hits),
                    hits[0] if hits else f"exit {code}, no '{fragment}'")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
