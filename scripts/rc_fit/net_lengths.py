# ----------------------------------------------------------------------
# net_lengths.py  Routed length of each signal net by layer
# ----------------------------------------------------------------------
# Run: ORX_ODB=6_final.odb ORX_OUT=lengths.txt openroad -python -exit net_lengths.py
# Input of fit_rc.py, which fits the layer parasitics in flow/set_rc.tcl.
import os
import sys
import odb

odb_path = os.environ.get("ORX_ODB")
out_path = os.environ.get("ORX_OUT")
if not odb_path or not out_path or not os.path.exists(odb_path):
    print("net_lengths: ORX_ODB and ORX_OUT must name a database and an output file")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
count = 0
with open(out_path, "w") as out:
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        lengths = {}
        layer = None
        last = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if last is not None and layer:
                    lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
            elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                layer = top if layer == bottom else bottom
        out.write(net.getName() + " " + " ".join("%s=%.3f" % (k, v / dbu) for k, v in sorted(lengths.items())) + "\n")
        count += 1
if count == 0:
    print("net_lengths: no routed net in %s" % odb_path)
    sys.exit(1)
print("net_lengths: %d nets" % count)
