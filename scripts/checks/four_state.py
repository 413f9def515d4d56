#!/usr/bin/env python3
"""Runs four_state_tb.sv on a design's RTL in Icarus and fails on any X or Z output."""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

PROJECT = pathlib.Path(__file__).resolve().parents[2]
CHECKS = PROJECT / "scripts" / "checks"
SECONDS = 600


def stop(words):
    print(f"four_state: {words}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(PROJECT / "designs" / "sacc_top.json"))
    parser.add_argument("--out", default=str(PROJECT / "build" / "checks" / "four_state"))
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not installed")
    design_path = pathlib.Path(args.design)
    if not design_path.is_file():
        stop(f"no design description {design_path}")
    design = json.loads(design_path.read_text())
    if design.get("top") != "sacc_top":
        stop(f"{design_path} describes {design.get('top')}, not sacc_top")

    # SRAM models from the kit, clock cells from this folder
    sram = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [sram / f"{name}.v" for name in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
                                              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
                                              "RM_IHPSG13_1P_core_behavioral_bm_bist")]
    sources = models + [CHECKS / "clock_cells.v"] + [PROJECT / name for name in design["files"]]
    sources.append(CHECKS / "four_state_tb.sv")
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        stop(f"missing source {missing[0]}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    image = out / "four_state.vvp"
    image.unlink(missing_ok=True)
    includes = [f"-I{PROJECT / folder}" for folder in design.get("inc", [])]
    compile_run = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image), *includes,
                                  *map(str, sources)], capture_output=True, text=True)
    (out / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0 or not image.is_file():
        errors = [line for line in compile_run.stderr.splitlines() if ": error:" in line or ": sorry:" in line and "constant selects" not in line]
        print("\n".join(errors[:20]))
        stop(f"Icarus could not compile the design ({len(errors)} errors, see {out / 'compile.log'})")

    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=SECONDS)
    except subprocess.TimeoutExpired:
        stop(f"the simulation ran past {SECONDS} s")
    (out / "run.log").write_text(run.stdout + run.stderr)

    # The summary must be there, and an assertion or simulator error fails the run.
    summary = None
    unknown_lines = []
    for line in run.stdout.splitlines():
        if line.startswith("UNKNOWN "):
            unknown_lines.append(line)
        elif line.startswith("FOUR_STATE "):
            summary = re.fullmatch(r"FOUR_STATE cycles (\d+) outputs (\d+) unknown (\d+)", line)
            if summary is None:
                stop(f"unparsed summary: {line}")
        elif line.startswith("OUTPUT ") or line.startswith("reset ") or line.startswith("every reset"):
            print(line)
    assertions = [line for line in (run.stdout + run.stderr).splitlines() if "ERROR" in line]
    for line in unknown_lines + assertions:
        print(line)
    if summary is None:
        stop(f"the simulation ended without its summary (exit {run.returncode}, see {out / 'run.log'})")
    cycles, outputs, unknown = map(int, summary.groups())
    print(f"four_state: {outputs} single-bit outputs checked on {cycles} core cycles after reset, {unknown} unknown")
    if run.returncode != 0 or assertions:
        stop(f"the simulation failed (exit {run.returncode}, {len(assertions)} error lines)")
    if unknown:
        stop(f"FAIL {unknown} unknown output values after reset")
    print("four_state: PASS")


if __name__ == "__main__":
    main()
