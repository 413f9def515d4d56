#!/usr/bin/env python3
"""Pins of a block's LEF abstract by edge and layer, and its supply straps.

Each signal pin is put on the edge that its shape touches; a pin that touches
no edge, or a pin without a shape, stops the report. Bus bits are counted one
by one and grouped by their bus name. Supply pins are listed as straps: layer,
width, pitch, count and extent.
"""

import argparse
import collections
import pathlib
import re
import sys


def stop(words):
    print(f"pin_summary: {words}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    path = pathlib.Path(args.lef)
    if not path.is_file():
        stop(f"missing file {path}")
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(args.macro)}\s*$(.*?)^END {re.escape(args.macro)}\s*$", text, re.M | re.S)
    if not macro:
        stop(f"{path} has no MACRO {args.macro}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        stop(f"MACRO {args.macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    groups = collections.defaultdict(lambda: collections.Counter())
    spans = {}
    straps = collections.defaultdict(list)
    pins = 0
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    stop(f"pin {name} has a shape before any layer")
                shapes.append((layer, *map(float, found.groups())))
        if not shapes:
            stop(f"pin {name} has no shape")
        if use and use.group(1) in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in shapes:
                straps[(name, layer)].append((x0, y0, x1, y1))
            continue
        pins += 1
        layer, x0, y0, x1, y1 = shapes[0]
        edges = [edge for edge, touches in (("west", x0 <= 0.0), ("east", x1 >= width),
                                            ("south", y0 <= 0.0), ("north", y1 >= height)) if touches]
        if len(edges) != 1:
            stop(f"pin {name} touches {len(edges)} edges")
        edge = edges[0]
        bus = re.sub(r"\[\d+\]$", "[*]", name)
        groups[(edge, layer)][bus] += 1
        position = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
        low, high, count = spans.get((edge, layer, bus), (position, position, 0))
        spans[(edge, layer, bus)] = (min(low, position), max(high, position), count + 1)

    if not pins:
        stop(f"MACRO {args.macro} has no signal pin")
    print(f"{args.macro}: {width:g} x {height:g} um, {pins} signal pins")
    print(f"{'edge':6s} {'layer':9s} {'pins':>5s}  buses (bits, from to um along the edge)")
    for (edge, layer) in sorted(groups, key=lambda key: ("north", "east", "south", "west").index(key[0])):
        counter = groups[(edge, layer)]
        parts = []
        for bus, count in sorted(counter.items(), key=lambda item: spans[(edge, layer, item[0])][0]):
            low, high, _ = spans[(edge, layer, bus)]
            parts.append(f"{bus} ({count}, {low:.1f} to {high:.1f})")
        print(f"{edge:6s} {layer:9s} {sum(counter.values()):5d}  {'; '.join(parts)}")
    if not straps:
        stop(f"MACRO {args.macro} has no supply pin")
    print(f"{'supply':6s} {'layer':9s} {'straps':>6s} {'width':>6s} {'pitch':>6s}  extent")
    for (name, layer), rects in sorted(straps.items()):
        horizontal = all(x1 - x0 > y1 - y0 for x0, y0, x1, y1 in rects)
        widths = sorted({round((y1 - y0) if horizontal else (x1 - x0), 3) for x0, y0, x1, y1 in rects})
        centres = sorted(((y0 + y1) / 2 if horizontal else (x0 + x1) / 2) for x0, y0, x1, y1 in rects)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        low = min(x0 if horizontal else y0 for x0, y0, x1, y1 in rects)
        high = max(x1 if horizontal else y1 for x0, y0, x1, y1 in rects)
        print(f"{name:6s} {layer:9s} {len(rects):6d} {'/'.join(f'{w:g}' for w in widths):>6s} "
              f"{'/'.join(f'{p:g}' for p in pitches) or '-':>6s}  {'east-west' if horizontal else 'north-south'} "
              f"from {low:g} to {high:g} um, centres {centres[0]:g} to {centres[-1]:g} um")


if __name__ == "__main__":
    main()
