"""Holds a placed level to its floorplan and scan targets and to the flow's settings.

Run with OpenROAD's Python:
    openroad -python scripts/check_floorplan.py LEVEL CONFIG (--odb FILE | --def FILE --lef FILE...)
LEVEL is sacc_channel or sacc_top. Every finding is printed. Findings give
exit status 3, and anything that stops the check gives another non-zero one.
"""

import argparse
import math
import os
import pathlib
import re
import tomllib

import odb

HARD_CHAIN_LIMIT = 500
FINDINGS = 3
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def settings(path):
    """The exported variables of a flow configuration, with $(NAME) references resolved."""
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match[1]] = match[2]
    for name, value in found.items():
        found[name] = re.sub(r"\$\((\w+)\)", lambda ref: found.get(ref[1], ref[0]), value)
    return found


def limits(level, project):
    path = project / "signoff" / f"{level}.limits.toml"
    return tomllib.loads(path.read_text())


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
    if block is None:
        raise SystemExit("no block in the database")
    return block


class Check:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.findings = []

    def um(self, value):
        return value / self.dbu

    def fail(self, words):
        self.findings.append(words)
        print(f"FAIL {words}")

    def note(self, words):
        print(words)


def macros(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"}


def standard_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("CORE") and not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            yield inst


def spare_prefix(config):
    return config.get("SPARE_PREFIX") or "spare_"


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_utilization(check, config):
    block = check.block
    core = block.getCoreArea()
    free = core.dx() * core.dy()
    for inst in macros(block).values():
        box = inst.getBBox()
        free -= max(0, min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())) * \
            max(0, min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin()))
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in standard_cells(block))
    utilization = 100.0 * area / free
    check.note(f"utilization {utilization:.1f}% ({check.um(check.um(area)):.0f} um2 of cells over "
               f"{check.um(check.um(free)):.0f} um2 outside the macros)")
    if "UTILIZATION_TARGET" in config:
        target = float(config["UTILIZATION_TARGET"])
        # The tree and the hold buffers still come, so a placed level must stay under the target.
        if utilization > target:
            check.fail(f"utilization {utilization:.1f}% is over the target of {target:g}%")


def check_keepouts(check, config):
    keepout = round(float(config["MACRO_KEEPOUT"]) * check.dbu)
    rings = []
    for inst in macros(check.block).values():
        box = inst.getBBox()
        rings.append((inst.getName(), odb.Rect(box.xMin() - keepout, box.yMin() - keepout,
                                               box.xMax() + keepout, box.yMax() + keepout)))
    crowded = {}
    for inst in standard_cells(check.block):
        if not inst.isPlaced():
            check.fail(f"{inst.getName()} is not placed")
            continue
        for name, ring in rings:
            if overlap(inst.getBBox(), ring):
                crowded.setdefault(name, []).append(inst.getName())
    for name, cells in crowded.items():
        check.fail(f"{len(cells)} cells inside the keep-out of {name}, such as {cells[0]}")


def edge_of(check, bterm):
    die = check.block.getDieArea()
    box = bterm.getBBox()
    sides = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
             "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
    touching = [side for side, hit in sides.items() if hit]
    return touching[0] if len(touching) == 1 else None


def centre_x(box):
    return (box.xMin() + box.xMax()) // 2


def signal_pins(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def check_pins(check, level, config):
    block = check.block
    placed = {}
    for bterm in signal_pins(block):
        if not bterm.getBPins() or bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            check.fail(f"port {bterm.getName()} is not placed")
            continue
        placed[bterm.getName()] = bterm

    def wanted(name):
        if level == "sacc_channel":
            return "north" if name.startswith("adc_") else "south"
        if name.startswith(("clk_core", "core_rst_n", "cfg_", "reg_", "synth_")):
            return "west"
        return "north" if name.startswith("adc") else "south"

    for name, bterm in placed.items():
        side = edge_of(check, bterm)
        if side != wanted(name):
            check.fail(f"port {name} is on the {side or 'no single'} edge, not the {wanted(name)}")

    if level != "sacc_top":
        return
    die = block.getDieArea()
    clock = placed.get("clk_core")
    if clock:
        box = clock.getBBox()
        distance = check.um(math.hypot(box.xMin() - die.xMin(), (box.yMin() + box.yMax()) / 2 - die.yMin()))
        if distance > 30.0:
            check.fail(f"clk_core is {distance:.1f} um from the southwest corner, over 30")
    spans = {}
    for name, inst in macros(block).items():
        match = re.fullmatch(r"u_chan(\d)", name)
        if match:
            spans[int(match[1])] = (inst.getBBox().xMin(), inst.getBBox().xMax())
    for name, bterm in placed.items():
        index = None
        if match := re.match(r"adc(\d)_", name):
            index = int(match[1])
        elif (match := re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)) and int(match[1]) < 24:
            index = int(match[1]) // 6
        if index is not None:
            low, high = spans.get(index, (0, -1))
            if not low <= centre_x(bterm.getBBox()) <= high:
                check.fail(f"port {name} is not beside partition u_chan{index}")
    srams = [inst.getBBox().xMin() for name, inst in macros(block).items() if name.startswith("u_corner_turn/")]
    if srams:
        for name, bterm in placed.items():
            if name.startswith(("tile_", "spec_")) and centre_x(bterm.getBBox()) >= min(srams):
                check.fail(f"port {name} is not west of the corner-turn SRAMs")


def check_macros(check, level, config):
    block = check.block
    core = block.getCoreArea()
    die = block.getDieArea()
    found = macros(block)
    site = round(0.48 * check.dbu)

    def expect(name, orientation):
        inst = found.get(name)
        if inst is None:
            check.fail(f"macro {name} is missing")
            return None
        if inst.getOrient() != orientation:
            check.fail(f"macro {name} is {inst.getOrient()}, not {orientation}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            check.fail(f"macro {name} is not fixed")
        return inst.getBBox()

    if level == "sacc_channel":
        column = [("u_lane_even/u_bank0/u_macro", "R0"), ("u_lane_even/u_bank1/u_macro", "MX"),
                  ("u_lane_odd/u_bank0/u_macro", "R0"), ("u_lane_odd/u_bank1/u_macro", "MX")]
        boxes = [expect(name, orientation) for name, orientation in column]
        if None in boxes:
            return
        for (upper, _), (lower, _), a, b in zip(column, column[1:], boxes, boxes[1:]):
            if a.yMin() < b.yMax():
                check.fail(f"macro {upper} is not north of {lower}")
        for (name, _), box in zip(column, boxes):
            if core.xMax() - box.xMax() >= site:
                check.fail(f"macro {name} is not flush with the east core edge")
            if check.um(box.xMin() - core.xMin()) < float(config["WEST_STRIP_WIDTH"]):
                check.fail(f"macro {name} cuts into the {config['WEST_STRIP_WIDTH']} um west strip")
        gap = boxes[1].yMin() - boxes[2].yMax()
        for inst in standard_cells(block):
            box = inst.getBBox()
            if box.yMin() < boxes[1].yMin() and box.yMax() > boxes[2].yMax() and box.xMax() > boxes[1].xMin():
                check.fail(f"cell {inst.getName()} lies between the lanes' backs")
                break
        check.note(f"lane backs {check.um(gap):.2f} um apart")
    else:
        west = None
        for index in range(4):
            box = expect(f"u_chan{index}", "R0")
            if box is None:
                continue
            north_gap = check.um(die.yMax() - box.yMax())
            if abs(north_gap - float(config["PARTITION_NORTH_GAP"])) > 0.01:
                check.fail(f"u_chan{index} is {north_gap:.2f} um from the north edge")
            if west is not None:
                channel = check.um(box.xMin() - west)
                if channel > 30.0 or channel <= 0:
                    check.fail(f"channel west of u_chan{index} is {channel:.2f} um (at most 30)")
            west = box.xMax()
        for index in range(4):
            box = expect(f"u_corner_turn/u_bank{index}/u_macro", "MX")
            if box is not None and box.yMin() != core.yMin():
                check.fail(f"u_corner_turn/u_bank{index}/u_macro is not flush with the south core edge")


def check_layers(check, level, config, project):
    routing = limits(level, project)["routing"]
    top, supply = routing["top_layer"], routing["top_supply_layer"]
    if config.get("MAX_ROUTING_LAYER") != top:
        check.fail(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, the limit is {top}")
    for bterm in check.block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                limit = supply if bterm.getSigType() in ("POWER", "GROUND") else top
                if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(limit):
                    check.fail(f"port {bterm.getName()} has a pin on {layer}, above {limit}")
    for net in check.block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(supply):
                    check.fail(f"supply {net.getName()} has wires on {layer}, above {supply}")
                    break


def clock_root(net):
    """The port behind a clock pin, through buffers, clock gates and the functional side of clock muxes."""
    for _ in range(100):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("sg13g2_slgcp") else "A0" if master.startswith("sg13g2_mux2") else \
            "A" if master.startswith(("sg13g2_buf", "sg13g2_inv")) else None
        if pin is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


REPEATERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")


def successors(net, scan_flops):
    """The scan-data pins and ports that a net reaches through repeaters."""
    found, seen, todo = [], set(), [net]
    while todo:
        net = todo.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD" and inst.getName() in scan_flops:
                found.append(inst)
            elif iterm.isInputSignal() and inst.getMaster().getName().startswith(REPEATERS):
                todo += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return found


def check_scan(check, config):
    block = check.block
    chains = {}
    for match in re.finditer(r"(\w+)\s*\{([\d\s]+)\}", config.get("SCAN_CHAINS", "")):
        for port in match[2].split():
            chains[int(port)] = match[1]
    if not chains:
        check.fail("SCAN_CHAINS names no chain")
        return
    longest = min(int(config.get("SCAN_MAX_LENGTH", HARD_CHAIN_LIMIT)), HARD_CHAIN_LIMIT)
    planned = int(config.get("SCAN_PLANNED_LENGTH", longest))
    scan_flops = {inst.getName() for inst in standard_cells(block) if inst.getMaster().getName().startswith("sg13g2_sdf")}
    plain = [inst.getName() for inst in standard_cells(block) if inst.getMaster().getName().startswith("sg13g2_df")]
    if plain:
        check.fail(f"{len(plain)} flops are no scan flops, such as {plain[0]}")
    # Spare flops stay off the chains, with their scan pins tied, so they
    # neither show that the chains are stitched nor count as left off them.
    spares = {name for name in scan_flops if name.startswith(spare_prefix(config))}
    stitched = [inst for inst in standard_cells(block)
                if inst.getName() in scan_flops - spares and inst.findITerm("SCD").getNet() is not None]
    if not stitched:
        check.note("scan chains are not stitched yet")
        return

    on_chain = set()
    for port, root in sorted(chains.items()):
        start = block.findBTerm(f"scan_in[{port}]")
        end = block.findBTerm(f"scan_out[{port}]")
        if start is None or end is None:
            check.fail(f"scan port {port} is missing")
            continue
        reached = successors(start.getNet(), scan_flops)
        length, roots, last = 0, set(), None
        while len(reached) == 1 and not isinstance(reached[0], str):
            flop = reached[0]
            if flop.getName() in on_chain:
                check.fail(f"chain {port} loops back at {flop.getName()}")
                break
            if flop.getName() in spares:
                check.fail(f"spare flop {flop.getName()} is on chain {port}")
            on_chain.add(flop.getName())
            length += 1
            roots.add(clock_root(flop.findITerm("CLK").getNet()))
            last = flop
            reached = successors(flop.findITerm("Q").getNet(), scan_flops)
        reaches = reached == [end.getName()]
        check.note(f"chain {port}: {length} flops on {', '.join(sorted(str(r) for r in roots))}")
        if not reaches:
            check.fail(f"chain {port} does not end at scan_out[{port}]")
        if length > longest:
            check.fail(f"chain {port} holds {length} flops, over {longest}")
        elif length > planned:
            check.note(f"chain {port} is over the planned {planned} flops")
        if roots != {root}:
            check.fail(f"chain {port} is clocked from {sorted(str(r) for r in roots)}, not {root} alone")
        if last is not None and "stage1" in last.getName():
            check.fail(f"chain {port} ends on the synchronizer first stage {last.getName()}")
    if spares - on_chain:
        check.note(f"{len(spares - on_chain)} spare flops set aside, on no chain by design")
    missing = sorted(scan_flops - spares - on_chain)
    if missing:
        check.fail(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["sacc_channel", "sacc_top"])
    parser.add_argument("config")
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--project", default=str(pathlib.Path(__file__).resolve().parent.parent))
    args = parser.parse_args()
    if not args.odb and not (args.def_file and args.lef):
        parser.error("give --odb, or --def with --lef")

    config = settings(args.config)
    check = Check(load(args))
    check_utilization(check, config)
    check_keepouts(check, config)
    check_pins(check, args.level, config)
    check_macros(check, args.level, config)
    check_layers(check, args.level, config, pathlib.Path(args.project))
    check_scan(check, config)
    if check.findings:
        print(f"floorplan check of {args.level}: {len(check.findings)} findings", flush=True)
        os._exit(FINDINGS)
    print(f"floorplan check of {args.level}: passed")


main()
