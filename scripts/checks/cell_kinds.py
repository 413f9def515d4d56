#!/usr/bin/env python3
"""Placed cells of a level by kind, from its routed DEF against its synthesized netlist.

The DEF is read rather than the routed netlist, which leaves out the antenna
diodes. A cell of the routed DEF whose name the synthesized netlist holds is
logic from synthesis: with the same cell, resized to another drive of the
same function, or swapped for its scan twin. Every other cell is put in a
kind by the name that the tool or script that added it gives, and a name
that no rule knows stops the report, since the table would not add up.
Fill, decap and tap cells are physical only and are counted apart; the
sign-off command's placed count leaves them out as well. Spare cells are a
kind of their own, whatever their master, and a spare whose name or master
is outside the spare-cell convention matches no rule.
"""

import argparse
import pathlib
import re
import sys

import spares

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
SIZE = re.compile(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M | re.S)

# (kind, what adds it, pattern on the cell name, pattern on the master); first match wins
RULES = [
    ("hold cells", "hold repair (repair_timing -hold)", r"hold\d+$", None),
    ("clock tree: tree builder", "clock_tree_synthesis buffers and dummy loads", r"(clkbuf_|clkload\d)", None),
    ("clock tree: scripted", "the project's clock scripts: trunk, H, taps, balance pads, ADC entry trees",
     r"(clock_|adc_\w*clock|clk_core_band)", None),
    ("port buffers", "buffer_ports and the project's port and scan-port buffers",
     r"((input|output)\d+$|port_buffer_|scan_(in|out)_buffer_)", None),
    ("strip buffers", "the channel's SRAM strip buffers and splits (strip_buffers.tcl)", r"strip_(buffer|split)_", None),
    ("repair: fanout", "repair_design, fanout over 8", r"fanout\d+$", None),
    ("repair: long wires", "repair_design, wire length, slew and capacitance",
     r"(wire\d+$|load_slew\d+$|max_length\d+$|max_cap\d+$)", None),
    ("repair: timing buffers", "repair_timing rebuffering and splits", r"(rebuffer\d+$|split\d+$)", None),
    ("antenna diodes", "antenna repair", None, r"sg13g2_antennanp"),
    ("tie cells", "tie insertion", None, r"sg13g2_tie"),
]
PHYSICAL = re.compile(r"sg13g2_(fill|decap)|sg13g2_.*tap")


KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "reg", "endmodule"}


def instances(path, top):
    """Leaf cells of module TOP by their full names, through any hierarchy."""
    text = pathlib.Path(path).read_text()
    modules = {}
    for body in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.M | re.S):
        modules[body.group(1).lstrip("\\")] = [(master.lstrip("\\"), name.lstrip("\\")) for master, name in INSTANCE.findall(body.group(2))
                                              if master not in KEYWORDS]
    if top not in modules:
        print(f"cell_kinds: {path} has no module {top}")
        sys.exit(1)
    found = {}

    def expand(module, prefix, depth):
        if depth > 20:
            print(f"cell_kinds: hierarchy of {top} deeper than 20")
            sys.exit(1)
        for master, name in modules[module]:
            if master in modules:
                expand(master, f"{prefix}{name}/", depth + 1)
            else:
                found[prefix + name] = master

    expand(top, "", 0)
    return found


def components(path):
    """Cells of a DEF's COMPONENTS section by name, with DEF escapes removed."""
    text = pathlib.Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print(f"cell_kinds: {path} has no COMPONENTS section")
        sys.exit(1)
    found = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        found[name.replace("\\", "")] = master
    if len(found) != int(section.group(1)):
        print(f"cell_kinds: {path} declares {section.group(1)} components and lists {len(found)}")
        sys.exit(1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--routed", required=True, help="the routed DEF (6_final.def)")
    parser.add_argument("--synth", required=True, help="the synthesized netlist (1_2_yosys.v)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the areas")
    parser.add_argument("--csv", help="write the table here as well")
    parser.add_argument("--spare-prefix", default=spares.PREFIX)
    args = parser.parse_args()

    for path in [args.routed, args.synth, *args.lef]:
        if not pathlib.Path(path).is_file():
            print(f"cell_kinds: missing file {path}")
            sys.exit(1)
    sizes = {}
    for lef in args.lef:
        for name, width, height in SIZE.findall(pathlib.Path(lef).read_text()):
            sizes[name] = float(width) * float(height)
    routed = components(args.routed)
    synth = instances(args.synth, args.level)
    if not routed or not synth:
        print("cell_kinds: a netlist holds no cell instance")
        sys.exit(1)

    table = {}
    unknown = []
    for name, master in routed.items():
        if master.startswith("RM_") or master == "sacc_channel":
            kind, source = "macros", "the plan"
        elif PHYSICAL.match(master):
            kind, source = "physical only (not placed cells)", "fill, decap and tap insertion"
        elif name.startswith(args.spare_prefix):
            spare = spares.parse(name, args.spare_prefix)
            if spare is None or spares.MASTERS[spare[1]] != master:
                unknown.append(f"{name} ({master})")
                continue
            kind, source = "spare cells", "spare-cell insertion after global placement"
        elif name in synth:
            before = synth[name]
            if before == master:
                kind, source = "logic from synthesis", "synthesis, cell kept"
            elif master.startswith("sg13g2_sdf") and before.startswith("sg13g2_df"):
                kind, source = "logic from synthesis: scan swap", "scan_replace, flop to its scan twin"
            else:
                kind, source = "logic from synthesis: resized", "repair_design and repair_timing, another drive"
        else:
            for rule_kind, rule_source, name_rule, master_rule in RULES:
                base = name.split("/")[-1]
                if (name_rule and (re.match(name_rule, name) or re.match(name_rule, base))) or \
                        (master_rule and master.startswith(master_rule)):
                    kind, source = rule_kind, rule_source
                    break
            else:
                unknown.append(f"{name} ({master})")
                continue
        count, area, _ = table.get(kind, (0, 0.0, source))
        if master not in sizes and not master.startswith("sacc_channel"):
            print(f"cell_kinds: no LEF size for {master}")
            sys.exit(1)
        table[kind] = (count + 1, area + sizes.get(master, 0.0), source)

    if unknown:
        print(f"cell_kinds: {len(unknown)} cells match no rule, such as {', '.join(unknown[:5])}")
        sys.exit(1)

    placed = sum(count for kind, (count, _, _) in table.items() if kind not in ("macros", "physical only (not placed cells)"))
    cell_area = sum(area for kind, (_, area, _) in table.items() if kind not in ("macros", "physical only (not placed cells)"))
    order = ["logic from synthesis", "logic from synthesis: resized", "logic from synthesis: scan swap"] + \
        [rule[0] for rule in RULES] + ["spare cells", "macros", "physical only (not placed cells)"]
    rows = []
    print(f"{args.level}: {len(synth)} cells in the synthesized netlist, {placed} placed standard cells")
    print(f"{'kind':36s} {'cells':>7s} {'share':>6s} {'area um2':>10s}  added by")
    for kind in order:
        if kind not in table:
            continue
        count, area, source = table[kind]
        share = f"{100.0 * count / placed:5.1f}%" if kind not in ("macros", "physical only (not placed cells)") else "-"
        print(f"{kind:36s} {count:7d} {share:>6s} {area:10.0f}  {source}")
        rows.append(f"{args.level},{kind},{count},{area:.0f},{source}")
    print(f"{'placed standard cells':36s} {placed:7d} {'100%':>6s} {cell_area:10.0f}")
    if args.csv:
        pathlib.Path(args.csv).write_text("level,kind,cells,area_um2,added_by\n" + "\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
