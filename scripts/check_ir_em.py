#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_ir_em.py  Supply drop, current density and pad currents
# ----------------------------------------------------------------------
import argparse
import csv
import glob
import json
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
    return dbu, vias, components, pins, wiring, uses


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
                "cut_area": rows * cols * cut_x * cut_y,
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
            "cut_area": sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes),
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


# ----------------------------------------------------------------------
# Drop analysis inputs, run name and expected pads
# ----------------------------------------------------------------------
def tcl_words(path, name, text):
    """The quoted words of one Tcl list; anything else in it is an error."""
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', text)
    rest = re.sub(r'"((?:[^"\\]|\\.)*)"', "", text)
    if rest.replace("[list", "").replace("]", "").strip():
        raise CheckError(f"{path}: ::so::{name} not read near {rest.strip()[:40]!r}")
    return [re.sub(r"\\(.)", r"\1", word) for word in words]


def read_solver_inputs(run, net):
    """Supply volts, power of each instance and feed boxes of one net's drop analysis."""
    path = os.path.join(run, "ir", f"{net}.tcl")
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set ::so::(volts|watts|sources) (.*)$", line.rstrip("\n"))
            if match:
                settings[match.group(1)] = match.group(2)
    for name in ("volts", "watts", "sources"):
        if name not in settings:
            raise CheckError(f"{path}: no ::so::{name} setting")

    volts = tcl_words(path, "volts", settings["volts"])
    if len(volts) != 1:
        raise CheckError(f"{path}: ::so::volts is not one value")
    volts = number_field(path, "::so::volts", volts[0])

    words = tcl_words(path, "watts", settings["watts"])
    if not words or len(words) % 2:
        raise CheckError(f"{path}: ::so::watts is not a list of instance and power pairs")
    watts = {}
    for name, value in zip(words[::2], words[1::2]):
        watts[name] = number_field(path, f"::so::watts {name}", value)

    text = settings["sources"]
    pattern = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    sources = [(layer, tuple(int(v) for v in box)) for layer, *box in re.findall(pattern, text)]
    rest = re.sub(pattern, "", text)
    if not sources or re.sub(r"\s+", "", rest) != "[list]":
        raise CheckError(f"{path}: ::so::sources not read near {rest.strip()[:40]!r}")
    return volts, watts, sources


def read_solver_power(run, net):
    """Total power of the drop analysis's report, with half a unit of its last digit."""
    path = os.path.join(run, "ir", f"{net}.log")
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    with open(path, errors="replace") as handle:
        found = re.findall(r"^Total power\s*:\s*(\S+)\s+W\s*$", handle.read(), re.M)
    if not found:
        raise CheckError(f"{path}: no 'Total power' line")
    values = set(found)
    if len(values) != 1:
        raise CheckError(f"{path}: 'Total power' lines disagree: {', '.join(sorted(values))}")
    text = found[0]
    match = re.fullmatch(r"(\d+)\.(\d+)e([+-]\d+)", text)
    if not match:
        raise CheckError(f"{path}: 'Total power' not read: {text!r}")
    return float(text), 0.5 * 10 ** (int(match.group(3)) - len(match.group(2)))


def read_variant(run):
    """The flow variant whose final database the sign-off run judged."""
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    try:
        with open(path) as handle:
            inputs = json.load(handle)["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: inputs not read ({error})")
    variants = {match.group(1) for match in (re.search(r"/orx_chip/([^/]+)/6_final\.odb$", name) for name in inputs)
                if match}
    if len(variants) != 1:
        raise CheckError(f"{path}: {len(variants)} final databases among the inputs, expected one")
    return variants.pop()


def expected_pads(path, rails):
    """Core supply pad names by rail, from the pad table of the specification."""
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    rulers = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    for first, second, third in zip(rulers, rulers[1:], rulers[2:]):
        header = lines[first + 1].split()
        if second != first + 2 or header[:1] != ["Side"] or header[-1:] != ["Supplies"]:
            continue
        starts = [m.start() for m in re.finditer(r"=+", lines[first])]
        supplies, side = {}, None
        for line in lines[second + 1:third]:
            if line[:starts[1]].strip():
                side = line[:starts[1]].strip()
            elif side is None:
                raise CheckError(f"{path}: pad table row without a side: {line!r}")
            supplies[side] = supplies.get(side, "") + " " + line[starts[-1]:]
        pads = {rail: [] for rail in rails}
        for side, text in supplies.items():
            for count, rail in re.findall(r"(\d+)\s+(\w+)", text):
                if rail in pads:
                    pads[rail] += [f"pad_{rail.lower()}_{side[0].lower()}{i}" for i in range(int(count))]
        empty = [rail for rail in rails if not pads[rail]]
        if empty:
            raise CheckError(f"{path}: the pad table names no {' '.join(empty)} pads")
        return pads
    raise CheckError(f"{path}: no pad table with Side and Supplies columns")


def check(options):
    failures = []
    scale = options.scale
    tech_layers, layer_order, tech_vias = read_tech_lef(options.tech_lef)
    position = {name: i for i, name in enumerate(layer_order)}
    macros = read_macro_sizes(options.lef)
    variant = read_variant(options.run)
    if options.variant and options.variant != variant:
        raise CheckError(f"{options.run} judged {variant}, not {options.variant}")
    pad_names = expected_pads(options.spec, options.rails)
    print(f"sign-off run of {variant} in {options.run}")
    results = {"variant": variant, "drop": {}, "wires": {}, "cuts": {}, "pads": {}, "rails": {}, "pad_notes": []}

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

    dbu, def_vias, components, pins, wiring, uses = read_def(options.def_file, nets, layer_order)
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
            unit = "mA/um2" if tech_layers[name]["type"] == "CUT" else "mA/um"
            print(f"{name:<10} {tech_layers[name]['limit']:>8g} {unit}")

    for net in nets:
        print(f"\n--- {net} ({uses.get(net, 'use unknown')}) ---")
        analysis_volts, watts, solver_sources = read_solver_inputs(options.run, net)
        if abs(analysis_volts - options.supply) > 1e-9:
            raise CheckError(f"{options.run}/ir/{net}.tcl: analysis at {analysis_volts} V, not {options.supply} V")
        logged, resolution = read_solver_power(options.run, net)
        load = sum(watts.values())
        if abs(load - logged) > resolution:
            raise CheckError(f"{options.run}/ir/{net}: instance power {load:.6g} W against the report's {logged:g} W")
        loaded = {name.replace("\\", "") for name, value in watts.items() if value > 0}
        feed_boxes = [(layer, tuple(v / dbu for v in box)) for layer, box in solver_sources]

        used = {shape[1] for shape in wiring[net] if shape[0] == "wire"}
        for shape in wiring[net]:
            if shape[0] == "via":
                if shape[1] not in all_vias:
                    raise CheckError(f"{options.def_file}: via {shape[1]} of {net} is defined nowhere")
                used.add(all_vias[shape[1]]["cut"])
        for layer in sorted(used | {layer for layer, _ in pins.get(net, [])}, key=lambda l: position.get(l, -1)):
            if layer not in tech_layers or tech_layers[layer]["limit"] is None:
                raise CheckError(f"{options.tech_lef}: no DCCURRENTDENSITY for {layer}, which {net} uses")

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
            px = number_field(path, number, row[3])
            py = number_field(path, number, row[4])
            count += 1
            # A pad's current is what leaves its feed box, so no load may sit inside one
            if row[0].replace("\\", "") in loaded and any(inside(box, px, py) for _, box in feed_boxes):
                raise CheckError(f"{path}:{number}: load pin {row[0]}/{row[1]} inside a feed box")
            if not ground and volts > options.supply + 1e-6:
                raise CheckError(f"{path}:{number}: {volts} V above the {options.supply} V supply")
            drop = volts if ground else options.supply - volts
            if worst is None or drop > worst:
                worst, where = drop, f"{row[0]}/{row[1]} ({row[3]}, {row[4]}) on {row[2]}"
                worst_pin = (f"{row[0]}/{row[1]}", px, py, row[2])
        if count == 0:
            raise CheckError(f"{path}: no pin rows")
        limit = options.supply * options.drop_pct / 100
        line = (f"drop {net}: {1e3 * worst:.2f} mV at workload, {1e3 * worst * scale:.2f} mV at x{scale:g} "
                f"({100 * worst * scale / options.supply:.3f}%, limit {1e3 * limit:.1f} mV) at {where}, {count} pins")
        results["drop"][net] = (worst, limit, worst_pin)
        if worst * scale <= limit:
            print(f"ok    {line}")
        else:
            print(f"FAIL  {line}")
            failures.append(f"drop {net}")

        # Current density
        path = os.path.join(options.run, "ir", f"{net}.current.csv")
        worst_wire, via_current, inner, unexplained = {}, {}, {}, []
        feed = [0.0] * len(feed_boxes)
        rows = 0
        for number, row in read_rows(path, CURRENT_COLUMNS):
            rows += 1
            layer0, layer1 = row[0], row[3]
            if layer0 not in position or layer1 not in position:
                raise CheckError(f"{path}:{number}: unknown layer in {','.join(row)}")
            x0, y0, x1, y1 = (number_field(path, number, row[i]) for i in (1, 2, 4, 5))
            amps = abs(number_field(path, number, row[6])) * scale

            # Feed of each pad: segments leaving its box, on any layer
            in0 = next((i for i, (_, box) in enumerate(feed_boxes) if inside(box, x0, y0)), None)
            in1 = next((i for i, (_, box) in enumerate(feed_boxes) if inside(box, x1, y1)), None)
            if in0 != in1:
                for box in (in0, in1):
                    if box is not None:
                        feed[box] += amps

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
        # A cut layer's DCCURRENTDENSITY is in mA per um2 of cut (LEF reference)
        worst_cut = {}
        for (name, vx, vy), amps in via_current.items():
            via = all_vias[name]
            if via["cut_area"] <= 0:
                raise CheckError(f"via {name}: no cut area")
            density = 1e3 * amps / via["cut_area"]
            ratio = density / (limit_share * tech_layers[via["cut"]]["limit"])
            if via["cut"] not in worst_cut or ratio > worst_cut[via["cut"]][0]:
                worst_cut[via["cut"]] = (ratio, density, amps, via["cuts"], via["cut_area"], name, vx, vy)
        print(f"{'cut':<10} {'worst via at (um)':<44} {'I x1.25 mA':>10} {'cuts':>5} {'um2':>7} {'mA/um2':>8} {'70% lim':>8} {'ratio':>6}")
        for cut in sorted(worst_cut, key=position.get):
            ratio, density, amps, cuts, area, name, vx, vy = worst_cut[cut]
            limit = limit_share * tech_layers[cut]["limit"]
            status = "ok  " if ratio <= 1 else "FAIL"
            print(f"{cut:<10} {f'({vx:.2f}, {vy:.2f}) {name}':<44} {1e3 * amps:>10.4f} {cuts:>5d} {area:>7.3f} {density:>8.4f} {limit:>8.3f} {ratio:>6.3f} {status}")
            if ratio > 1:
                failures.append(f"current density {net} {cut}")
        results["wires"][net] = {layer: worst_wire[layer] + (limit_share * tech_layers[layer]["limit"],)
                                 for layer in worst_wire}
        results["cuts"][net] = {cut: worst_cut[cut] + (limit_share * tech_layers[cut]["limit"],)
                                for cut in worst_cut}
        unmatched = sorted(used - set(worst_wire) - set(worst_cut), key=position.get)
        if unmatched:
            raise CheckError(f"{net}: no segment of the analysis on its {' '.join(unmatched)} wiring")
        for kind, (count, amps, owner) in sorted(inner.items()):
            print(f"note  {count} segments in pins of {kind} cells (the cell's own metal, not judged), "
                  f"largest {1e3 * amps:.4f} mA in {owner}")
        if unexplained:
            print(f"FAIL  {len(unexplained)} segments on no wire, via or cell of {net}, first:")
            for line in unexplained[:5]:
                print(f"        {line}")
            failures.append(f"unexplained segments {net}")

        # Supply pads
        # The analysis writes no current for its sources, and segment currents
        # carry no sign. A pad's current is therefore the sum over the segments
        # with one node inside its feed box and one outside, on every layer:
        # the bond pad's lower metal is held at the supply too, and 30% of the
        # current left on Metal2 to TopMetal1 in run27_eco2. The sum over the
        # pads must match the instance power given to the analysis.
        pad_cells = []
        for name, master, x, y, orient in components:
            if macros[master]["class"].startswith("PAD POWER"):
                width, height = macros[master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                pad_cells.append(((x, y, x + width, y + height), name, master))
        by_pad = {}
        for (layer, box), amps in zip(feed_boxes, feed):
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            reach = sorted((math.hypot(max(rect[0] - cx, 0, cx - rect[2]), max(rect[1] - cy, 0, cy - rect[3])), name, master)
                           for rect, name, master in pad_cells)
            reach = [item for item in reach if item[0] <= options.pad_reach]
            place = f"feed box ({cx:.1f}, {cy:.1f}) on {layer}"
            if not reach:
                raise CheckError(f"{net}: {place} lies on no supply pad")
            if len(reach) > 1 and reach[1][0] - reach[0][0] < 1.0:
                raise CheckError(f"{net}: {place} is as near to {reach[0][1]} as to {reach[1][1]}")
            name, master = reach[0][1:]
            if name not in pad_names[net]:
                raise CheckError(f"{net}: {place} is on {name}, which is not a {net} pad of the specification")
            if name in by_pad:
                raise CheckError(f"{net}: two feed boxes on {name}")
            if amps <= 0:
                raise CheckError(f"{net}: no segment current leaves {name}'s {place}")
            by_pad[name] = (amps / scale, master, (cx, cy))
        missing = [name for name in pad_names[net] if name not in by_pad]
        if missing:
            raise CheckError(f"{net}: the analysis feeds no current through {' '.join(missing)}")

        total = load / options.supply
        fed = sum(amps for amps, _, _ in by_pad.values())
        largest = max(by_pad, key=lambda name: by_pad[name][0])
        smallest = min(by_pad, key=lambda name: by_pad[name][0])
        even = total / len(by_pad)
        difference = 100 * (fed - total) / total
        print(f"{'pad':<14} {'workload mA':>11} {'x1.25 mA':>9} {'share':>6}")
        for name in pad_names[net]:
            amps = by_pad[name][0]
            print(f"{name:<14} {1e3 * amps:>11.3f} {1e3 * amps * scale:>9.3f} {100 * amps / fed:>5.1f}%")
        line = (f"pad sum {net}: {1e3 * fed:.3f} mA against {1e3 * total:.3f} mA "
                f"({1e3 * load:.3f} mW of instance power over {options.supply:g} V), {difference:+.3f}%, "
                f"limit {options.pad_sum_pct:g}%")
        if abs(difference) <= options.pad_sum_pct:
            print(f"ok    {line}")
        else:
            print(f"FAIL  {line}")
            failures.append(f"pad sum {net}")
        print(f"spread {net}: {1e3 * by_pad[largest][0]:.3f} mA at {largest} to {1e3 * by_pad[smallest][0]:.3f} mA "
              f"at {smallest}, largest {by_pad[largest][0] / even:.2f} times the even share of {1e3 * even:.3f} mA")
        results["pads"][net] = by_pad
        results["rails"][net] = {"load": load, "total": total, "fed": fed, "difference": difference,
                                 "largest": largest, "smallest": smallest, "even": even}

        io_files = (sorted(glob.glob(os.path.join(options.io_ref, "lef", "*.lef")))
                    + sorted(glob.glob(os.path.join(options.io_ref, "lib", "*.lib"))))
        if not io_files:
            raise CheckError(f"no pad views in {options.io_ref}")
        for master in sorted({master for _, master, _ in by_pad.values()}):
            note = pad_limit_note(master, io_files)
            if note:
                print(f"FAIL  {master}: the kit gives a figure this check does not read: {note}")
                failures.append(f"pad limit {master}")
                results["pad_notes"].append(f"{master} ({note})")
            else:
                print(f"note  {master}: the kit's views give no current limit, pad currents not judged")

    if options.rst:
        write_rst(options, results)
    if options.csv:
        write_csv(options, results)
    if failures:
        print(f"FAIL check_ir_em: {len(failures)} failures: {', '.join(failures)}")
        return 1
    print("PASS check_ir_em: drop, current density and pad sums within limits at x%g" % scale)
    return 0


# ----------------------------------------------------------------------
# Power-integrity tables
# ----------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    ruler = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [ruler, line(header), ruler] + [line(row) for row in rows] + [ruler]


def verdict(ratio):
    return "pass" if ratio <= 1 else "FAIL"


def layer_rows(options, results):
    """Per layer, the worst wire or via over both rails, lowest layer first."""
    tech_layers, layer_order, _ = read_tech_lef(options.tech_lef)
    rows = []
    for layer in layer_order:
        candidates = []
        for net in options.rails:
            if layer in results["wires"][net]:
                ratio, density, amps, width, (ax, ay, bx, by), limit = results["wires"][net][layer]
                candidates.append((ratio, net, f"({ax:.2f}, {ay:.2f}) to ({bx:.2f}, {by:.2f})", amps,
                                   f"{width:.3f} um", width, "um", density, limit, "mA/um", ""))
            if layer in results["cuts"][net]:
                ratio, density, amps, cuts, area, name, vx, vy, limit = results["cuts"][net][layer]
                candidates.append((ratio, net, f"({vx:.2f}, {vy:.2f})", amps,
                                   f"{cuts} cuts, {area:.3f} um2", cuts, "cuts", density, limit, "mA/um2", name))
        if candidates:
            rows.append((layer,) + max(candidates))
    return rows


def write_rst(options, results):
    variant, scale = results["variant"], options.scale
    rails = options.rails
    load = results["rails"][rails[0]]["load"]
    text = [f".. Generated by scripts/check_ir_em.py from the sign-off run of {variant}",
            f".. (make power-integrity VARIANT={variant}). Edit the script, not this file.",
            "",
            f"The figures below come from the static drop analysis of the sign-off run of {variant}.",
            f"Its instances draw {1e3 * load:.3f} mW at the workload (the pads' own power is left out),",
            f"which is {1e3 * load / options.supply:.3f} mA from each core rail at {options.supply:g} V. "
            f"The analysis feeds each rail",
            f"at the bond pads of its core supply pads, and its currents are scaled by {scale:g} to reach",
            f"{scale:g} times the workload power.",
            "",
            f"The worst static drop of each rail is listed below against {options.drop_pct:g}% of the "
            f"{options.supply:g} V supply.",
            ""]
    rows = []
    for net in rails:
        worst, limit, (pin, x, y, layer) = results["drop"][net]
        rows.append((net, pin, f"({x:.2f}, {y:.2f}) {layer}", f"{1e3 * worst:.2f}", f"{1e3 * worst * scale:.2f}",
                     f"{100 * worst * scale / options.supply:.3f}", f"{1e3 * limit:.1f}",
                     verdict(worst * scale / limit)))
    text += rst_table(("Rail", "Worst pin", "Location (um)", "Workload (mV)", f"{scale:g} x (mV)",
                       f"{scale:g} x (%)", "Limit (mV)", "Result"), rows)

    text += ["",
             "Every supply wire segment and via of the analysis is matched to the rail's special wiring.",
             "A wire's current density is its current over the width of the narrowest shape that holds",
             "it, and a via's is its current over the area of its cuts, since the LEF format gives a cut",
             "layer's DCCURRENTDENSITY in mA per um2 of cut. Segments inside the pins",
             "of cells, macros and pads are the cells' own metal and are not judged. The worst element",
             f"of each metal and via layer over both rails is listed below at {scale:g} times the workload",
             f"power against {100 * options.share:.0f}% of the technology LEF's DCCURRENTDENSITY value.",
             ""]
    rows = []
    for layer, ratio, net, place, amps, size, _, _, density, limit, unit, _ in layer_rows(options, results):
        rows.append((layer, net, place, f"{1e3 * amps:.4f}", size, f"{density:.4f} {unit}",
                     f"{limit:.3f} {unit}", f"{ratio:.3f}", verdict(ratio)))
    text += rst_table(("Layer", "Rail", "Location (um)", "Current (mA)", "Width or cut area", "Density",
                       f"{100 * options.share:.0f}% limit", "Ratio", "Result"), rows)

    text += ["",
             "The current of a core supply pad is the sum of the segment currents that leave its bond",
             "pad, on every layer. Each pad is listed below with its share of the rail.",
             ""]
    rows = []
    for net in rails:
        fed = results["rails"][net]["fed"]
        for name, (amps, _, _) in results["pads"][net].items():
            rows.append((name, net, f"{1e3 * amps:.2f}", f"{1e3 * amps * scale:.2f}", f"{100 * amps / fed:.1f}"))
    rows.sort(key=lambda row: (rails.index(row[1]), row[0]))
    text += rst_table(("Pad", "Rail", "Workload (mA)", f"{scale:g} x (mA)", "Share (%)"), rows)

    text += ["",
             "The sum over each rail's pads is compared below at the workload power with the rail's total",
             f"current, the instance power over the supply voltage, within {options.pad_sum_pct:g}%. "
             "The spread is the",
             "largest pad current less the smallest, and the even share is the rail's total over its",
             "pads."]
    if results["pad_notes"]:
        text += ["The kit's views give a current figure that is not read for "
                 + " and ".join(results["pad_notes"]) + "."]
    else:
        text += ["The kit's views of the core supply pads give no current limit, so the pad currents",
                 "are not judged."]
    text += [""]
    rows = []
    for net in rails:
        rail, pads = results["rails"][net], results["pads"][net]
        largest, smallest = pads[rail["largest"]][0], pads[rail["smallest"]][0]
        rows.append((net, f"{1e3 * rail['fed']:.2f}", f"{1e3 * rail['total']:.2f}", f"{rail['difference']:+.3f}",
                     f"{1e3 * largest:.2f} ({rail['largest']})", f"{1e3 * smallest:.2f} ({rail['smallest']})",
                     f"{1e3 * (largest - smallest):.2f}", f"{largest / rail['even']:.2f}",
                     verdict(abs(rail["difference"]) / options.pad_sum_pct)))
    text += rst_table(("Rail", "Sum of pads (mA)", "Rail total (mA)", "Difference (%)", "Largest (mA)",
                       "Smallest (mA)", "Spread (mA)", "Largest over even share", "Result"), rows)

    os.makedirs(os.path.dirname(os.path.abspath(options.rst)), exist_ok=True)
    with open(options.rst, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"wrote {options.rst}")


def write_csv(options, results):
    scale = options.scale
    rows = []
    for net in options.rails:
        worst, limit, (pin, x, y, layer) = results["drop"][net]
        rows.append(("drop", net, pin, f"({x:.4f}, {y:.4f}) {layer}", "", "", "",
                     f"{1e3 * worst * scale:.4f}", "mV", f"{1e3 * limit:.4f}", f"{worst * scale / limit:.4f}",
                     verdict(worst * scale / limit)))
    for net in options.rails:
        for layer, (ratio, value, amps, size, place, limit) in results["wires"][net].items():
            location = "({:.4f}, {:.4f}) to ({:.4f}, {:.4f})".format(*place)
            rows.append(("density", net, layer, location, f"{1e3 * amps:.5f}", f"{size:.3f}", "um",
                         f"{value:.5f}", "mA/um", f"{limit:.4f}", f"{ratio:.4f}", verdict(ratio)))
        for layer, (ratio, value, amps, cuts, area, name, vx, vy, limit) in results["cuts"][net].items():
            location = f"({vx:.4f}, {vy:.4f}) {name}"
            rows.append(("density", net, layer, location, f"{1e3 * amps:.5f}", f"{area:.4f}", f"um2 ({cuts} cuts)",
                         f"{value:.5f}", "mA/um2", f"{limit:.4f}", f"{ratio:.4f}", verdict(ratio)))
    for net in options.rails:
        rail = results["rails"][net]
        for name, (amps, master, (cx, cy)) in sorted(results["pads"][net].items()):
            rows.append(("pad", net, name, f"({cx:.2f}, {cy:.2f}) {master}", f"{1e3 * amps * scale:.4f}", "", "",
                         f"{1e3 * amps:.4f}", "mA", "", f"{amps / rail['fed']:.4f}", ""))
        rows.append(("pad sum", net, "sum of pads", "", f"{1e3 * rail['fed'] * scale:.4f}", "", "",
                     f"{1e3 * rail['fed']:.4f}", "mA", f"{1e3 * rail['total']:.4f}", f"{rail['fed'] / rail['total']:.5f}",
                     verdict(abs(rail["difference"]) / options.pad_sum_pct)))
        pads = results["pads"][net]
        spread = pads[rail["largest"]][0] - pads[rail["smallest"]][0]
        rows.append(("pad spread", net, f"{rail['largest']} less {rail['smallest']}", "",
                     f"{1e3 * spread * scale:.4f}", "", "", f"{1e3 * spread:.4f}", "mA", f"{1e3 * rail['even']:.4f}",
                     f"{pads[rail['largest']][0] / rail['even']:.4f}", ""))
    os.makedirs(os.path.dirname(os.path.abspath(options.csv)), exist_ok=True)
    with open(options.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("table", "rail", "item", "location", f"current_x{scale:g}_ma", "size", "size_unit",
                         "value", "unit", "limit", "ratio", "result"))
        writer.writerows(rows)
    print(f"wrote {options.csv}")


# ----------------------------------------------------------------------
# Self-test on doctored copies
# ----------------------------------------------------------------------
def selftest(options, argv):
    work = os.path.abspath(options.work)
    run = os.path.abspath(options.run)
    rail = options.rails[0]
    _, _, sources = read_solver_inputs(options.run, rail)
    dbu = None
    for _, tokens in def_statements(options.def_file):
        if tokens[:1] == ["UNITS"]:
            dbu = float(tokens[3])
            break
    if dbu is None:
        raise CheckError(f"{options.def_file}: no UNITS line")
    boxes = [tuple(v / dbu for v in box) for _, box in sources]

    # Unchanged files are links into the run, so an edit must replace the
    # link by a file of its own and never write through it
    def copy_run(name):
        target = os.path.join(work, name)
        shutil.rmtree(target, ignore_errors=True)
        os.makedirs(os.path.join(target, "ir"))
        for path in glob.glob(os.path.join(run, "ir", "*")):
            os.symlink(path, os.path.join(target, "ir", os.path.basename(path)))
        os.symlink(os.path.join(run, "report.json"), os.path.join(target, "report.json"))
        return target

    def edit(path, change):
        with open(path) as handle:
            lines = handle.read().splitlines()
        lines = change(lines)
        os.unlink(path)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def leaves(fields, box):
        ends = [inside(box, float(fields[1]), float(fields[2])), inside(box, float(fields[4]), float(fields[5]))]
        return ends[0] != ends[1]

    def scaled(pick, factor=1000):
        def change(lines):
            for index in range(1, len(lines)):
                fields = lines[index].split(",")
                if pick(fields):
                    fields[6] = "%.4e" % (float(fields[6]) * factor)
                    lines[index] = ",".join(fields)
            return lines
        return change

    currents = os.path.join("ir", f"{rail}.current.csv")
    voltages = os.path.join("ir", f"{rail}.voltage.csv")
    settings = os.path.join("ir", f"{rail}.tcl")
    cases = []

    def case(name, label, expected, document, change=None, extra=()):
        target = copy_run(name)
        if change:
            change(target)
        cases.append((label, target, expected, document, list(extra)))

    case("control", "untouched copy", "PASS", True)

    # Current density and drop
    case("hot_segment", "wire currents x1000", "current density", True,
         lambda t: edit(os.path.join(t, currents), scaled(lambda f: f[0] == f[3])))
    case("hot_via", "via currents x1000", f"current density {rail} Via1", True,
         lambda t: edit(os.path.join(t, currents), scaled(lambda f: f[0] != f[3])))
    # Three times the via currents stay under 70% of the limit read per cut
    # (at most 0.16 of it in run27_eco2), but not per um2 of cut
    case("via_per_area", "via currents x3", f"current density {rail} Via", True,
         lambda t: edit(os.path.join(t, currents), scaled(lambda f: f[0] != f[3], 3)))
    case("no_top_via", "TopVia2 segments removed", "TopVia2 wiring", False,
         lambda t: edit(os.path.join(t, currents), lambda lines: [
             line for line in lines if sorted(line.split(",")[0:4:3]) != ["TopMetal1", "TopMetal2"]]))

    def dropped(lines):
        fields = lines[1].split(",")
        fields[5] = "%.6f" % (float(fields[5]) - 0.05 if float(fields[5]) > 0.5 else float(fields[5]) + 0.05)
        lines[1] = ",".join(fields)
        return lines
    case("deep_drop", "pin 50 mV low", f"drop {rail}", True, lambda t: edit(os.path.join(t, voltages), dropped))

    # Pad currents
    case("pad_rows_removed", "rows leaving one pad removed", "no segment current leaves", False,
         lambda t: edit(os.path.join(t, currents), lambda lines: lines[:1] + [
             line for line in lines[1:] if not leaves(line.split(","), boxes[1])]))
    case("pad_short", "TopMetal2 rows leaving one pad removed", f"pad sum {rail}", True,
         lambda t: edit(os.path.join(t, currents), lambda lines: lines[:1] + [
             line for line in lines[1:]
             if not (line.startswith("TopMetal2,") and leaves(line.split(","), boxes[1]))]))

    def one_source_less(lines):
        for index, line in enumerate(lines):
            if line.startswith("set ::so::sources "):
                entries = re.findall(r'\[list "\w+" \[list[^\]]*\]\]', line)
                lines[index] = line.replace(" " + entries[2], "", 1)
        return lines
    case("pad_missing", "one pad's feed box missing", "feeds no current through", False,
         lambda t: edit(os.path.join(t, settings), one_source_less))
    def second_west_pad(target):
        path = os.path.join(target, "specification.rst")
        shutil.copy(options.spec, path)
        edit(path, lambda lines: [line.replace("  1 VDD, 1 VSS", "  2 VDD, 1 VSS") if line.startswith("West ")
                                  else line for line in lines])
    case("extra_pad", "specification with a second west VDD pad", "feeds no current through pad_vdd_w1", False,
         second_west_pad, ["--spec", os.path.join(work, "extra_pad", "specification.rst")])

    def load_inside(lines):
        fields = lines[1].split(",")
        box = boxes[0]
        fields[3], fields[4] = "%.4f" % ((box[0] + box[2]) / 2), "%.4f" % ((box[1] + box[3]) / 2)
        return lines + [",".join(fields)]
    case("load_in_pad", "load pin inside a feed box", "inside a feed box", False,
         lambda t: edit(os.path.join(t, voltages), load_inside))

    # Unreadable inputs
    case("garbled", "unparsed current line", "not a number", False,
         lambda t: edit(os.path.join(t, currents), lambda lines: lines[:5] + ["Metal1,1.0,2.0,Metal1,3.0,4.0,x"] + lines[5:]))
    case("renamed_column", "renamed column", "columns", False,
         lambda t: edit(os.path.join(t, voltages), lambda lines: [lines[0].replace("Voltage", "Volts")] + lines[1:]))
    case("garbled_power", "instance power not a number", "not a number", False,
         lambda t: edit(os.path.join(t, settings), lambda lines: [
             re.sub(r'(set ::so::watts \[list "[^"]*" )"[^"]*"', r'\1"4.35e-11W"', line) for line in lines]))
    case("garbled_sources", "feed box list not read", "::so::sources not read", False,
         lambda t: edit(os.path.join(t, settings), lambda lines: [
             line.replace('[list "TopMetal2"', "[list TopMetal2", 1) if line.startswith("set ::so::sources") else line
             for line in lines]))
    case("power_mismatch", "report's total power 15% high", "against the report's", False,
         lambda t: edit(os.path.join(t, "ir", f"{rail}.log"), lambda lines: [
             re.sub(r"^(Total power\s*:\s*)\S+", r"\g<1>1.52e-01", line) for line in lines]))
    case("missing_rail", f"no {options.rails[-1]} files", "no ir files", False,
         lambda t: [os.remove(path) for path in glob.glob(os.path.join(t, "ir", f"{options.rails[-1]}.*"))])
    case("other_variant", "run of another variant", "not base", False, None, ["--variant", "base"])

    # Two at a time: each case reads the whole DEF and both rails
    running, finished = [], []
    pending = list(cases)
    while pending or running:
        while pending and len(running) < 2:
            label, target, expected, document, extra = pending.pop(0)
            command = [sys.executable, os.path.abspath(__file__), "--run", target, "--def", options.def_file,
                       "--rst", os.path.join(target, "power_integrity.rst"),
                       "--csv", os.path.join(target, "power_integrity.csv")] + argv + extra
            output = open(os.path.join(target, "output.txt"), "w")
            running.append((subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, text=True),
                            output, label, target, expected, document))
        process, output, *rest = running.pop(0)
        process.wait()
        output.close()
        finished.append((process.returncode,) + tuple(rest))

    good = 0
    for code, label, target, expected, document in finished:
        with open(os.path.join(target, "output.txt")) as handle:
            lines = handle.read().strip().splitlines() or [""]
        last = lines[-1]
        written = os.path.isfile(os.path.join(target, "power_integrity.rst"))
        if expected == "PASS":
            right = code == 0 and last.startswith("PASS")
        else:
            right = code != 0 and last.startswith("FAIL") and expected in last
        if written != document:
            right = False
            last = f"tables {'written' if written else 'not written'}; {last}"
        elif written and expected != "PASS":
            with open(os.path.join(target, "power_integrity.rst")) as handle:
                if "FAIL" not in handle.read():
                    right, last = False, f"tables show no FAIL; {last}"
        print(f"{'ok   ' if right else 'FAIL '} {label}: {last[:120]}")
        good += right
        if right:
            for path in glob.glob(os.path.join(target, "ir", "*")):
                os.remove(path)
    if good == len(cases):
        print(f"PASS check_ir_em selftest: the untouched copy passed and {good - 1} doctored inputs were rejected")
        return 0
    print(f"FAIL check_ir_em selftest: {len(cases) - good} of {len(cases)} cases went wrong")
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
    parser.add_argument("--pad-reach", type=float, default=100.0, help="um from a feed box to its pad cell")
    parser.add_argument("--pad-sum-pct", type=float, default=0.5, help="pads' sum against the rail's total")
    parser.add_argument("--spec", default="doc/specification.rst", help="specification with the pad table")
    parser.add_argument("--variant", help="flow variant that the sign-off run must have judged")
    parser.add_argument("--rst", help="write the tables as reStructuredText")
    parser.add_argument("--csv", help="write the tables as CSV")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--work", default="build/layoutchk/selftest_ir")
    options = parser.parse_args()
    options.def_file = options.def_file or os.path.join(options.run, "layout", "final.def")
    if options.lef is None:
        options.lef = sorted(p for p in glob.glob(os.path.join(PLATFORM_LEF, "*.lef"))
                             if not p.endswith("_tech.lef"))

    if options.selftest:
        passed = []
        skip = {"--run", "--def", "--work", "--rst", "--csv", "--spec", "--variant"}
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
