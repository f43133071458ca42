#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_ir_em.py  Supply drop and current density at 1.25x power
# ----------------------------------------------------------------------
import argparse
import csv
import glob
import math
import os
import re
import shutil
import subprocess
import sys
import traceback

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef")
IO_REF = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_io")

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN = 20.0          # um, spatial index
SLACK = 0.006       # um, node to shape tolerance


class CheckError(Exception):
    pass


def def_statements(path):
    """Yield the ';'-terminated statements of a DEF file as token lists; END lines stand alone."""
    tokens = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            words = line.replace(";", " ; ").split()
            if words[:1] == ["END"] and not tokens:
                yield number, words[:2]
                continue
            for token in words:
                if token == ";":
                    yield number, tokens
                    tokens = []
                else:
                    tokens.append(token)


def lef_lines(path):
    """Yield the lines of a LEF file as token lists, comments and ';' dropped."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if words:
                yield number, words


# ----------------------------------------------------------------------
# Technology and cell LEF
# ----------------------------------------------------------------------
def read_tech_lef(path):
    if not os.path.isfile(path):
        raise CheckError(f"no technology LEF {path}")
    layers, order, vias = {}, [], {}
    layer = via = current = skip = None
    for number, words in lef_lines(path):
        head = words[0].upper()
        if skip is not None:
            if head == "END" and words[1:2] == [skip]:
                skip = None
        elif layer is None and via is None:
            if head in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO") and len(words) >= 2:
                skip = words[1]
            elif head in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                skip = head
            elif head == "LAYER" and len(words) == 2:
                layer = words[1]
                layers[layer] = {"type": None, "limit": None}
                order.append(layer)
            elif head == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = {"layers": [], "rects": {}}
        elif layer is not None:
            if head == "END" and words[1:2] == [layer]:
                layer = None
            elif head == "TYPE":
                layers[layer]["type"] = words[1].upper()
            elif head == "DCCURRENTDENSITY":
                if len(words) != 3 or words[1].upper() != "AVERAGE":
                    raise CheckError(f"{path}:{number}: DCCURRENTDENSITY form not read: {' '.join(words)}")
                layers[layer]["limit"] = float(words[2])
        else:
            if head == "END" and words[1:2] == [via]:
                via = None
            elif head == "LAYER":
                current = words[1]
                vias[via]["layers"].append(current)
                vias[via]["rects"].setdefault(current, [])
            elif head == "RECT":
                x0, y0, x1, y1 = map(float, words[1:5])
                vias[via]["rects"][current].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not any(layers[name]["type"] == "ROUTING" for name in order):
        raise CheckError(f"{path}: no routing layer")
    return layers, order, vias


def read_macro_sizes(paths):
    macros = {}
    for path in paths:
        name = None
        for _, words in lef_lines(path):
            head = words[0].upper()
            if head == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None, "file": path}
            elif name is None:
                continue
            elif head == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).upper()
            elif head == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif head == "END" and words[1:2] == [name]:
                name = None
    return macros


# ----------------------------------------------------------------------
# DEF: vias, components, pins and supply wiring
# ----------------------------------------------------------------------
def orient_point(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def read_def(path, nets, layer_order):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    dbu = None
    vias, components, pins, wiring, uses = {}, [], {}, {net: [] for net in nets}, {}
    section = None
    for number, tokens in def_statements(path):
        if not tokens:
            continue
        head = tokens[0]
        if section is None:
            if head == "UNITS":
                dbu = float(tokens[3])
            elif head in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                section = head
            continue
        if head == "END" and tokens[1:2] == [section]:
            section = None
            continue
        if head != "-":
            raise CheckError(f"{path}:{number}: unexpected statement in {section}: {' '.join(tokens[:6])}")
        if section == "VIAS":
            vias[tokens[1]] = parse_def_via(path, number, tokens, dbu)
        elif section == "COMPONENTS":
            place = next((i for i, t in enumerate(tokens) if t in ("PLACED", "FIXED", "COVER")), None)
            if place is not None:
                components.append((tokens[1], tokens[2], float(tokens[place + 2]) / dbu,
                                   float(tokens[place + 3]) / dbu, tokens[place + 5]))
        elif section == "PINS":
            parse_def_pin(path, number, tokens, dbu, nets, pins)
        elif section == "SPECIALNETS" and tokens[1] in nets:
            net = tokens[1]
            if "USE" in tokens:
                uses[net] = tokens[tokens.index("USE") + 1]
            wiring[net] = parse_special_net(path, number, tokens, dbu)
    if dbu is None:
        raise CheckError(f"{path}: no UNITS line")
    for net in nets:
        if not wiring[net]:
            raise CheckError(f"{path}: no special wiring of {net}")
    return vias, components, pins, wiring, uses


def parse_def_via(path, number, tokens, dbu):
    fields = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise CheckError(f"{path}:{number}: via {tokens[1]} not read near {tokens[index]}")
        key = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        fields.setdefault(key, []).append(tokens[index + 2:end])
        index = end
    if "VIARULE" in fields:
        cut_x, cut_y = (float(v) / dbu for v in fields["CUTSIZE"][0])
        bottom, cut, top = fields["LAYERS"][0]
        space_x, space_y = (float(v) / dbu for v in fields["CUTSPACING"][0])
        enclosure = [float(v) / dbu for v in fields["ENCLOSURE"][0]]
        rows, cols = (int(v) for v in fields.get("ROWCOL", [["1", "1"]])[0])
        origin = [float(v) / dbu for v in fields.get("ORIGIN", [["0", "0"]])[0]]
        offset = [float(v) / dbu for v in fields.get("OFFSET", [["0", "0", "0", "0"]])[0]]
        if "PATTERN" in fields:
            raise CheckError(f"{path}:{number}: via {tokens[1]} has a cut pattern, not read")
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        cx, cy = origin
        cuts = (cx - width / 2, cy - height / 2, cx + width / 2, cy + height / 2)

        def metal(ex, ey, ox, oy):
            return (cuts[0] - ex + ox, cuts[1] - ey + oy, cuts[2] + ex + ox, cuts[3] + ey + oy)
        return {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * cols,
                "cutbox": cuts,
                "rects": {bottom: [metal(enclosure[0], enclosure[1], offset[0], offset[1])],
                          top: [metal(enclosure[2], enclosure[3], offset[2], offset[3])]}}
    if "RECT" in fields:
        rects = {}
        for entry in fields["RECT"]:
            layer = entry[0]
            numbers = [float(t) / dbu for t in entry[1:] if t not in ("(", ")")]
            x0, y0, x1, y1 = numbers[-4:]
            rects.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        return via_from_rects(path, number, tokens[1], rects)
    raise CheckError(f"{path}:{number}: via {tokens[1]} of unknown form")


def via_from_rects(path, number, name, rects):
    layers = list(rects)
    if len(layers) != 3:
        raise CheckError(f"{path}:{number}: via {name} has {len(layers)} layers")
    cut = layers[1]
    boxes = rects[cut]
    return {"bottom": layers[0], "cut": cut, "top": layers[2], "cuts": len(boxes),
            "cutbox": (min(b[0] for b in boxes), min(b[1] for b in boxes),
                       max(b[2] for b in boxes), max(b[3] for b in boxes)),
            "rects": {layers[0]: rects[layers[0]], layers[2]: rects[layers[2]]}}


def parse_def_pin(path, number, tokens, dbu, nets, pins):
    if "NET" not in tokens or tokens[tokens.index("NET") + 1] not in nets:
        return
    net = tokens[tokens.index("NET") + 1]
    if "POLYGON" in tokens:
        raise CheckError(f"{path}:{number}: pin {tokens[1]} has a polygon, not read")
    # Each port: its layer boxes, then its placement
    boxes = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "LAYER":
            numbers = [t for t in tokens[index + 2:index + 12] if t not in ("(", ")")]
            if numbers[:1] == ["MASK"] or numbers[:1] == ["SPACING"] or numbers[:1] == ["DESIGNRULEWIDTH"]:
                numbers = numbers[2:]
            boxes.append((tokens[index + 1], [float(v) / dbu for v in numbers[:4]]))
            index += 1
        elif tokens[index] in ("PLACED", "FIXED", "COVER"):
            x, y = float(tokens[index + 2]) / dbu, float(tokens[index + 3]) / dbu
            orient = tokens[index + 5]
            for layer, (x0, y0, x1, y1) in boxes:
                ax, ay = orient_point(orient, x0, y0)
                bx, by = orient_point(orient, x1, y1)
                pins.setdefault(net, []).append((layer, (min(ax, bx) + x, min(ay, by) + y,
                                                         max(ax, bx) + x, max(ay, by) + y)))
            boxes = []
            index += 1
        else:
            index += 1
    if boxes:
        raise CheckError(f"{path}:{number}: pin {tokens[1]} has boxes without a placement")


def parse_special_net(path, number, tokens, dbu):
    """Shapes of one special net: ('wire', layer, rect) and ('via', name, x, y)."""
    shapes = []
    index = tokens.index("+") if "+" in tokens else len(tokens)
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            index += 1
            if token == "SHIELD":
                index += 1
            layer, width = tokens[index], float(tokens[index + 1]) / dbu
            index += 2
            points, last = [], None
            while index < len(tokens) and tokens[index] not in ("NEW",) and not (
                    tokens[index] == "+" and tokens[index + 1] not in ("SHAPE", "STYLE", "MASK")):
                word = tokens[index]
                if word == "+":
                    index += 3
                    continue
                if word == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = last[0] if values[0] == "*" else float(values[0]) / dbu
                    y = last[1] if values[1] == "*" else float(values[1]) / dbu
                    last = (x, y)
                    points.append(last)
                    index = close + 1
                    continue
                if word == "DO":
                    raise CheckError(f"{path}:{number}: via array (DO) in special wiring, not read")
                if last is None:
                    raise CheckError(f"{path}:{number}: via {word} without a point")
                shapes.append(("via", word, last[0], last[1]))
                index += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 != x1 and y0 != y1:
                    raise CheckError(f"{path}:{number}: diagonal special wire on {layer}")
                half = width / 2
                shapes.append(("wire", layer, (min(x0, x1) - half, min(y0, y1) - half,
                                               max(x0, x1) + half, max(y0, y1) + half)))
        elif token == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
            if tokens[index + 1] == "POLYGON":
                raise CheckError(f"{path}:{number}: polygon in special wiring, not read")
            layer = tokens[index + 2]
            values = [float(t) / dbu for t in tokens[index + 3:index + 11] if t not in ("(", ")")]
            shapes.append(("wire", layer, (min(values[0], values[2]), min(values[1], values[3]),
                                           max(values[0], values[2]), max(values[1], values[3]))))
            index += 3
        else:
            index += 1
    return shapes


# ----------------------------------------------------------------------
# Spatial index
# ----------------------------------------------------------------------
class Index:
    def __init__(self):
        self.bins = {}

    def add(self, key, rect, item):
        x0, y0, x1, y1 = rect
        for bx in range(math.floor(x0 / BIN), math.floor(x1 / BIN) + 1):
            for by in range(math.floor(y0 / BIN), math.floor(y1 / BIN) + 1):
                self.bins.setdefault((key, bx, by), []).append((rect, item))

    def at(self, key, x, y):
        return self.bins.get((key, math.floor(x / BIN), math.floor(y / BIN)), ())


def inside(rect, x, y, slack=SLACK):
    return rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack


# ----------------------------------------------------------------------
# Sign-off's ir files
# ----------------------------------------------------------------------
def read_rows(path, columns):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [c.strip() for c in header] != columns:
            raise CheckError(f"{path}: columns {header}, expected {columns}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise CheckError(f"{path}:{number}: {len(row)} fields: {','.join(row)[:80]}")
            yield number, row


def number_field(path, number, text):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{path}:{number}: not a number: {text!r}")
    if not math.isfinite(value):
        raise CheckError(f"{path}:{number}: not a finite number: {text!r}")
    return value


def pad_limit_note(master, io_files):
    """A current figure that the kit gives for a supply pad, or None."""
    for path in io_files:
        with open(path, errors="replace") as handle:
            text = handle.read()
        if path.endswith(".lef"):
            match = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (master, master), text, re.S | re.M)
        else:
            match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % master, text)
            if match:
                depth, end = 1, match.end()
                while depth and end < len(text):
                    depth += {"{": 1, "}": -1}.get(text[end], 0)
                    end += 1
                match = re.match(r"(.*)", text[match.end():end], re.S)
        if match:
            for line in match.group(1).splitlines():
                if re.search(r"current|electromig|\bem_", line, re.I) and "drive_current" not in line:
                    return f"{os.path.basename(path)}: {line.strip()}"
    return None


def check(options):
    failures = []
    scale = options.scale
    tech_layers, layer_order, tech_vias = read_tech_lef(options.tech_lef)
    position = {name: i for i, name in enumerate(layer_order)}
    macros = read_macro_sizes(options.lef)

    current_files = sorted(glob.glob(os.path.join(options.run, "ir", "*.current.csv")))
    nets = [os.path.basename(p)[:-len(".current.csv")] for p in current_files]
    missing = [net for net in options.rails if net not in nets]
    if missing:
        raise CheckError(f"no ir files for {' '.join(missing)} in {options.run}/ir (found: {' '.join(nets) or 'none'})")
    others = [net for net in nets if net not in options.rails]
    print(f"nets with ir files: {' '.join(nets)}")
    if others:
        print(f"note  {' '.join(others)} not core rails, not judged")
    nets = list(options.rails)

    def_vias, components, pins, wiring, uses = read_def(options.def_file, nets, layer_order)
    all_vias = dict(def_vias)
    for name, via in tech_vias.items():
        if len(via["layers"]) == 3:
            all_vias.setdefault(name, via_from_rects(options.tech_lef, 0, name, via["rects"]))

    cells = Index()
    for name, master, x, y, orient in components:
        if master not in macros or macros[master]["size"] is None:
            raise CheckError(f"no LEF size for {master} ({name})")
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.add("cell", (x, y, x + width, y + height), (name, master))

    limit_share = options.share
    print(f"scale {scale:g}, drop limit {options.drop_pct:g}% of {options.supply:g} V, "
          f"current density limit {100 * limit_share:.0f}% of DCCURRENTDENSITY in {os.path.basename(options.tech_lef)}")
    print(f"{'layer':<10} {'limit':>14}")
    for name in layer_order:
        if tech_layers[name]["limit"] is not None:
            unit = "mA/cut" if tech_layers[name]["type"] == "CUT" else "mA/um"
            print(f"{name:<10} {tech_layers[name]['limit']:>8g} {unit}")

    for net in nets:
        print(f"\n--- {net} ({uses.get(net, 'use unknown')}) ---")
        wires, vias = Index(), Index()
        for shape in wiring[net]:
            if shape[0] == "wire":
                wires.add(shape[1], shape[2], shape[2])
            else:
                _, name, x, y = shape
                if name not in all_vias:
                    raise CheckError(f"{options.def_file}: via {name} of {net} is defined nowhere")
                via = all_vias[name]
                for layer, rects in via["rects"].items():
                    for r in rects:
                        wires.add(layer, (r[0] + x, r[1] + y, r[2] + x, r[3] + y), None)
                # A via is found from a node anywhere on its metal, since the
                # drop analysis puts some nodes at the enclosure's edge, outside
                # the cuts (ring vias of run 13)
                boxes = [r for rects in via["rects"].values() for r in rects] or [via["cutbox"]]
                box = (min(r[0] for r in boxes) + x, min(r[1] for r in boxes) + y,
                       max(r[2] for r in boxes) + x, max(r[3] for r in boxes) + y)
                vias.add((via["bottom"], via["top"]), box, (name, x, y, via))
        net_pins = pins.get(net, [])
        for layer, rect in net_pins:
            wires.add(layer, rect, rect)

        # Supply drop
        path = os.path.join(options.run, "ir", f"{net}.voltage.csv")
        worst, where, count = None, None, 0
        if uses.get(net) not in ("POWER", "GROUND"):
            raise CheckError(f"{options.def_file}: {net} is not marked as power or ground")
        ground = uses[net] == "GROUND"
        for number, row in read_rows(path, VOLTAGE_COLUMNS):
            volts = number_field(path, number, row[5])
            number_field(path, number, row[3])
            number_field(path, number, row[4])
            count += 1
            if not ground and volts > options.supply + 1e-6:
                raise CheckError(f"{path}:{number}: {volts} V above the {options.supply} V supply")
            drop = volts if ground else options.supply - volts
            if worst is None or drop > worst:
                worst, where = drop, f"{row[0]}/{row[1]} ({row[3]}, {row[4]}) on {row[2]}"
        if count == 0:
            raise CheckError(f"{path}: no pin rows")
        limit = options.supply * options.drop_pct / 100
        line = (f"drop {net}: {1e3 * worst:.2f} mV at workload, {1e3 * worst * scale:.2f} mV at x{scale:g} "
                f"({100 * worst * scale / options.supply:.3f}%, limit {1e3 * limit:.1f} mV) at {where}, {count} pins")
        if worst * scale <= limit:
            print(f"ok    {line}")
        else:
            print(f"FAIL  {line}")
            failures.append(f"drop {net}")

        # Current density
        path = os.path.join(options.run, "ir", f"{net}.current.csv")
        worst_wire, via_current, inner, unexplained = {}, {}, {}, []
        sources = {}
        top_pin_layer = max((layer for layer, _ in net_pins), key=lambda l: position.get(l, -1), default=None)
        source_boxes = [rect for layer, rect in net_pins if layer == top_pin_layer]
        rows = 0
        for number, row in read_rows(path, CURRENT_COLUMNS):
            rows += 1
            layer0, layer1 = row[0], row[3]
            if layer0 not in position or layer1 not in position:
                raise CheckError(f"{path}:{number}: unknown layer in {','.join(row)}")
            x0, y0, x1, y1 = (number_field(path, number, row[i]) for i in (1, 2, 4, 5))
            amps = abs(number_field(path, number, row[6])) * scale

            # Feed current of each pin shape on the top layer
            if source_boxes:
                in0 = [i for i, r in enumerate(source_boxes) if layer0 == top_pin_layer and inside(r, x0, y0)]
                in1 = [i for i, r in enumerate(source_boxes) if layer1 == top_pin_layer and inside(r, x1, y1)]
                if bool(in0) != bool(in1):
                    box = (in0 or in1)[0]
                    sources[box] = sources.get(box, 0.0) + amps

            if layer0 == layer1:
                # Width across the segment of the narrowest shape that holds it, or
                # where it joins two shapes, of the narrower of the two.
                mx, my = (x0 + x1) / 2, (y0 + y1) / 2
                holding = [rect for rect, _ in wires.at(layer0, mx, my)
                           if inside(rect, x0, y0) and inside(rect, x1, y1)]
                if not holding:
                    ends = ([rect for rect, _ in wires.at(layer0, x0, y0) if inside(rect, x0, y0)],
                            [rect for rect, _ in wires.at(layer0, x1, y1) if inside(rect, x1, y1)])
                    if ends[0] and ends[1]:
                        holding = ends[0] + ends[1]
                widths = []
                for rect in holding:
                    span_x, span_y = rect[2] - rect[0], rect[3] - rect[1]
                    if abs(x1 - x0) > abs(y1 - y0):
                        widths.append(span_y)
                    elif abs(y1 - y0) > abs(x1 - x0):
                        widths.append(span_x)
                    else:
                        widths.append(min(span_x, span_y))
                if widths:
                    width = min(widths)
                    density = 1e3 * amps / width
                    ratio = density / (limit_share * tech_layers[layer0]["limit"])
                    if layer0 not in worst_wire or ratio > worst_wire[layer0][0]:
                        worst_wire[layer0] = (ratio, density, amps, width, (x0, y0, x1, y1))
                    continue
            else:
                low, high = sorted(((layer0, x0, y0), (layer1, x1, y1)), key=lambda n: position[n[0]])
                found = None
                for node in (high, low):
                    for rect, item in vias.at((low[0], high[0]), node[1], node[2]):
                        if inside(rect, node[1], node[2], 0.5):
                            distance = abs(item[1] - node[1]) + abs(item[2] - node[2])
                            if found is None or distance < found[0]:
                                found = (distance, item)
                    if found:
                        break
                if found is None:
                    # Nodes of ring vias can lie a few microns off the via on
                    # both layers; the via that the segment's box overlaps,
                    # nearest its middle, carries the current then
                    sx0, sx1 = sorted((x0, x1))
                    sy0, sy1 = sorted((y0, y1))
                    mx, my = (sx0 + sx1) / 2, (sy0 + sy1) / 2
                    for bx in range(math.floor(sx0 / BIN), math.floor(sx1 / BIN) + 1):
                        for by in range(math.floor(sy0 / BIN), math.floor(sy1 / BIN) + 1):
                            for rect, item in vias.at((low[0], high[0]), bx * BIN, by * BIN):
                                if rect[0] > sx1 or rect[2] < sx0 or rect[1] > sy1 or rect[3] < sy0:
                                    continue
                                distance = abs(item[1] - mx) + abs(item[2] - my)
                                if found is None or distance < found[0]:
                                    found = (distance, item)
                if found:
                    name, vx, vy, via = found[1]
                    key = (name, vx, vy)
                    via_current[key] = via_current.get(key, 0.0) + amps
                    continue

            # Not on the net's own wiring: a pin of a cell, macro or pad. Each end
            # must lie in a cell or on the net's metal, and one in a cell.
            owner, placed = None, True
            for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1)):
                cell = next((item for rect, item in cells.at("cell", x, y) if inside(rect, x, y)), None)
                if cell is not None:
                    owner = owner or cell
                elif not any(inside(rect, x, y) for rect, _ in wires.at(layer, x, y)):
                    placed = False
            if owner is None or not placed:
                unexplained.append(f"{path}:{number}: {','.join(row)}")
                continue
            kind = macros[owner[1]]["class"].split()[0] if macros[owner[1]]["class"] else "CELL"
            bucket = inner.setdefault(kind, [0, 0.0, None])
            bucket[0] += 1
            if amps > bucket[1]:
                bucket[1], bucket[2] = amps, f"{owner[0]} ({owner[1]})"
        if rows == 0:
            raise CheckError(f"{path}: no segment rows")

        print(f"{'layer':<10} {'worst at (um)':<44} {'I x1.25 mA':>10} {'width um':>9} {'mA/um':>8} {'70% lim':>8} {'ratio':>6}")
        for layer in sorted(worst_wire, key=position.get):
            ratio, density, amps, width, (ax, ay, bx, by) = worst_wire[layer]
            limit = limit_share * tech_layers[layer]["limit"]
            place = f"({ax:.2f}, {ay:.2f})-({bx:.2f}, {by:.2f})"
            status = "ok  " if ratio <= 1 else "FAIL"
            print(f"{layer:<10} {place:<44} {1e3 * amps:>10.4f} {width:>9.3f} {density:>8.4f} {limit:>8.3f} {ratio:>6.3f} {status}")
            if ratio > 1:
                failures.append(f"current density {net} {layer}")
        worst_cut = {}
        for (name, vx, vy), amps in via_current.items():
            via = all_vias[name]
            per_cut = 1e3 * amps / via["cuts"]
            ratio = per_cut / (limit_share * tech_layers[via["cut"]]["limit"])
            if via["cut"] not in worst_cut or ratio > worst_cut[via["cut"]][0]:
                worst_cut[via["cut"]] = (ratio, per_cut, amps, via["cuts"], name, vx, vy)
        print(f"{'cut':<10} {'worst via at (um)':<44} {'I x1.25 mA':>10} {'cuts':>9} {'mA/cut':>8} {'70% lim':>8} {'ratio':>6}")
        for cut in sorted(worst_cut, key=position.get):
            ratio, per_cut, amps, cuts, name, vx, vy = worst_cut[cut]
            limit = limit_share * tech_layers[cut]["limit"]
            status = "ok  " if ratio <= 1 else "FAIL"
            print(f"{cut:<10} {f'({vx:.2f}, {vy:.2f}) {name}':<44} {1e3 * amps:>10.4f} {cuts:>9d} {per_cut:>8.4f} {limit:>8.3f} {ratio:>6.3f} {status}")
            if ratio > 1:
                failures.append(f"current density {net} {cut}")
        if not worst_wire or not via_current:
            print(f"FAIL  {net}: no wire or no via of the supply wiring found in the segments")
            failures.append(f"matching {net}")
        for kind, (count, amps, owner) in sorted(inner.items()):
            print(f"note  {count} segments in pins of {kind} cells (the cell's own metal, not judged), "
                  f"largest {1e3 * amps:.4f} mA in {owner}")
        if unexplained:
            print(f"FAIL  {len(unexplained)} segments on no wire, via or cell of {net}, first:")
            for line in unexplained[:5]:
                print(f"        {line}")
            failures.append(f"unexplained segments {net}")

        # Supply pads
        if not source_boxes:
            print(f"FAIL  {net}: no pin shapes to feed from")
            failures.append(f"pins {net}")
            continue
        pads = Index()
        for name, master, x, y, orient in components:
            if macros[master]["class"].startswith("PAD POWER"):
                width, height = macros[master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                pads.add("pad", (x, y, x + width, y + height), (name, master))
        by_pad = {}
        for box_index, rect in enumerate(source_boxes):
            cx, cy = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            best = None
            for rect_pad, item in {i for k, v in pads.bins.items() for i in v}:
                dx = max(rect_pad[0] - cx, 0, cx - rect_pad[2])
                dy = max(rect_pad[1] - cy, 0, cy - rect_pad[3])
                distance = math.hypot(dx, dy)
                if distance <= options.pad_reach and (best is None or distance < best[0]):
                    best = (distance, item)
            key = best[1] if best else (f"pin shape ({cx:.1f}, {cy:.1f})", None)
            by_pad[key] = by_pad.get(key, 0.0) + sources.get(box_index, 0.0)
        total = sum(by_pad.values())
        print(f"feed over {len(source_boxes)} pin shapes on {top_pin_layer}, {1e3 * total:.3f} mA at x{scale:g}")
        if total <= 0:
            print(f"FAIL  {net}: no current found at its pin shapes")
            failures.append(f"feed {net}")
        io_files = (sorted(glob.glob(os.path.join(options.io_ref, "lef", "*.lef")))
                    + sorted(glob.glob(os.path.join(options.io_ref, "lib", "*.lib"))))
        checked = {}
        for (pad, master), amps in sorted(by_pad.items()):
            if master is None:
                print(f"      {pad:<24} {1e3 * amps:>9.3f} mA, not on a pad")
                continue
            if master not in checked:
                if not io_files:
                    raise CheckError(f"no pad views in {options.io_ref}")
                checked[master] = pad_limit_note(master, io_files)
            note = checked[master]
            if note:
                print(f"FAIL  {pad:<24} {1e3 * amps:>9.3f} mA, the kit gives a figure this check does not read: {note}")
                failures.append(f"pad limit {master}")
            else:
                print(f"      {pad:<24} {1e3 * amps:>9.3f} mA ({master}, the kit's views give no current limit)")

    if failures:
        print(f"FAIL check_ir_em: {len(failures)} failures: {', '.join(failures)}")
        return 1
    print("PASS check_ir_em: drop and current density within limits at x%g" % scale)
    return 0


# ----------------------------------------------------------------------
# Self-test on doctored copies
# ----------------------------------------------------------------------
def selftest(options, argv):
    work = options.work
    base = os.path.join(work, "base")

    def copy_run(name):
        target = os.path.join(work, name)
        shutil.rmtree(target, ignore_errors=True)
        os.makedirs(os.path.join(target, "ir"))
        for path in glob.glob(os.path.join(options.run, "ir", "*.csv")):
            shutil.copy(path, os.path.join(target, "ir"))
        return target

    def edit(path, change):
        with open(path) as handle:
            lines = handle.read().splitlines()
        with open(path, "w") as handle:
            handle.write("\n".join(change(lines)) + "\n")

    rail = options.rails[0]
    cases = []

    target = copy_run("hot_segment")
    def hotter(lines):
        # Every wire segment, since the largest may lie in a pad's own metal,
        # which is not judged
        for index in range(1, len(lines)):
            fields = lines[index].split(",")
            if fields[0] == fields[3]:
                fields[6] = "%.4e" % (float(fields[6]) * 1000)
                lines[index] = ",".join(fields)
        return lines
    edit(os.path.join(target, "ir", f"{rail}.current.csv"), hotter)
    cases.append(("wire currents x1000", target))

    target = copy_run("deep_drop")
    def dropped(lines):
        fields = lines[1].split(",")
        fields[5] = "%.6f" % (float(fields[5]) - 0.05 if float(fields[5]) > 0.5 else float(fields[5]) + 0.05)
        lines[1] = ",".join(fields)
        return lines
    edit(os.path.join(target, "ir", f"{rail}.voltage.csv"), dropped)
    cases.append(("pin 50 mV low", target))

    target = copy_run("garbled")
    edit(os.path.join(target, "ir", f"{rail}.current.csv"), lambda lines: lines[:5] + ["Metal1,1.0,2.0,Metal1,x"] + lines[5:])
    cases.append(("unparsed line", target))

    target = copy_run("renamed_column")
    edit(os.path.join(target, "ir", f"{rail}.voltage.csv"), lambda lines: [lines[0].replace("Voltage", "Volts")] + lines[1:])
    cases.append(("renamed column", target))

    target = copy_run("missing_rail")
    for path in glob.glob(os.path.join(target, "ir", f"{options.rails[-1]}.*")):
        os.remove(path)
    cases.append((f"no {options.rails[-1]} files", target))

    rejected = 0
    for label, target in cases:
        command = [sys.executable, os.path.abspath(__file__), "--run", target, "--def", options.def_file] + argv
        result = subprocess.run(command, capture_output=True, text=True)
        last = (result.stdout.strip().splitlines() or [""])[-1]
        if result.returncode != 0 and last.startswith("FAIL"):
            rejected += 1
            print(f"ok    {label}: {last[:110]}")
        else:
            print(f"FAIL  {label} passed: {last[:110]}")
    if rejected == len(cases):
        print(f"PASS check_ir_em selftest: {rejected} of {len(cases)} doctored inputs rejected")
        return 0
    print(f"FAIL check_ir_em selftest: {rejected} of {len(cases)} doctored inputs rejected")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Supply drop and current density from sign-off's ir files")
    parser.add_argument("--run", default="build/signoff/orx_chip", help="sign-off output folder")
    parser.add_argument("--def", dest="def_file", help="layout DEF (default RUN/layout/final.def)")
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM_LEF, "sg13g2_tech.lef"))
    parser.add_argument("--lef", nargs="+", default=None, help="cell, macro and pad LEF files")
    parser.add_argument("--io-ref", default=IO_REF, help="the kit's pad library folder")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--drop-pct", type=float, default=2.0)
    parser.add_argument("--share", type=float, default=0.70)
    parser.add_argument("--pad-reach", type=float, default=100.0, help="um from a pin shape to its pad cell")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--work", default="build/layoutchk/selftest_ir")
    options = parser.parse_args()
    options.def_file = options.def_file or os.path.join(options.run, "layout", "final.def")
    if options.lef is None:
        options.lef = sorted(p for p in glob.glob(os.path.join(PLATFORM_LEF, "*.lef"))
                             if not p.endswith("_tech.lef"))

    if options.selftest:
        passed = []
        skip = {"--run", "--def", "--work"}
        argv = sys.argv[1:]
        index = 0
        while index < len(argv):
            if argv[index] == "--selftest":
                index += 1
            elif argv[index] in skip:
                index += 2
            else:
                passed.append(argv[index])
                index += 1
        try:
            return selftest(options, passed)
        except (CheckError, OSError, ValueError, IndexError) as error:
            print(f"FAIL check_ir_em selftest: {error}")
            return 1
    try:
        return check(options)
    except (CheckError, OSError) as error:
        print(f"FAIL check_ir_em: {error}")
        return 1
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL check_ir_em: crashed, {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
