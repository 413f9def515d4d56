#!/usr/bin/env python3
"""Antenna ratios of a GDS under the kit's antenna deck, made strict about diodes."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

# The kit's deck lets a gate pass at every layer once any diffusion is on
# its net, even when only a higher metal joins it. Across a partition's edge
# the driver and the gate are joined on the top's wires, so we count a diode
# at a layer only where the metal up to that layer joins it. Each edit must
# match exactly once, or the deck has changed under us.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(kit_deck, deck_dir):
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            sys.exit(f"antenna_strict: '{pattern}' matched {count} times in {kit_deck}, not once")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"antenna_strict: no single script_dir line in {kit_deck}")
    return text


def read_markers(report):
    """Markers of the report, one per gate: rule, location and worst ratio."""
    gates = defaultdict(lambda: {"rules": set(), "ratio": 0.0})
    for item in ElementTree.parse(report).getroot().iter("item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shapes = [value for value in values if value.startswith("polygon") or value.startswith("box")]
        if not shapes:
            sys.exit(f"antenna_strict: a marker of {rule} has no shape in {report}")
        point = re.search(r"\(([-0-9.]+),([-0-9.]+)", shapes[0])
        if not point:
            sys.exit(f"antenna_strict: unparsed marker shape '{shapes[0]}' in {report}")
        ratios = [float(found) for value in values for found in re.findall(r"float: ([-0-9.e+]+)", value)]
        gate = gates[(float(point.group(1)), float(point.group(2)))]
        gate["rules"].add(rule)
        gate["ratio"] = max([gate["ratio"]] + ratios)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--stands", type=float, default=220.0)
    arguments = parser.parse_args()

    deck_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        sys.exit(f"antenna_strict: no kit deck at {kit_deck}")
    if not os.path.isfile(arguments.gds):
        sys.exit(f"antenna_strict: no GDS at {arguments.gds}")
    os.makedirs(arguments.out, exist_ok=True)
    deck = os.path.join(arguments.out, "strict.drc")
    with open(deck, "w") as handle:
        handle.write(strict_deck(kit_deck, deck_dir))

    # Deck run
    report = os.path.join(arguments.out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
    with open(os.path.join(arguments.out, "klayout.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"antenna_strict: the deck ran past {arguments.timeout} s")
    if result.returncode != 0:
        sys.exit(f"antenna_strict: klayout ended with {result.returncode}, log in {arguments.out}/klayout.log")
    if not os.path.isfile(report):
        sys.exit(f"antenna_strict: klayout wrote no {report}")

    # Findings
    # A marker up to a ratio of 220 stands, as the sign-off command's notes
    # on closing for this kit allow. The kit's unedited deck counts the
    # driver's diffusion as a diode and allows 20,000 with one.
    gates = read_markers(report)
    failing = 0
    for (x, y), gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        verdict = "stands" if gate["ratio"] <= arguments.stands else "FAIL"
        failing += verdict == "FAIL"
        print(f"antenna_strict: gate at ({x:.3f}, {y:.3f}) ratio {gate['ratio']:.1f} {verdict}, {', '.join(sorted(gate['rules']))}")
    print(f"antenna_strict: {arguments.top}, {len(gates)} gate shapes over the kit's ratios, {failing} over {arguments.stands:g}, report {report}")
    if failing:
        print("antenna_strict: FAIL")
        return 1
    print("antenna_strict: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
