# ----------------------------------------------------------------------
# check_handoff_gds.py  Top cell, extent and keep-out of the hand-off GDS
# ----------------------------------------------------------------------
import re
import sys

import klayout.db as db


def verdict(status, message):
    print(f"{status} check_handoff gds {gds.split('/')[-1]}: {message}")
    sys.exit(0 if status == "PASS" else 1)


gds, lef, keepout_text = sys.argv[1:4]

# ----------------------------------------------------------------------
# Macro of the abstract
# ----------------------------------------------------------------------
try:
    text = open(lef).read()
except OSError as error:
    verdict("FAIL", f"abstract not read: {error}")
macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
if len(macros) != 1:
    verdict("FAIL", f"{len(macros)} macros in {lef}, not one")
name, body = macros[0]
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
if not size:
    verdict("FAIL", f"no SIZE for {name} in {lef}")
width, height = float(size.group(1)), float(size.group(2))
origin = re.search(r"^\s*ORIGIN ([-0-9.]+) ([-0-9.]+) ;", body, re.M)
if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
    verdict("FAIL", f"{name} has its origin at {origin.group(1)} {origin.group(2)}")

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    verdict("FAIL", f"not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    verdict("FAIL", f"top cells {tops}, not [{name!r}]")
box = layout.top_cell().dbbox()
found = (box.left, box.bottom, box.right, box.top)
wanted = (0.0, 0.0, width, height)
if any(abs(a - b) > layout.dbu / 2 for a, b in zip(found, wanted)):
    verdict("FAIL", f"bounding box {found} um, the abstract's {wanted} um")

# ----------------------------------------------------------------------
# South-west keep-out: no shape on any layer
# ----------------------------------------------------------------------
try:
    keepout = db.DBox(*[float(value) for value in keepout_text.split(",")])
except (TypeError, ValueError):
    verdict("FAIL", f"keep-out {keepout_text!r} is not x0,y0,x1,y1 in um")
if keepout.empty() or keepout.width() < 100 or keepout.height() < 100:
    verdict("FAIL", f"keep-out {keepout_text} is not an area")
# The die outline (prBoundary) and the seal ring's outline span the whole die
OUTLINES = {(189, 4), (39, 4)}
area = db.Region(keepout.to_itype(layout.dbu))
top = layout.top_cell()
intruders = []
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if (info.layer, info.datatype) in OUTLINES:
        continue
    inside = db.Region(top.begin_shapes_rec_overlapping(layer, keepout)) & area
    if not inside.is_empty():
        intruders.append(f"{info.layer}/{info.datatype} ({inside.area() * layout.dbu ** 2:.1f} um2)")
if intruders:
    verdict("FAIL", f"shapes in the keep-out {keepout_text} on {len(intruders)} layers: {', '.join(intruders[:6])}")
verdict("PASS", f"top cell {name}, bounding box {width:g} x {height:g} um as the abstract, "
        f"keep-out {keepout.width():.2f} x {keepout.height():.2f} um empty")
