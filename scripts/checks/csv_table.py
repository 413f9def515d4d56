#!/usr/bin/env python3
"""RST list-tables for the integration notes from the own checks' CSV files.

    csv_table.py hold CSV...            hold slack by clock domain (make hold-by-domain)
    csv_table.py ports CSV CONFIG...    port budgets (make port-budgets), with the outside
                                        delays of the sign-off configuration's [[timing.port]]

A CSV without the columns that its table needs, or a port group that no
[[timing.port]] entry names, stops the script.
"""

import csv
import fnmatch
import pathlib
import sys
import tomllib

COLUMNS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
# a port of each group, to find the group's entry in the configuration
SAMPLE = {"adc": "adc0_data[0]", "row": "row_valid", "tile": "tile_valid", "spec": "spec_valid",
          "synth": "synth_req", "reg": "reg_req", "scan": "scan_in[0]", "other": None,
          "test": None, "resets": None}


def stop(words):
    print(f"csv_table: {words}")
    sys.exit(1)


def rows_of(path, needed):
    if not pathlib.Path(path).is_file():
        stop(f"missing file {path}")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or any(column not in rows[0] for column in needed):
        stop(f"{path} lacks the columns {', '.join(needed)}")
    return rows


def table(header, body, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def hold(paths):
    figures = {}
    order = []
    for path in paths:
        for row in rows_of(path, ["level", "mode", "corner", "clock", "worst_hold_ns", "failing_endpoints"]):
            level = {"sacc_channel": "channel", "sacc_top": "top, flat", "sacc_top views": "top, views"}.get(row["level"], row["level"])
            key = (level, row["clock"])
            if key not in order:
                order.append(key)
            value = row["worst_hold_ns"]
            if row["failing_endpoints"] != "0":
                value += f" ({row['failing_endpoints']} failing)"
            figures[(key, row["mode"], row["corner"])] = value
    body = [[level, clock] + [figures.get(((level, clock), mode, corner), "no clock") for mode, corner in COLUMNS]
            for level, clock in sorted(order, key=lambda key: (["channel", "top, views", "top, flat"].index(key[0])
                                                                if key[0] in ("channel", "top, views", "top, flat") else 9, key[1]))]
    header = ["level", "capturing clock"] + [f"{mode} {corner}, ns" for mode, corner in COLUMNS]
    return table(header, body, [14, 14, 18, 18, 18, 18])


def outside(entries, group, direction):
    sample = SAMPLE.get(group)
    if sample is None:
        return "-"
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "func" not in entry.get("modes", ["func"]):
            continue
        bus = sample.split("[")[0]
        if any(fnmatch.fnmatchcase(sample, name) or name == bus for name in names) and ("input_ns" in entry or "output_ns" in entry):
            side = f"{direction}_ns"
            if side not in entry:
                continue
            text = f"{entry[side][0]:g} to {entry[side][1]:g} ns"
            if entry.get("against") == "pin":
                text += " against the clock at the pin"
            return text
    stop(f"no [[timing.port]] entry gives {sample} a {direction} delay in func")


def ports(path, configs):
    entries = []
    for config in configs:
        if not pathlib.Path(config).is_file():
            stop(f"missing file {config}")
        entries += tomllib.loads(pathlib.Path(config).read_text()).get("timing", {}).get("port", [])
    figures = {}
    order = []
    for row in rows_of(path, ["mode", "corner", "ports", "direction", "count", "worst_setup_ns", "worst_hold_ns"]):
        key = (row["ports"], row["direction"], row["count"])
        if (key[0], key[1]) not in [(k[0], k[1]) for k in order]:
            order.append(key)
        figures[(key[0], key[1], row["mode"], row["corner"])] = (row["worst_setup_ns"], row["worst_hold_ns"])
    body = []
    for group, direction, count in order:
        cells = [f"{group} {direction}s ({count})", outside(entries, group, direction)]
        for mode in ("func", "shift"):
            setup = figures.get((group, direction, mode, "slow"), ("-", "-"))[0]
            held = figures.get((group, direction, mode, "fast"), ("-", "-"))[1]
            cells.append(f"{setup} / {held}")
        body.append(cells)
    header = ["ports", "outside delay in func (the specification's)", "func: setup slow / hold fast, ns",
              "shift: setup slow / hold fast, ns"]
    return table(header, body, [22, 30, 24, 24])


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("hold", "ports"):
        stop("usage: csv_table.py hold CSV... | ports CSV CONFIG...")
    if sys.argv[1] == "hold":
        print(hold(sys.argv[2:]))
    else:
        print(ports(sys.argv[2], sys.argv[3:]))


if __name__ == "__main__":
    main()
