#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fit_rc.py  Layer parasitics fitted to a sign-off extraction
# ----------------------------------------------------------------------
# Usage: fit_rc.py LENGTHS SPEF
# LENGTHS comes from net_lengths.py on the routed database that the SPEF was
# extracted from. Each net's total capacitance and resistance is fitted by
# least squares on its routed length per layer, over nets of 50 um and more;
# the result is printed as set_layer_rc lines (kOhm/um and pF/um), the
# figures of flow/set_rc.tcl.
import re
import sys
import numpy as np

if len(sys.argv) != 3:
    sys.exit("usage: fit_rc.py LENGTHS SPEF")
lengths_path, spef_path = sys.argv[1:]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

names, caps, res = {}, {}, {}
c_unit = None
current = None
section = None
with open(spef_path) as spef:
    for line in spef:
        if line.startswith("*C_UNIT"):
            _, value, unit = line.split()
            c_unit = float(value) * {"FF": 1e-3, "PF": 1.0}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif section == "map" and re.match(r"\*\d+ ", line):
            key, value = line.split(None, 1)
            names[key] = value.strip().replace("\\", "")
        elif line.startswith("*D_NET"):
            section = "net"
            _, key, total = line.split()[:3]
            current = names.get(key, key)
            caps[current] = float(total)
            res[current] = 0.0
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = "net"
        elif section == "res" and current is not None:
            fields = line.split()
            if len(fields) == 4:
                res[current] += float(fields[3])
if c_unit is None or not caps:
    sys.exit("fit_rc: no *C_UNIT or no *D_NET in %s" % spef_path)

lengths = {}
with open(lengths_path) as stream:
    for line in stream:
        fields = line.split()
        entry = dict.fromkeys(LAYERS, 0.0)
        for item in fields[1:]:
            layer, value = item.split("=")
            if layer in entry:
                entry[layer] += float(value)
        lengths[fields[0].replace("\\", "")] = entry

nets = [n for n in lengths if n in caps and sum(lengths[n].values()) > 50]
if len(nets) < 1000:
    sys.exit("fit_rc: only %d nets in both files" % len(nets))
lengths_matrix = np.array([[lengths[n][layer] for layer in LAYERS[1:]] for n in nets])
design = np.c_[lengths_matrix, np.ones(len(nets))]
cap_fit = np.linalg.lstsq(design, np.array([caps[n] * c_unit for n in nets]), rcond=None)[0]
res_fit = np.linalg.lstsq(design, np.array([res[n] for n in nets]), rcond=None)[0]
print("# %d nets, capacitance unit %.3f pF" % (len(nets), c_unit))
for layer, c, r in zip(LAYERS[1:], cap_fit, res_fit):
    print("set_layer_rc -layer %s -resistance %.4E -capacitance %.4E" % (layer, r * 1e-3, c))
print("# constant per net: %.2f fF, %.1f Ohm (pins and vias)" % (cap_fit[-1] * 1e3, res_fit[-1]))
