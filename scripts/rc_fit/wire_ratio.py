#!/usr/bin/env python3
# ----------------------------------------------------------------------
# wire_ratio.py  Ratio of global-route to placement wire capacitance
# ----------------------------------------------------------------------
# Usage: wire_ratio.py RATIO_TXT   (the output of wire_ratio.tcl)
# Prints the summed ratio by placement-estimate class and over all nets of
# 5 fF and more, the factor that flow/set_rc.tcl's set_wire_rc -signal
# figures carry over the layer fit.
import sys

if len(sys.argv) != 2:
    sys.exit("usage: wire_ratio.py RATIO_TXT")
rows = []
with open(sys.argv[1]) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) != 3:
            sys.exit("wire_ratio: unparsed line: %r" % line)
        rows.append((fields[0], float(fields[1]), float(fields[2])))
if len(rows) < 1000:
    sys.exit("wire_ratio: only %d nets" % len(rows))
classes = [(0, 5e-15), (5e-15, 2e-14), (2e-14, 5e-14), (5e-14, 1e-13), (1e-13, 1.0)]
for low, high in classes:
    chosen = [r for r in rows if low <= r[2] < high]
    if chosen:
        ratio = sum(r[1] for r in chosen) / sum(r[2] for r in chosen)
        upper = "%5.0f" % (high * 1e15) if high < 1.0 else " more"
        print("placement %5.0f fF to %s: %6d nets, ratio %.3f" % (low * 1e15, upper, len(chosen), ratio))
chosen = [r for r in rows if r[2] >= 5e-15]
print("nets of 5 fF and more: %d, ratio %.3f" % (len(chosen), sum(r[1] for r in chosen) / sum(r[2] for r in chosen)))
