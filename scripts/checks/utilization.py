"""Utilization of a level's latest database against the partitions' target, and the top's channel widths."""

import argparse
import ast
import os
import pathlib
import re
import types

PROJECT = pathlib.Path(__file__).resolve().parents[2]
CHANNEL_LIMIT_UM = 30.0
FINDINGS = 3


def stop(words):
    # OpenROAD's Python prints a traceback for SystemExit, so leave directly.
    print(f"utilization: {words}", flush=True)
    os._exit(1)


def floorplan_definitions():
    """Cell, macro and configuration definitions of scripts/check_floorplan.py."""
    # That script runs its check when it is loaded, so its definitions are
    # executed here without the closing main() call.
    path = PROJECT / "scripts" / "check_floorplan.py"
    tree = ast.parse(path.read_text(), str(path))
    tree.body = [node for node in tree.body
                 if not (isinstance(node, ast.Expr) and isinstance(node.value, ast.Call))]
    module = types.ModuleType("check_floorplan")
    exec(compile(tree, str(path), "exec"), module.__dict__)
    return module


def measure_utilization(floorplan, block, spare_prefix):
    if not block.getRows():
        stop(f"{block.getName()} has no rows, so its core area can't be measured")
    cells = list(floorplan.standard_cells(block))
    if not cells:
        stop(f"{block.getName()} has no standard cell")
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    if unplaced:
        stop(f"{len(unplaced)} standard cells are not placed, such as {unplaced[0]}")

    # The figure is the floorplan check's own, read from the line it prints.
    check = floorplan.Check(block)
    lines = []
    check.note = lines.append
    try:
        floorplan.check_utilization(check, {})
    except ZeroDivisionError:
        stop(f"{block.getName()} has no core area outside its macros")
    match = re.fullmatch(r"utilization [\d.]+% \((\d+) um2 of cells over (\d+) um2 outside the macros\)",
                         lines[0] if lines else "")
    if not match:
        stop(f"unread line from check_floorplan.py: {lines}")
    area, free = int(match[1]), int(match[2])
    if free <= 0:
        stop(f"{block.getName()} has no core area outside its macros")
    print(f"  standard cells           {len(cells):9,d} cells, {area:,d} um2 (fill and decap left out)")
    # Spares are placed cells like any other, so they stay in the figure and
    # are shown apart only for what they cost.
    spares = [inst.getMaster() for inst in cells if inst.getName().startswith(spare_prefix)]
    spare_area = sum(master.getWidth() * master.getHeight() for master in spares) / block.getDbUnitsPerMicron() ** 2
    print(f"  spare cells among them   {len(spares):9,d} cells, {spare_area:,.0f} um2 "
          f"({100.0 * spare_area / area if area else 0:.1f}% of the cell area, {spare_prefix}*)")
    print(f"  core outside the macros  {free:,d} um2 ({len(floorplan.macros(block))} macros)")
    return 100.0 * area / free


def measure_channels(block):
    dbu = block.getDbUnitsPerMicron()
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "sacc_channel"),
                        key=lambda inst: inst.getBBox().xMin())
    if len(partitions) < 2:
        stop(f"{block.getName()} has {len(partitions)} partitions, so no channel between them can be measured")

    findings = []
    if len(partitions) != 4:
        findings.append(f"{block.getName()} has {len(partitions)} partitions, not 4")
    for west, east in zip(partitions, partitions[1:]):
        gap = east.getBBox().xMin() - west.getBBox().xMax()
        words = f"channel between {west.getName()} and {east.getName()} is {gap / dbu:.2f} um wide"
        print(f"  {words}")
        if gap > round(CHANNEL_LIMIT_UM * dbu):
            findings.append(f"{words}, over {CHANNEL_LIMIT_UM:g} um")
        elif gap <= 0:
            findings.append(f"{words}, so the partitions overlap")
    return findings


TOLERANCE = 1.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["sacc_channel", "sacc_top"])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    # The plan gives the target for each partition.
    parser.add_argument("--config", default=str(PROJECT / "flow" / "sacc_channel" / "config.mk"))
    args = parser.parse_args()
    if args.def_file and not args.lef:
        parser.error("a DEF needs --lef")
    for path in [args.odb, args.def_file, args.config, *args.lef]:
        if path and not pathlib.Path(path).is_file():
            stop(f"missing file {path}")

    floorplan = floorplan_definitions()
    config = floorplan.settings(args.config)
    if "UTILIZATION_TARGET" not in config:
        stop(f"{args.config} sets no UTILIZATION_TARGET")
    target = float(config["UTILIZATION_TARGET"])
    block = floorplan.load(args)

    print(f"utilization: {args.level} from {args.odb or args.def_file}")
    utilization = measure_utilization(floorplan, block, floorplan.spare_prefix(config))
    findings = measure_channels(block) if args.level == "sacc_top" else []

    # The outline is sized to give the target, so a level that is denser
    # misses it as much as one that is emptier.
    if args.level == "sacc_top":
        print(f"utilization {utilization:.1f}% of the top's own core, which has no target (it holds for the partitions)")
    elif abs(utilization - target) > TOLERANCE:
        side = "over" if utilization > target else "under"
        print(f"MISS utilization {utilization:.1f}% is {abs(utilization - target):.1f} points {side} "
              f"the target of {target:g}% (tolerance {TOLERANCE:g} point)")
    else:
        print(f"utilization {utilization:.1f}% meets the target of {target:g}% within {TOLERANCE:g} point")
    for words in findings:
        print(f"FAIL {words}")
    if findings:
        print(f"utilization: {args.level} has {len(findings)} findings", flush=True)
        os._exit(FINDINGS)
    print(f"utilization: {args.level} measured", flush=True)


if __name__ == "__main__":
    main()
