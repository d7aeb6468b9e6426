#!/usr/bin/env python3
"""Pin plan of ple_top: checks every pin against the Trellis I/O database and
writes constraints/ple_top.lpf."""

import argparse
import json
import os
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"

# Banks whose A/B pairs have true LVDS output buffers
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}

VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}

# Clocks constrained in the LPF, by clock. Nets are the top-level names that
# ple_top gives each PLL and divider output.
CLOCKS = [
    ("PORT", "osc_clk", 25.0),
    ("NET", "clk_engine", 50.0),
    ("NET", "clk_frame", 10.0),
    ("NET", "clk_egress_edge", 160.0),
    ("NET", "clk_eg_fwd", 160.0),
    ("NET", "clk_egress", 80.0),
    ("NET", "clk_eth_tx", 125.0),
    ("NET", "clk_eth_tx_90", 125.0),
    ("NET", "clk_sdram", 100.0),
    ("NET", "clk_sdram_pin", 100.0),
    ("PORT", "lane_rx_clk", 160.0),
    ("NET", "clk_lane", 80.0),
    ("PORT", "rgmii_rxc[0]", 125.0),
    ("PORT", "rgmii_rxc[1]", 125.0),
    ("PORT", "rgmii_rxc[2]", 125.0),
    ("PORT", "rgmii_rxc[3]", 125.0),
    ("PORT", "ext_ref", 10.0),
]


def bits(name, sites):
    return [(f"{name}[{i}]", site) for i, site in enumerate(sites)]


# Interfaces: title, banks allowed, I/O type, kind, extra IOBUF settings, pins.
# kind is one of: input, output, bidir, clock (single-ended clock input),
# lvds_in, lvds_clock (differential clock input), lvds_out.
INTERFACES = [
    ("Ingress lanes and forwarded clock", {7}, "LVDS", "lvds_clock", "DIFFRESISTOR=100",
     [("lane_rx_clk", "N6")]),
    ("", {7}, "LVDS", "lvds_in", "DIFFRESISTOR=100",
     bits("lane_rx", ["D4", "B1", "F3", "F2", "H2", "K2", "L2", "H6", "K6", "N3"])),

    ("Egress lanes and forwarded clock", {2}, "LVDS", "lvds_out", "",
     [("lane_tx_clk", "N27")]),
    ("", {2}, "LVDS", "lvds_out", "",
     bits("lane_tx", ["D29", "B32", "F30", "F31", "H31", "K31", "L31", "H27", "K27", "N30"])),

    ("RGMII receive", {0, 1}, "LVCMOS25", "clock", "",
     bits("rgmii_rxc", ["C17", "A17", "A18", "E17"])),
    ("", {0, 1}, "LVCMOS25", "input", "",
     bits("rgmii_rx_ctl", ["D17", "B17", "C18", "F17"])),
    ("", {0, 1}, "LVCMOS25", "input", "",
     bits("rgmii_rxd", ["D16", "C16", "F16", "E16",
                        "C15", "A15", "F15", "D15",
                        "A19", "B19", "C19", "D19",
                        "E19", "F19", "A20", "C20"])),

    ("RGMII transmit", {0, 1}, "LVCMOS25", "output", "SLEWRATE=FAST",
     bits("rgmii_txc", ["B14", "C13", "D20", "E22"])),
    ("", {0, 1}, "LVCMOS25", "output", "SLEWRATE=FAST",
     bits("rgmii_tx_ctl", ["A14", "A13", "F20", "F22"])),
    ("", {0, 1}, "LVCMOS25", "output", "SLEWRATE=FAST",
     bits("rgmii_txd", ["D14", "C14", "F14", "E14",
                        "F13", "D13", "B11", "A11",
                        "A22", "B22", "C22", "D22",
                        "A23", "B23", "C23", "D23"])),

    ("PHY management", {0}, "LVCMOS25", "output", "",
     [("mdc", "D11")]),
    ("", {0}, "LVCMOS25", "bidir", "PULLMODE=UP",
     [("mdio", "C11")]),
    ("", {0}, "LVCMOS25", "output", "",
     bits("phy_rst_n", ["F11", "E11", "B10", "A10"])),

    ("SDRAM", {6}, "LVCMOS33", "bidir", "SLEWRATE=FAST",
     bits("sdram_dq", ["R4", "T5", "T4", "U5", "U4", "V4", "V6", "V7",
                       "P2", "P3", "R3", "T3", "N1", "P1", "U2", "U3",
                       "R1", "T2", "W3", "Y3", "T1", "U1", "V1", "W1",
                       "Y7", "Y6", "Y5", "W5", "Y4", "W4", "AB7", "AC6"])),
    ("", {6}, "LVCMOS33", "output", "SLEWRATE=FAST",
     bits("sdram_a", ["AB5", "AB6", "AC7", "AD7", "AD6", "AE6", "AE5", "AE4",
                      "AB3", "AB4", "AC5", "AD4"])),
    ("", {6}, "LVCMOS33", "output", "SLEWRATE=FAST",
     bits("sdram_ba", ["W2", "Y1"])),
    ("", {6}, "LVCMOS33", "output", "SLEWRATE=FAST",
     bits("sdram_dqm", ["AD3", "AE3", "AC3", "AB2"])),
    ("", {6}, "LVCMOS33", "output", "SLEWRATE=FAST",
     [("sdram_cs_n", "AC2"), ("sdram_ras_n", "AE2"), ("sdram_cas_n", "AB1"),
      ("sdram_we_n", "AC1"), ("sdram_cke", "U7"), ("sdram_clk", "T6")]),

    ("USB FIFO", {3}, "LVCMOS33", "bidir", "",
     bits("usb_d", ["R29", "T28", "T29", "U28", "U29", "V29", "V27", "V26"])),
    ("", {3}, "LVCMOS33", "input", "PULLMODE=UP",
     [("usb_rxf_n", "P31"), ("usb_txe_n", "P30")]),
    ("", {3}, "LVCMOS33", "output", "",
     [("usb_rd_n", "R30"), ("usb_wr_n", "T30"), ("usb_siwu", "N32")]),

    ("Board clocks, reset and status", {3, 4}, "LVCMOS33", "clock", "",
     [("osc_clk", "P28"), ("ext_ref", "R26")]),
    ("", {3, 4}, "LVCMOS33", "input", "PULLMODE=UP",
     [("reset_n", "AM28")]),
    ("", {3, 4}, "LVCMOS33", "output", "",
     bits("led", ["AM29", "AL28", "AK28", "AK32", "AJ32", "AM30", "AL30", "AK31"])),
]


class PlanError(Exception):
    pass


def load_iodb(path):
    with open(path) as handle:
        db = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    sites = {}
    for name, loc in db["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        info = dict(meta[key])
        info["site"] = name
        sites[name] = info
    by_location = {(s["row"], s["col"], s["pio"]): s for s in sites.values()}
    return sites, by_location


def flatten(interfaces, overrides):
    pins = []
    title = ""
    for heading, banks, iotype, kind, extra, entries in interfaces:
        title = heading or title
        for port, site in entries:
            pins.append({"port": port, "site": overrides.get(port, site), "banks": banks,
                         "iotype": iotype, "kind": kind, "extra": extra, "interface": title})
    unknown = set(overrides) - {p["port"] for p in pins}
    if unknown:
        raise PlanError(f"override of unknown port {sorted(unknown)[0]}")
    return pins


def check(pins, sites, by_location):
    errors = []
    used = {}
    bank_vccio = {}
    for pin in pins:
        port, site = pin["port"], pin["site"]
        info = sites.get(site)
        if info is None:
            errors.append(f"{port}: {site} is not a pin of {PACKAGE}")
            continue
        bank = info["bank"]
        function = info.get("function", "")

        if site in used:
            errors.append(f"{port}: {site} already used by {used[site]}")
        used[site] = port

        if bank not in pin["banks"]:
            errors.append(f"{port}: {site} is in bank {bank}, plan says {sorted(pin['banks'])}")

        if pin["kind"].startswith("lvds"):
            if info["pio"] != "A":
                errors.append(f"{port}: {site} is PIO {info['pio']}, differential pairs use the A pin")
            else:
                partner = by_location.get((info["row"], info["col"], "B"))
                if partner is None:
                    errors.append(f"{port}: {site} has no B pin in this package")
                else:
                    implied = partner["site"]
                    if implied in used:
                        errors.append(f"{port}: complement {implied} already used by {used[implied]}")
                    used[implied] = f"{port} (complement)"
        if pin["kind"] == "lvds_out" and bank not in LVDS_OUTPUT_BANKS:
            errors.append(f"{port}: bank {bank} has no true LVDS output")

        if pin["kind"] in ("clock", "lvds_clock") and not function.startswith("PCLKT"):
            errors.append(f"{port}: {site} is not a primary clock pin ({function or 'no function'})")

        vccio = VCCIO[pin["iotype"]]
        if bank_vccio.setdefault(bank, (vccio, port))[0] != vccio:
            other = bank_vccio[bank][1]
            errors.append(f"{port}: {pin['iotype']} needs {vccio} V but bank {bank} holds {other}")
    return errors


def check_netlist(pins, netlist_path):
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    top = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(top) != 1:
        return [f"{netlist_path}: no single top module"]
    expected = set()
    for name, port in top[0]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        for index in range(width):
            expected.add(f"{name}[{index + offset}]" if width > 1 else name)
    planned = {p["port"] for p in pins}
    errors = [f"port {name} has no pin" for name in sorted(expected - planned)]
    errors += [f"pin for {name}, which is not a port" for name in sorted(planned - expected)]
    return errors


def render(pins):
    lines = [
        "# Generated by flow/pinplan.py from its pin plan; edit the plan there.",
        f"# {DEVICE} {PACKAGE}",
        "",
        "# Clocks",
    ]
    for kind, name, mhz in CLOCKS:
        lines.append(f'FREQUENCY {kind} "{name}" {mhz:g} MHz;')

    interface = None
    for pin in pins:
        if pin["interface"] != interface:
            interface = pin["interface"]
            lines += ["", f"# {interface}"]
        lines.append(f'LOCATE COMP "{pin["port"]}" SITE "{pin["site"]}";')
        settings = f'IO_TYPE={pin["iotype"]}'
        if pin["extra"]:
            settings += " " + pin["extra"]
        lines.append(f'IOBUF PORT "{pin["port"]}" {settings};')
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iodb", default=os.environ.get(
        "TRELLIS_IODB", f"/usr/local/share/trellis/database/ECP5/{DEVICE}/iodb.json"))
    parser.add_argument("--write", metavar="LPF", help="write the LPF")
    parser.add_argument("--compare", metavar="LPF", help="fail unless the LPF is what the plan gives")
    parser.add_argument("--netlist", metavar="JSON", help="check the plan against the ports of a netlist")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=SITE",
                        help="move one pin before checking")
    args = parser.parse_args()

    overrides = {}
    for item in args.set:
        port, _, site = item.partition("=")
        overrides[port] = site

    try:
        sites, by_location = load_iodb(args.iodb)
        pins = flatten(INTERFACES, overrides)
    except (OSError, KeyError, ValueError, PlanError) as error:
        print(f"pinplan: {error}", file=sys.stderr)
        return 2

    errors = check(pins, sites, by_location)
    if args.netlist:
        errors += check_netlist(pins, args.netlist)
    text = render(pins)
    if args.compare:
        try:
            with open(args.compare) as handle:
                if handle.read() != text:
                    errors.append(f"{args.compare} differs from the plan; rerun flow/pinplan.py --write")
        except OSError as error:
            errors.append(str(error))

    for error in errors:
        print(f"pinplan: {error}", file=sys.stderr)
    if errors:
        return 1

    if args.write:
        with open(args.write, "w") as handle:
            handle.write(text)
    lvds = sum(1 for p in pins if p["kind"].startswith("lvds"))
    print(f"pinplan: {len(pins)} ports, {len(pins) + lvds} pins, {lvds} LVDS pairs, no violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
