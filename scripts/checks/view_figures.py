#!/usr/bin/env python3
"""Figures of a block's Liberty timing view, for comparison with the block's own timing.

For each clock pin: the min and max clock tree path (the insertion that the
view gives the chip). For each group of input pins timed against a clock
(such as adc0_data and adc0_ovr against adc0_clk): the worst setup and hold
constraint over its pins and edges, which is the setup and hold that the view
asks of the chip at the pins. A view without clock tree paths or without any
constraint stops the report.
"""

import argparse
import collections
import pathlib
import re
import sys


def stop(words):
    print(f"view_figures: {words}")
    sys.exit(1)


def blocks(text, keyword):
    """(argument, body) of each 'keyword(argument) { ... }' at any depth, by brace matching."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def values(body):
    return [float(value) for group in re.findall(r"values\s*\(([^)]*)\)", body)
            for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", group)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--group", default=r"(adc\d+)_(data|ovr)\[\d+\]", help="regex on pin names; group 1 names the group")
    args = parser.parse_args()
    path = pathlib.Path(args.liberty)
    if not path.is_file():
        stop(f"missing file {path}")
    text = path.read_text()

    trees = {}
    constraints = collections.defaultdict(lambda: {"setup": None, "hold": None, "pins": set(), "clock": None})
    for pin, body in blocks(text, "pin"):
        for _, timing in blocks(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind:
                continue
            kind = kind.group(1)
            numbers = values(timing)
            if not numbers:
                stop(f"pin {pin}: a {kind} arc without values")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                trees.setdefault(pin, {})[kind[:3]] = (min if kind.startswith("min") else max)(numbers)
            elif kind in ("setup_rising", "hold_rising"):
                group = re.fullmatch(args.group, pin)
                if not group:
                    continue
                related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', timing).group(1)
                entry = constraints[group.group(1)]
                side = kind.split("_")[0]
                worst = max(numbers)
                entry[side] = worst if entry[side] is None else max(entry[side], worst)
                entry["pins"].add(pin)
                entry["clock"] = related
    if not trees:
        stop(f"{path} has no clock tree path")
    if not constraints:
        stop(f"{path} has no setup or hold constraint on pins matching {args.group}")
    print(f"{path.name}:")
    for pin, paths in sorted(trees.items()):
        if "min" not in paths or "max" not in paths:
            stop(f"clock pin {pin} has only one of its min and max clock tree paths")
        print(f"  clock {pin:10s} insertion {paths['min']:.3f} to {paths['max']:.3f} ns")
    for group, entry in sorted(constraints.items()):
        if entry["setup"] is None or entry["hold"] is None:
            stop(f"pins of {group} lack a setup or a hold constraint")
        print(f"  pins  {group:10s} {len(entry['pins'])} pins against {entry['clock']}: "
              f"setup {entry['setup']:.3f} ns, hold {entry['hold']:.3f} ns (worst over pins and edges)")


if __name__ == "__main__":
    main()
