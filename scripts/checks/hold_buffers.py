"""Area of a level's hold buffers against 10% of its standard-cell area, in OpenROAD's Python."""

import argparse
import collections
import os
import pathlib
import re

from openroad import Design, Tech

LIMIT_PCT = 10.0


def stop(words):
    # OpenROAD's Python prints a traceback for SystemExit, so leave directly.
    print(f"hold_buffers: {words}", flush=True)
    os._exit(1)


def load(args):
    for path in [args.odb, args.def_file, args.verilog, *args.lef]:
        if path and not pathlib.Path(path).is_file():
            stop(f"missing file {path}")
    tech = Tech()
    if args.odb:
        design = Design(tech)
        design.readDb(args.odb)
    else:
        if not args.lef:
            stop("a DEF or Verilog netlist needs --lef")
        for lef in args.lef:
            tech.readLef(lef)
        design = Design(tech)
        if args.def_file:
            design.readDef(args.def_file)
        else:
            if not args.top:
                stop("a Verilog netlist needs --top")
            design.readVerilog(args.verilog)
            design.link(args.top)
    if design.getBlock() is None:
        stop("no block in the design")
    return tech, design


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    source.add_argument("--verilog")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--top")
    parser.add_argument("--target", type=float, help="the project's own target in percent, below the limit")
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()
    # Tech and design own the block, so both must live while it is read.
    tech, design = load(args)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    cell_area = 0.0
    hold_area = 0.0
    spare_count = 0
    spare_area = 0.0
    masters = collections.Counter()
    clock_delays = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if not master.getType().startswith("CORE") or name.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        # Spare delay cells and buffers protect no path. Spares stay out of
        # the cell area too, so that the share compares with release 1.1's,
        # which had none.
        if inst.getName().startswith(args.spare_prefix):
            spare_count += 1
            spare_area += area
            continue
        cell_area += area
        # repair_timing -hold takes the kit's delay cells and names its buffers
        # hold and a number, after the module path of the net that it splits.
        # A delay cell on a clock net pads the tree instead.
        named = re.fullmatch(r"hold\d+", inst.getName().split("/")[-1])
        if name.startswith("sg13g2_dlygate") and not named:
            net = inst.findITerm("A").getNet()
            if net is not None and net.getSigType() == "CLOCK":
                clock_delays += 1
                continue
        if named or name.startswith("sg13g2_dlygate"):
            hold_area += area
            masters[name] += 1
    if cell_area == 0:
        stop(f"{block.getName()} has no standard cell")

    share = 100.0 * hold_area / cell_area
    if clock_delays:
        print(f"hold_buffers: {clock_delays} delay cells on clock nets belong to the clock tree")
    print(f"hold_buffers: {spare_count} spare cells ({args.spare_prefix}*) of {spare_area:.0f} um2 left out, "
          f"of the hold buffers and of the cell area below")
    for name, count in sorted(masters.items()):
        print(f"  {count:6d} {name}")
    print(f"hold_buffers: {block.getName()} has {sum(masters.values())} hold buffers of {hold_area:.0f} um2, "
          f"{share:.2f}% of {cell_area:.0f} um2 of standard cells (limit {LIMIT_PCT:g}%)")
    if share > LIMIT_PCT:
        stop(f"FAIL {share:.2f}% is over {LIMIT_PCT:g}%")
    if args.target is not None and round(share, 2) > args.target:
        print(f"MISS hold buffers {share:.2f}% of {block.getName()}'s cell area, over the target of {args.target:g}%")
    print("hold_buffers: PASS")


if __name__ == "__main__":
    main()
