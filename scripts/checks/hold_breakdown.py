"""Hold cells of a level by the stage that added them and by what they protect."""

import argparse
import collections
import csv
import os
import pathlib
import re
import shutil
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
REPAIRS = ("func", "shift", "none")
SRAM = {"sacc_top": "RM_IHPSG13_1P_512x32_c2_bm_bist", "sacc_channel": "RM_IHPSG13_2P_512x32_c2_bm_bist"}
PARTITION = "sacc_channel"
GATE_GROUPS = [
    ("queue entries", re.compile(r"u_corner_turn/gen_queue\[\d+\]\.")),
    ("reorder slots", re.compile(r"u_corner_turn/u_reorder/gen_slot\[\d+\]\.")),
    ("reorder output and skid", re.compile(r"u_corner_turn/u_reorder/u_(output|skid)_gate/")),
]
KINDS = ["SRAM input", "partition input", "output port", "scan data",
         *[f"data behind gate: {group}" for group, _ in GATE_GROUPS], "data behind gate: other gates",
         "data without gate", "gate enable", "other"]
COUNT_LINE = re.compile(r"has (\d+) hold buffers of (\d+) um2")


def stop(words):
    # OpenROAD's Python prints a traceback for SystemExit, so leave directly.
    print(f"hold_breakdown: {words}", flush=True)
    os._exit(1)


def parse_stages(text, results):
    """Stages as (label, path, repair) from 'label=file:repair' words; the last is the final database."""
    stages = []
    for word in text.split():
        match = re.fullmatch(r"([\w-]+)=([^:]+):(\w+)", word)
        if not match:
            stop(f"stage '{word}' is not label=file:repair")
        label, file, repair = match.groups()
        if repair not in REPAIRS:
            stop(f"stage {label} repairs '{repair}', not one of {', '.join(REPAIRS)}")
        path = pathlib.Path(file) if pathlib.Path(file).is_absolute() else pathlib.Path(results) / file
        stages.append((label, path, repair))
    if not stages:
        stop("no stage listed")
    labels = [label for label, _, _ in stages]
    if len(set(labels)) != len(labels):
        stop(f"a stage label is listed twice: {' '.join(labels)}")
    return stages


def def_components(path):
    text = path.read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        stop(f"{path} has no COMPONENTS section")
    names = {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s+\S+", section.group(2), re.M)}
    if len(names) != int(section.group(1)):
        stop(f"{path} lists {section.group(1)} components and {len(names)} were read")
    return names


def odb_instances(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path} has no block")
    names = {inst.getName() for inst in chip.getBlock().getInsts()}
    odb.dbDatabase.destroy(database)
    return names


def hold_cells(block, spare_prefix):
    """Hold cells by name, with master and area, and the number of spares left out, by the rule of hold_buffers.py."""
    dbu = block.getDbUnitsPerMicron()
    found = {}
    spares = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if not master.getType().startswith("CORE") or name.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if inst.getName().startswith(spare_prefix):
            spares += 1
            continue
        named = re.fullmatch(r"hold\d+", inst.getName().split("/")[-1])
        delay = name.startswith("sg13g2_dlygate")
        if delay and not named:
            net = inst.findITerm("A").getNet()
            if net is not None and net.getSigType() == "CLOCK":
                continue
        if named or delay:
            found[inst.getName()] = (name, master.getWidth() * master.getHeight() / dbu / dbu)
    return found, spares


def hold_buffers_count(final, lef, top, spare_prefix):
    """Count and area that hold_buffers.py itself reports for the final database."""
    script = pathlib.Path(__file__).with_name("hold_buffers.py")
    openroad = shutil.which("openroad")
    if openroad is None:
        stop("no openroad on the path to run hold_buffers.py")
    source = {".odb": ["--odb"], ".def": ["--def"], ".v": ["--verilog"]}[final.suffix]
    command = [openroad, "-python", "-no_splash", str(script), *source, str(final), "--spare-prefix", spare_prefix]
    if lef:
        command += ["--lef", *lef]
    if top:
        command += ["--top", top]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        stop("hold_buffers.py timed out")
    # Its own limit may fail; the count line comes before that verdict.
    found = COUNT_LINE.search(run.stdout)
    if not found:
        stop(f"hold_buffers.py gave no count (status {run.returncode}): {run.stdout.strip()[-400:]} {run.stderr.strip()[-400:]}")
    return int(found.group(1)), int(found.group(2))


def cells_step(args):
    stages = parse_stages(args.stages, args.results)
    for label, path, _ in stages:
        if not path.is_file():
            stop(f"missing file {path} (stage {label})")
    final = stages[-1][1]
    if final.suffix not in (".odb", ".def", ".v"):
        stop(f"final database {final} is not an ODB, DEF or Verilog netlist")
    for label, path, _ in stages[:-1]:
        if path.suffix not in (".odb", ".def"):
            stop(f"stage {label}: {path} is not an ODB or DEF")

    # final database through hold_buffers.py's own loader
    sys.path.insert(0, str(pathlib.Path(__file__).parent))
    import hold_buffers

    loaded = argparse.Namespace(odb=None, def_file=None, verilog=None, lef=args.lef, top=args.top)
    setattr(loaded, {".odb": "odb", ".def": "def_file", ".v": "verilog"}[final.suffix], str(final))
    # Tech and design own the block, so both must live while it is read.
    tech, design = hold_buffers.load(loaded)
    block = design.getBlock()
    cells, spares = hold_cells(block, args.spare_prefix)
    final_names = {inst.getName() for inst in block.getInsts()}
    print(f"hold_breakdown: {spares} spare cells ({args.spare_prefix}*) left out, which are no hold cells")

    count, area = hold_buffers_count(final, args.lef, args.top, args.spare_prefix)
    total_area = sum(area_um2 for _, area_um2 in cells.values())
    if count != len(cells) or abs(area - total_area) > 1:
        stop(f"FAIL the breakdown has {len(cells)} hold cells of {total_area:.0f} um2, "
             f"hold_buffers.py counts {count} of {area} um2")

    # first stage that holds each cell
    owner = {}
    for label, path, _ in stages[:-1]:
        names = odb_instances(path) if path.suffix == ".odb" else def_components(path)
        for name in cells:
            if name not in owner and name in names:
                owner[name] = label
        print(f"hold_breakdown: stage {label}, {path.name}, {len(names)} cells")
    print(f"hold_breakdown: stage {stages[-1][0]}, {final.name}, {len(final_names)} cells")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "hold_cells.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cell", "master", "area_um2", "stage"])
        for name in sorted(cells):
            master, area_um2 = cells[name]
            writer.writerow([name, master, f"{area_um2:.4f}", owner.get(name, stages[-1][0])])
    print(f"hold_breakdown: {block.getName()} has {len(cells)} hold cells of {total_area:.0f} um2, "
          f"as hold_buffers.py counts, listed in {out / 'hold_cells.csv'}")


def read_rows(path, columns):
    if not pathlib.Path(path).is_file():
        stop(f"missing file {path}")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if rows and any(column not in rows[0] for column in columns):
        stop(f"{path} lacks the columns {', '.join(columns)}")
    return rows


def endpoint_kind(row, level):
    """Kind of an endpoint row of hold_breakdown.tcl, or None for one that no rule knows."""
    role, pin, reference = row["role"], row["pin"], row["ref_name"]
    if role == "port":
        return "output port"
    if reference == SRAM.get(level):
        return "SRAM input"
    if reference == PARTITION:
        return "partition input"
    if role == "clock_gate":
        return "gate enable" if pin == "GATE" else "other"
    if role != "register":
        return None
    if pin in ("SCD", "SI"):
        return "scan data"
    if pin != "D":
        return "other"
    if not row["gate"]:
        return "data without gate"
    gate = row["gate"] + "/"
    for group, pattern in GATE_GROUPS:
        if pattern.match(gate):
            return f"data behind gate: {group}"
    return "data behind gate: other gates"


def table(title, header, rows):
    widths = [max(len(str(line[index])) for line in [header, *rows]) for index in range(len(header))]
    print(f"\n{title}")
    for line in [header, *rows]:
        print("  " + "  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                               for index, (value, width) in enumerate(zip(line, widths))))


def write_csv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)


def report_step(args):
    stages = parse_stages(args.stages, ".")
    labels = [label for label, _, _ in stages]
    out = pathlib.Path(args.out)
    cells = {row["cell"]: row for row in read_rows(out / "hold_cells.csv", ["cell", "master", "area_um2", "stage"])}
    if not cells:
        stop(f"{args.level} has no hold cell to break down")
    strays = sorted({row["stage"] for row in cells.values()} - set(labels))
    if strays:
        stop(f"hold_cells.csv names stages that are not listed: {' '.join(strays)}")

    # endpoints of every mode and corner
    views = []
    for word in args.endpoints:
        match = re.fullmatch(r"(\w+):(\w+):(.+)", word)
        if not match or match.group(1) not in MODES or match.group(2) not in CORNERS:
            stop(f"endpoints '{word}' is not mode:corner:file")
        views.append(match.groups())
    if len({(mode, corner) for mode, corner, _ in views}) != len(views):
        stop("a mode and corner is given twice")
    reached = collections.defaultdict(list)
    for order, (mode, corner, path) in enumerate(views):
        rows = read_rows(path, ["cell", "endpoint", "instance", "ref_name", "pin", "role", "clock", "slack_ns", "gate"])
        seen = {row["cell"] for row in rows}
        if seen != set(cells):
            stop(f"{path} covers {len(seen & set(cells))} of the {len(cells)} hold cells and {len(seen - set(cells))} others")
        for row in rows:
            if row["endpoint"]:
                reached[row["cell"]].append((order, mode, corner, row))
    print(f"hold_breakdown: {args.level}, {len(cells)} hold cells, endpoints timed in "
          + ", ".join(f"{mode} {corner}" for mode, corner, _ in views))

    # binding endpoint of each cell: least slack over its endpoints, modes and corners
    findings = []
    binding = {}
    for name in sorted(cells):
        timed = [entry for entry in reached[name] if entry[3]["slack_ns"]]
        if not timed:
            untimed = sorted({entry[3]["endpoint"] for entry in reached[name]})
            findings.append(f"{name} protects no endpoint with a hold check"
                            + (f", it reaches only {' '.join(untimed[:5])}" if untimed else ""))
            continue
        order, mode, corner, row = min(timed, key=lambda entry: (float(entry[3]["slack_ns"]), entry[0]))
        kind = endpoint_kind(row, args.level)
        if kind is None:
            findings.append(f"{name} protects {row['endpoint']} ({row['ref_name']} pin {row['pin']}), which no kind knows")
            continue
        binding[name] = dict(mode=mode, corner=corner, clock=row["clock"] or "none", slack=float(row["slack_ns"]),
                             endpoint=row["endpoint"], kind=kind, gate=row["gate"])

    def area(names):
        return sum(float(cells[name]["area_um2"]) for name in names)

    def group(key):
        groups = collections.defaultdict(list)
        for name in binding:
            groups[key(name)].append(name)
        return groups

    # per stage
    by_stage = group(lambda name: cells[name]["stage"])
    stage_rows = []
    for label, path, repair in stages:
        names = by_stage.get(label, [])
        stage_rows.append([label, path.name, repair, len(names), f"{area(names):.0f}"])
    stage_rows.append(["total", "", "", len(binding), f"{area(binding):.0f}"])
    stage_header = ["stage", "database", "repairs", "cells", "area_um2"]

    # per mode, corner and capturing clock
    by_clock = group(lambda name: (binding[name]["mode"], binding[name]["corner"], binding[name]["clock"]))
    clock_rows = [[*key, len(by_clock[key]), f"{area(by_clock[key]):.0f}"]
                  for key in sorted(by_clock, key=lambda key: (MODES.index(key[0]), CORNERS.index(key[1]), key[2]))]
    clock_rows.append(["total", "", "", len(binding), f"{area(binding):.0f}"])
    clock_header = ["mode", "corner", "clock", "cells", "area_um2"]

    # per endpoint kind, with the slack of the endpoints that bind
    by_kind = group(lambda name: binding[name]["kind"])
    kind_rows = []
    for kind in KINDS:
        names = by_kind.get(kind, [])
        if not names:
            continue
        slacks = {binding[name]["endpoint"]: binding[name]["slack"] for name in names}
        kind_rows.append([kind, len(names), f"{area(names):.0f}", len(slacks),
                          f"{sum(slacks.values()) / len(slacks):.3f}", f"{min(slacks.values()):.3f}"])
    kind_rows.append(["total", len(binding), f"{area(binding):.0f}", len({entry["endpoint"] for entry in binding.values()}), "", ""])
    kind_header = ["kind", "cells", "area_um2", "endpoints", "mean_slack_ns", "worst_slack_ns"]

    # kind against stage, in cells
    cross_rows = []
    for kind in KINDS:
        names = by_kind.get(kind, [])
        if names:
            counts = collections.Counter(cells[name]["stage"] for name in names)
            cross_rows.append([kind, *[counts.get(label, 0) for label in labels], len(names)])
    cross_rows.append(["total", *[len(by_stage.get(label, [])) for label in labels], len(binding)])
    cross_header = ["kind", *labels, "total"]

    # per cell
    cell_rows = [[name, cells[name]["master"], cells[name]["area_um2"], cells[name]["stage"], entry["mode"], entry["corner"],
                  entry["clock"], f"{entry['slack']:.4f}", entry["kind"], entry["endpoint"], entry["gate"]]
                 for name, entry in sorted(binding.items())]

    for totals in (stage_rows[-1][3], clock_rows[-1][3], kind_rows[-1][1], cross_rows[-1][-1]):
        if totals != len(binding):
            stop(f"a table adds up to {totals} cells against {len(binding)}")

    write_csv(out / "by_stage.csv", stage_header, stage_rows)
    write_csv(out / "by_clock.csv", clock_header, clock_rows)
    write_csv(out / "by_kind.csv", kind_header, kind_rows)
    write_csv(out / "kind_by_stage.csv", cross_header, cross_rows)
    write_csv(out / "cells.csv", ["cell", "master", "area_um2", "stage", "mode", "corner", "clock", "slack_ns", "kind", "endpoint", "gate"],
              cell_rows)
    table("hold cells by stage", stage_header, stage_rows)
    table("hold cells by binding mode, corner and capturing clock", clock_header, clock_rows)
    table("hold cells by endpoint kind, slack at the endpoints that bind", kind_header, kind_rows)
    table("hold cells by endpoint kind and stage", cross_header, cross_rows)
    print(f"\nhold_breakdown: tables in {out}")

    if findings:
        for finding in findings:
            print(f"hold_breakdown: {finding}")
        stop(f"FAIL {len(findings)} of {len(cells)} hold cells are not broken down")
    print(f"hold_breakdown: {args.level} PASS, {len(binding)} hold cells of {area(binding):.0f} um2 broken down")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    cells = steps.add_parser("cells")
    cells.add_argument("--stages", required=True)
    cells.add_argument("--results", default=".")
    cells.add_argument("--lef", nargs="*", default=[])
    cells.add_argument("--top")
    cells.add_argument("--spare-prefix", default="spare_")
    cells.add_argument("--out", required=True)
    report = steps.add_parser("report")
    report.add_argument("level")
    report.add_argument("--stages", required=True)
    report.add_argument("--endpoints", nargs="+", required=True)
    report.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "cells":
        cells_step(args)
    else:
        report_step(args)


if __name__ == "__main__":
    main()
