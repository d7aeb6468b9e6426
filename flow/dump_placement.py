# nextpnr-ecp5 --pre-route script: writes the placement (cell name, type, BEL)
# to the file named by PLACE_DUMP, so that a run which does not finish routing
# still leaves a placement for flow/placement.py to draw.
import os

path = os.environ.get("PLACE_DUMP")
if not path:
    raise RuntimeError("dump_placement: PLACE_DUMP is not set")
count = 0
with open(path + ".tmp", "w") as handle:
    for name, cell in ctx.cells:
        bel = cell.bel
        handle.write("%s\t%s\t%s\n" % (name, cell.type, bel if bel is not None else ""))
        count += 1
os.replace(path + ".tmp", path)
print("dump_placement: %d cells written to %s" % (count, path))
