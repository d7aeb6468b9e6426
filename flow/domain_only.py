# nextpnr-ecp5 --pre-route script for analysis runs, not for builds: keeps only
# the nets in the fan-in cones of registers clocked by the clocks whose net
# names match the regular expression in KEEP_CLOCKS, and disconnects every
# other net's sinks, so that the router sees only those nets. The routed
# delays then show a domain's paths on the real placement without the
# congestion of the rest of the design (runs/pnr-floorplan.md, runs K1, K2).
# The result is not a routed design and must never be packed.
import os, re
want = re.compile(os.environ["KEEP_CLOCKS"])
CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "CLKR", "CLKW", "SCLK", "ECLK", "CLK0", "CLK1", "CLK2", "CLK3"}
SEQ_TYPES = {"TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO", "MULT18X18D",
             "DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "DELAYG"}
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
def clocknet(cell):
    for pname, port in cell.ports:
        if pname in CLOCK_PORTS and port.net is not None:
            return port.net.name
    return None
keep = set()
stack = []
for name, cell in cells.items():
    cn = clocknet(cell)
    if cn is not None and want.search(cn):
        stack.append(name)
seen = set()
while stack:
    name = stack.pop()
    if name in seen: continue
    seen.add(name)
    cell = cells[name]
    for pname, port in cell.ports:
        if port.net is None or pname in CLOCK_PORTS: continue
        if str(port.type) != "PortType.PORT_IN":
            continue
        net = port.net
        keep.add(net.name)
        drv = net.driver.cell
        if drv is not None and drv.type not in SEQ_TYPES and drv.name not in seen:
            stack.append(drv.name)
dropped = 0
for nname, net in ctx.nets:
    if nname in keep:
        continue
    users = []
    for u in net.users:
        users.append((u.cell.name, u.port))
    gl = any(u[1] in CLOCK_PORTS for u in users)
    if gl: continue
    for cname, pname in users:
        ctx.disconnectPort(cname, pname)
    dropped += 1
print("domain_only: kept %d nets, emptied %d, %d cells in cones" % (len(keep), dropped, len(seen)))
