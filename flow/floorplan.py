# nextpnr-ecp5 --pre-place script: the floorplan of the full design.
#
# 1. Jitter buffer RAMs on fixed EBR sites. Bank groups 0 and 1 share one EBR
#    row and groups 2 and 3 the next, with the six RAMs of one column of a
#    group pair side by side (group g, row r, column c at site
#    FIRST_SITE + 6c + 3(g mod 2) + r). The 3:1 row multiplexer and the 4:1
#    return multiplexer of a data bit then take their inputs from
#    neighbouring blocks, and the write crossbar spans two rows instead of
#    four. Left to itself the placer spread every group over several rows,
#    and the RAM outputs made a sixth of the placed wire length.
# 2. Each port's MAC (core.g_port[p].mac and its RGMII bridges) in a box over
#    its RGMII pins, from the top edge down to the first EBR row, so that the
#    125 MHz paths stay short. Unconstrained, the placer pulled the transmit
#    side of ports 2 and 3 across 60 columns towards the encapsulators.
#
# A box for the egress lanes beside their pins was tried as well. The placer
# could not legalize it, because the packer pairs logic of the egress lanes
# with logic shared by other units into one slice, and such a slice cannot
# sit in two boxes; it is not used.
#
# The script fails when it finds a different number of jitter-buffer RAMs than
# 96, a port without its pins, or a box without cells, so a renamed instance
# cannot silently drop a constraint.
import re

GROUP_ROWS = [46, 70]   # EBR rows (Y) of bank groups 0-1 and 2-3
FIRST_SITE = 2          # first EBR site used in each of those rows
RAMS = 96
MAC_MARGIN = 8          # columns either side of a port's pins
MAC_BOTTOM = 24         # last row of the MAC boxes (EBR row 22 included)


def fail(message):
    raise RuntimeError("floorplan: " + message)


def bel_xy(bel):
    found = re.match(r"X(\d+)/Y(\d+)/", bel)
    return int(found.group(1)), int(found.group(2))


# 1. jitter buffer
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        x, y = bel_xy(str(bel))
        sites.setdefault(y, []).append((x, str(bel)))
for row in GROUP_ROWS:
    if len(sites.get(row, [])) < FIRST_SITE + 48:
        fail("EBR row Y%d has too few sites" % row)
    sites[row].sort()

ram_name = re.compile(r"g_group\[(\d)\]\.u_group\.g_row\[(\d)\]\.g_column\[(\d)\]\.u_ram\.u_ram$")
fixed = 0
for name, cell in ctx.cells:
    found = ram_name.search(name)
    if found and cell.type == "DP16KD":
        group, row, column = (int(v) for v in found.groups())
        site = sites[GROUP_ROWS[group // 2]][FIRST_SITE + 6 * column + 3 * (group % 2) + row][1]
        cell.setAttr("BEL", site)
        fixed += 1
if fixed != RAMS:
    fail("found %d jitter-buffer RAMs, expected %d" % (fixed, RAMS))

# pin positions from the I/O cells, which the constraint file has placed
port_cols = {}
io_pin = re.compile(r"^rgmii_(rxc|txc|rx_ctl|tx_ctl|rxd|txd)\[(\d+)\]\$tr_io$")
for name, cell in ctx.cells:
    found = io_pin.match(name)
    if not found or cell.type != "TRELLIS_IO":
        continue
    bel = None
    for key, value in cell.attrs:
        if key == "BEL":
            bel = str(value)
    if bel is None:
        fail("pin %s has no site" % name)
    x, y = bel_xy(bel)
    kind, index = found.group(1), int(found.group(2))
    port = index // 4 if kind in ("rxd", "txd") else index
    port_cols.setdefault(port, []).append(x)
if sorted(port_cols) != [0, 1, 2, 3] or sum(len(c) for c in port_cols.values()) != 48:
    fail("RGMII pins missing (ports %s)" % sorted(port_cols))

# 2. MAC boxes
for port, cols in port_cols.items():
    ctx.createRectangularRegion("mac%d" % port, max(min(cols) - MAC_MARGIN, 1), 0,
                                max(cols) + MAC_MARGIN, MAC_BOTTOM)
mac_cell = re.compile(r"^(?:core\.g_port\[(\d)\]\.mac\.|g_port\[(\d)\]\.rgmii_)")
mac_count = dict((port, 0) for port in port_cols)
for name, cell in ctx.cells:
    found = mac_cell.match(name)
    if found:
        port = int(found.group(1) or found.group(2))
        ctx.constrainCellToRegion(name, "mac%d" % port)
        mac_count[port] += 1
if min(mac_count.values()) == 0:
    fail("a MAC box has no cells: %s" % mac_count)

print("floorplan: %d jitter-buffer RAMs on fixed sites, MAC cells per port %s"
      % (fixed, [mac_count[p] for p in sorted(mac_count)]))
