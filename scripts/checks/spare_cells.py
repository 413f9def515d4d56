"""Spare cells of a level by kind, against the planned mix of each cluster and the plan's reach, in OpenROAD's Python."""

import argparse
import collections
import os
import pathlib

import odb

import spares

FANOUT_LIMIT = 8
FIXED = ("FIRM", "LOCKED")
REGISTERS = ("sg13g2_sdf", "sg13g2_df")


def stop(words):
    # OpenROAD's Python prints a traceback for SystemExit, so leave directly.
    print(f"spare_cells: {words}", flush=True)
    os._exit(1)


def load(args):
    for path in [args.odb, args.def_file, *args.lef]:
        if path and not pathlib.Path(path).is_file():
            stop(f"missing file {path}")
    database = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(database, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), args.def_file)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        stop("no block in the database")
    return database, chip.getBlock()


def parse_mix(text):
    mix = {}
    for word in text.split():
        kind, _, count = word.partition(":")
        if kind not in spares.MASTERS or not count.isdigit():
            stop(f"planned mix '{word}' is not kind:count with a kind of {' '.join(spares.MASTERS)}")
        mix[kind] = int(count)
    if not mix:
        stop("no planned mix")
    return mix


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def loads(net, driver=None):
    """Input pins and ports on a net, the driver aside."""
    pins = [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and (driver is None or iterm.getId() != driver.getId())]
    return pins + list(net.getBTerms())


def unused(inst, kind, prefix):
    """A spare is unused while its outputs are open and its inputs are on spare tie nets."""
    pins = signal_pins(inst)
    if kind == "diode":
        return all(iterm.getNet() is None for iterm in pins)

    def tied(iterm):
        return iterm.getNet() is not None and spares.tie_net(iterm.getNet().getName(), prefix) is not None

    outputs = [iterm for iterm in pins if iterm.isOutputSignal()]
    if kind in spares.TIES:
        # a tie stays unused while only spares take its level
        return all(tied(iterm) and all(isinstance(load, odb.dbITerm) and load.getInst().getName().startswith(prefix)
                                       for load in loads(iterm.getNet(), iterm)) for iterm in outputs)
    outputs_open = all(not iterm.getNet() or not loads(iterm.getNet(), iterm) for iterm in outputs)
    return outputs_open and all(tied(iterm) for iterm in pins if iterm.isInputSignal())


def output_net(inst):
    for iterm in signal_pins(inst):
        if iterm.isOutputSignal():
            return iterm, iterm.getNet()
    return None, None


def clock_leaves(block, clock):
    """Buffers and delay cells of the clock's tree that drive register clock pins, none of them behind a clock gate."""
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        return None, []
    built, leaves, seen, todo = False, [], set(), [port.getNet()]
    while todo:
        net = todo.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in loads(net):
            if not isinstance(iterm, odb.dbITerm):
                continue
            inst = iterm.getInst()
            # the top balances its branches with delay cells in the tree
            if not inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dly")):
                continue
            built = built or inst.getName().startswith("clkbuf_")
            driver, out = output_net(inst)
            if out is None:
                continue
            todo.append(out)
            sinks = loads(out, driver)
            if any(isinstance(sink, odb.dbITerm) and sink.getMTerm().getName() == "CLK"
                   and sink.getInst().getMaster().getName().startswith(REGISTERS) for sink in sinks):
                leaves.append((inst, len(sinks)))
    return built, leaves


def reset_buffers(block, synchronizer):
    """Buffers of the net tree that the reset synchronizer's output drives, or None if no output is found.

    The output is that of its gates, not of its flops, whose scan outputs
    also leave it.
    """
    inside = synchronizer + "/"
    roots = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not inst.getName().startswith(inside) or master.startswith(REGISTERS + ("sg13g2_tie",)):
            continue
        driver, net = output_net(inst)
        if net is not None and any(not isinstance(load, odb.dbITerm) or not load.getInst().getName().startswith(inside)
                                   for load in loads(net, driver)):
            roots.append(net)
    if not roots:
        return None
    found, seen, todo = [], set(), roots
    while todo:
        net = todo.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in loads(net):
            if isinstance(iterm, odb.dbITerm) and iterm.getInst().getMaster().getName().startswith("sg13g2_buf"):
                driver, out = output_net(iterm.getInst())
                if out is not None:
                    found.append((iterm.getInst(), len(loads(out, driver))))
                    todo.append(out)
    return found


def table(header, rows, left):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    for row in [header, *rows]:
        print("  " + "  ".join(str(value).ljust(width) if index in left else str(value).rjust(width)
                               for index, (value, width) in enumerate(zip(row, widths))).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--prefix", default=spares.PREFIX)
    parser.add_argument("--mix", required=True, help="planned count of each kind in a cluster, as kind:count words")
    parser.add_argument("--reach", type=float, required=True,
                        help="the plan's farthest distance from a placed cell to an unused spare of each kind, in um")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--reset-synchronizer", default="u_core_rst_sync")
    args = parser.parse_args()
    if args.def_file and not args.lef:
        parser.error("a DEF needs --lef")
    mix = parse_mix(args.mix)
    database, block = load(args)
    dbu = block.getDbUnitsPerMicron()
    findings = []

    def fail(words):
        findings.append(words)
        print(f"FAIL {words}")

    # standard cells and spares
    cells, found = [], []
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("CORE") or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
        if inst.getName().startswith(args.prefix):
            found.append(inst)
        elif inst.isPlaced():
            cells.append(inst)
    print(f"spare_cells: {args.level} from {args.odb or args.def_file}")
    if not found:
        stop(f"FAIL {args.level} has no spare cell ({args.prefix}*)")

    # names, masters, placement, use
    by_kind = collections.defaultdict(list)
    by_cluster = collections.defaultdict(collections.Counter)
    free = collections.defaultdict(list)
    used = collections.Counter()
    for inst in found:
        name, master = inst.getName(), inst.getMaster().getName()
        parsed = spares.parse(name, args.prefix)
        if parsed is None:
            fail(f"spare {name} ({master}) is not named {args.prefix}<cluster>_<kind>_<n> with a known kind")
            continue
        cluster, kind, _ = parsed
        if master != spares.MASTERS[kind]:
            fail(f"spare {name} is {master}, not {spares.MASTERS[kind]}")
        if kind not in mix:
            fail(f"spare {name} is of kind {kind}, which the planned mix does not hold")
        if inst.getPlacementStatus() not in FIXED:
            fail(f"spare {name} is {inst.getPlacementStatus()}, not FIXED")
        floating = [iterm.getMTerm().getName() for iterm in signal_pins(inst)
                    if iterm.isInputSignal() and iterm.getNet() is None and kind != "diode"]
        if floating:
            fail(f"spare {name} has floating inputs {' '.join(floating)}")
        by_kind[kind].append(inst)
        by_cluster[cluster][kind] += 1
        if unused(inst, kind, args.prefix):
            free[kind].append(centre(inst))
        else:
            used[kind] += 1

    # tie fanout
    for inst in found:
        parsed = spares.parse(inst.getName(), args.prefix)
        if parsed and parsed[1] in spares.TIES:
            driver, net = output_net(inst)
            count = len(loads(net, driver)) if net is not None else 0
            if count > FANOUT_LIMIT:
                fail(f"tie {inst.getName()} drives {count} pins, over the fanout limit of {FANOUT_LIMIT}")

    # planned mix of each cluster; tie cells come as many as their loads need
    numbers = sorted(int(cluster[1:]) for cluster in by_cluster)
    for number in range(numbers[-1] + 1 if numbers else 0):
        cluster = f"c{number:02d}"
        held = by_cluster.get(cluster, collections.Counter())
        if not held:
            fail(f"cluster {cluster} holds no spare cell")
            continue
        for kind, planned in mix.items():
            if held[kind] == 0:
                fail(f"cluster {cluster} has no {kind} (planned {planned})")
            elif held[kind] < planned or (held[kind] > planned and kind not in spares.TIES):
                fail(f"cluster {cluster} has {held[kind]} {kind}, planned {planned}")

    # reach: farthest placed cell from the nearest unused spare of each kind
    # Cells that share a centre are measured once.
    points = collections.Counter(centre(inst) for inst in cells)
    names = {centre(inst): inst.getName() for inst in cells}
    reach = {}
    for kind in mix:
        if not free[kind]:
            continue
        farthest, where = 0.0, None
        for point in points:
            nearest = min(distance(point, spare) for spare in free[kind])
            if nearest > farthest:
                farthest, where = nearest, point
        reach[kind] = (farthest / dbu, names.get(where, "-"))

    # table by kind
    spare_area = 0.0
    print(f"spare_cells: {len(by_cluster)} clusters, reach as the Manhattan distance between cell centres, "
          f"plan {args.reach:g} um")
    header = ["kind", "master", "cells", "area_um2", "unused", "used", "reach_um", "farthest_cell"]
    rows = []
    for kind in mix:
        instances = by_kind.get(kind, [])
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances) / dbu / dbu
        spare_area += area
        figure, cell = reach.get(kind, (None, "-"))
        rows.append([kind, spares.MASTERS[kind], len(instances), f"{area:.0f}", len(free[kind]), used[kind],
                     "-" if figure is None else f"{figure:.1f}", cell])
    rows.append(["total", "", sum(row[2] for row in rows), f"{spare_area:.0f}",
                 sum(row[4] for row in rows), sum(row[5] for row in rows), "", ""])
    table(header, rows, (0, 1, 7))
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"spare_cells: {sum(len(instances) for instances in by_kind.values())} spare cells of {spare_area:.0f} um2, "
          f"{share:.2f}% of {cell_area:.0f} um2 of standard cells (spares in, fill and decap out)")
    for kind in mix:
        if not free[kind]:
            fail(f"no unused {kind} is left")
        elif reach[kind][0] > args.reach:
            findings.append(f"reach of {kind}")
            print(f"MISS {kind}: {reach[kind][1]} is {reach[kind][0]:.1f} um from the nearest unused {kind}, "
                  f"over the plan's {args.reach:g} um")

    # clock and reset taps for the spare flops of each cluster
    built, leaves = clock_leaves(block, args.clock)
    if built is None:
        fail(f"{args.level} has no port {args.clock}")
    elif not built:
        print(f"spare_cells: {args.clock} has no built tree yet, so no clock or reset taps are listed")
    else:
        resets = reset_buffers(block, args.reset_synchronizer)
        if resets is None:
            fail(f"no output of {args.reset_synchronizer} leaves it, so the core reset's tree is unknown")
            resets = []
        clock_taps = [(inst, count) for inst, count in leaves if count < FANOUT_LIMIT]
        reset_taps = [(inst, count) for inst, count in resets if count < FANOUT_LIMIT]
        print(f"spare_cells: {len(clock_taps)} of {len(leaves)} ungated {args.clock} leaf buffers and "
              f"{len(reset_taps)} of {len(resets)} core-reset buffers drive fewer than {FANOUT_LIMIT} pins")
        if not clock_taps:
            fail(f"no ungated {args.clock} leaf buffer drives fewer than {FANOUT_LIMIT} pins")
        if not reset_taps:
            fail(f"no core-reset buffer drives fewer than {FANOUT_LIMIT} pins")
        clusters = collections.defaultdict(list)
        for inst in found:
            parsed = spares.parse(inst.getName(), args.prefix)
            if parsed and parsed[1] == "dff":
                clusters[parsed[0]].append(centre(inst))
        rows = []
        for cluster in sorted(clusters):
            x = sum(point[0] for point in clusters[cluster]) / len(clusters[cluster])
            y = sum(point[1] for point in clusters[cluster]) / len(clusters[cluster])
            row = [cluster, f"{x / dbu:.1f}", f"{y / dbu:.1f}"]
            for taps in (clock_taps, reset_taps):
                if not taps:
                    row += ["none", "", ""]
                    continue
                inst, count = min(taps, key=lambda tap: distance((x, y), centre(tap[0])))
                row += [inst.getName(), count, f"{distance((x, y), centre(inst)) / dbu:.1f}"]
            rows.append(row)
        table(["cluster", "x_um", "y_um", "clock_buffer", "pins", "um", "reset_buffer", "pins", "um"], rows, (0, 3, 6))

    if findings:
        print(f"spare_cells: {args.level} has {len(findings)} findings", flush=True)
        os._exit(1)
    print(f"spare_cells: {args.level} PASS", flush=True)


if __name__ == "__main__":
    main()
