"""TopMetal2 spacing beside lines wider than 5 um, in OpenROAD's Python for odb and KLayout."""

import argparse
import os
import pathlib

import klayout.db as kdb
import odb

LAYER = "TopMetal2"
# drawn TopMetal2, without its fill
GDS_LAYER = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def stop(words):
    # OpenROAD's Python prints a traceback for SystemExit, so leave directly.
    print(f"tm2_spacing: {words}", flush=True)
    os._exit(1)


def via_plates(sbox):
    """TopMetal2 plates of a special via, moved to where it stands."""
    via = sbox.getTechVia() or sbox.getBlockVia()
    x, y = sbox.getViaXY()
    plates = []
    for box in via.getBoxes():
        if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER:
            plates.append(odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
    return plates


def database_shapes(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        if not args.lef:
            stop("a DEF needs --lef")
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        stop("no block in the database")
    if db.getTech().findLayer(LAYER) is None:
        stop(f"the technology has no layer {LAYER}")

    # special wires and their vias' plates, signal wires, and pins
    boxes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    boxes += via_plates(sbox)
                elif sbox.getTechLayer().getName() == LAYER:
                    boxes.append(sbox)
        wire = net.getWire()
        if wire is not None:
            shape = odb.dbShape()
            walker = odb.dbWireShapeItr()
            walker.begin(wire)
            while walker.next(shape):
                if shape.isVia():
                    continue
                if shape.getTechLayer().getName() == LAYER:
                    boxes.append(shape.getBox())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            boxes += [box for box in bpin.getBoxes() if box.getTechLayer().getName() == LAYER]

    region = kdb.Region()
    for box in boxes:
        region.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return region, block.getDbUnitsPerMicron(), len(boxes)


def gds_shapes(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.find_layer(*GDS_LAYER)
    if top is None or index is None:
        stop(f"{path} has no top cell or no layer {GDS_LAYER[0]}/{GDS_LAYER[1]}")
    # The shapes are copied out, since the layout is gone once this returns.
    region = kdb.Region()
    for item in top.begin_shapes_rec(index).each():
        region.insert(item.shape().polygon.transformed(item.trans()))
    return region, round(1.0 / layout.dbu), region.count()


def run_length(pair):
    """Length over which the two edges of a pair face each other."""
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
    else:
        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
    return max(0, high - low)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    source.add_argument("--gds")
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()
    for path in [args.odb, args.def_file, args.gds, *args.lef]:
        if path and not pathlib.Path(path).is_file():
            stop(f"missing file {path}")

    region, dbu, count = gds_shapes(args.gds) if args.gds else database_shapes(args)
    if count == 0:
        stop(f"no {LAYER} shape to measure")
    region.merge()

    # Opening by half the width keeps only the parts wider than 5 um.
    half = round(WIDE_UM * dbu / 2)
    wide = region.sized(-half).sized(half)
    pairs = region.space_check(round(SPACE_UM * dbu), False, kdb.Metrics.Projection, None, round(RUN_UM * dbu) + 1)

    misses = []
    for pair in pairs.each():
        sides = [kdb.Region(edge.bbox().enlarged(1, 1)) for edge in (pair.first, pair.second)]
        if all(side.interacting(wide).is_empty() for side in sides):
            continue
        box = pair.bbox()
        misses.append((box.left / dbu, box.bottom / dbu, pair.distance() / dbu, run_length(pair) / dbu))

    print(f"tm2_spacing: {count} {LAYER} shapes, {wide.count()} parts wider than {WIDE_UM:g} um, "
          f"{pairs.count()} parallel runs over {RUN_UM:g} um closer than {SPACE_UM:g} um")
    for x, y, distance, length in misses[:20]:
        print(f"  FAIL at ({x:.2f}, {y:.2f}) um: {distance:.2f} um apart over {length:.2f} um")
    if misses:
        stop(f"FAIL, a line wider than {WIDE_UM:g} um is closer than {SPACE_UM:g} um to another "
             f"along more than {RUN_UM:g} um in {len(misses)} places")
    print("tm2_spacing: PASS")


if __name__ == "__main__":
    main()
