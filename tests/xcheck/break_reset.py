#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_reset.py  Netlist copy with one output flop left unreset
# ----------------------------------------------------------------------
"""Copy a gate netlist of orx_chip with the flop behind one output pad cut
from its reset (RESET_B tied high) and its data held at x."""

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "p2c"}

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)


def net_key(text):
    return re.sub(r"\s+", "", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="bist_done")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)

    # Drivers and pad of the port
    drivers = {}
    pad_net = None
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "reg", "inout"):
            continue
        pins = {pin: net_key(net) for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.span(3))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
        if cell.startswith("sg13g2_IOPadOut") and pins.get("pad") == args.port:
            pad_net = pins.get("c2p")
    for target, source in ASSIGN.findall(text):
        drivers.setdefault(net_key(target), ("assign", net_key(source)))

    if pad_net is None:
        sys.exit(f"break_reset: no output pad drives {args.port}")

    # Back through buffers to the flop
    net = pad_net
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"break_reset: net {net} behind {args.port} has no driver")
        if isinstance(driver, tuple):
            net = driver[1]
            continue
        cell, pins, span = instances[driver]
        if "RESET_B" in pins:
            break
        if re.match(r"sg13g2_(buf|dlygate)", cell) and "A" in pins:
            net = pins["A"]
            continue
        sys.exit(f"break_reset: {args.port} is driven by {cell} {driver}, not by a buffer or flop")
    else:
        sys.exit(f"break_reset: no flop found behind {args.port}")

    # Reset tied off, data held unknown
    body = text[span[0]:span[1]]
    body = re.sub(r"\.RESET_B\s*\(.*?\)", ".RESET_B(1'b1)", body, count=1, flags=re.S)
    body = re.sub(r"\.D\s*\(.*?\)", ".D(1'bx)", body, count=1, flags=re.S)
    body = re.sub(r"\.SCD\s*\(.*?\)", ".SCD(1'bx)", body, count=1, flags=re.S)
    with open(args.output, "w") as handle:
        handle.write(text[:span[0]] + body + text[span[1]:])
    print(f"break_reset: {args.port} flop {driver.strip()} ({cell}) with RESET_B tied high and D at x")


if __name__ == "__main__":
    main()
