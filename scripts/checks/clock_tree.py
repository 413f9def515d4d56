#!/usr/bin/env python3
"""Clock insertion delay, skew and clock-pin slew of a level, in both modes and at both corners."""

import argparse
import fnmatch
import os
import pathlib
import shutil
import subprocess
import sys

PROJECT = pathlib.Path(__file__).resolve().parents[2]
SECONDS = 3600

# Limits in ns by clock: insertion, skew across the block, skew inside a partition
LIMITS = {"clk_core": (5.1, 0.8, 0.5), "adc_clk*": (2.7, 0.5, 0.5)}
PARTITIONS = {"sacc_channel"}

CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C.lib"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C.lib"),
}


def stop(words):
    print(f"clock_tree: {words}")
    sys.exit(1)


def limits_of(clock):
    for pattern, figures in LIMITS.items():
        if fnmatch.fnmatch(clock, pattern):
            return figures
    return None


def session(args, mode, sdc, corner, out):
    """One openroad run on a database, or one sta run on netlists; returns its CLOCK_TREE lines split into words."""
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2"
    sram = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    cells, memory_suffix = CORNERS[corner]
    liberty = [kit / "lib" / cells] + [sram / "lib" / f"{name}_{memory_suffix}" for name in
                                       ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")]
    for entry in args.liberty:
        fields = entry.split(":")
        if len(fields) == 2:
            fields.insert(0, mode)
        if len(fields) != 3:
            stop(f"--liberty {entry} is neither CORNER:FILE nor MODE:CORNER:FILE")
        if fields[0] == mode and fields[1] == corner:
            liberty.append(pathlib.Path(fields[2]))
    for path in liberty:
        if not path.is_file():
            stop(f"missing Liberty {path}")
    env = dict(os.environ, CLOCK_TREE_LIBERTY=" ".join(map(str, liberty)), CLOCK_TREE_SDC=str(sdc))
    if args.odb:
        env["CLOCK_TREE_ODB"] = args.odb
    else:
        env["CLOCK_TREE_VERILOG"] = " ".join(args.verilog)
        env["CLOCK_TREE_TOP"] = args.level
    spefs = [entry.split(":")[1:] for entry in args.spef if entry.split(":")[0] == corner]
    env["CLOCK_TREE_SPEF"] = " ".join("{" + " ".join(entry) + "}" for entry in spefs)

    log = out / f"{mode}_{corner}.log"
    # Netlists go to sta, which keeps a partition's instance as hierarchy, so
    # that its SPEF can be read under the instance's name.
    tool = "openroad" if args.odb else "sta"
    command = [tool, "-no_init", "-no_splash", "-threads", "3", "-exit", str(PROJECT / "scripts" / "checks" / "clock_tree.tcl")]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=SECONDS)
    except subprocess.TimeoutExpired:
        stop(f"{mode} at {corner} ran past {SECONDS} s")
    log.write_text(result.stdout + result.stderr)
    lines = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("CLOCK_TREE ")]
    if result.returncode != 0 or ["done"] not in lines:
        print("\n".join((result.stdout + result.stderr).splitlines()[-10:]))
        stop(f"{tool} stopped in {mode} at {corner} (status {result.returncode}), see {log}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database after clock tree synthesis")
    source.add_argument("--verilog", nargs="+", help="netlists, the level's and those of its blocks")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER:FILE or MODE:CORNER:FILE, such as a block's timing view")
    parser.add_argument("--spef", action="append", default=[], help="CORNER:FILE or CORNER:FILE:INSTANCE")
    parser.add_argument("--sdc", action="append", default=[], help="MODE:FILE, in place of constraints/LEVEL.MODE.sdc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tool = "openroad" if args.odb else "sta"
    if shutil.which(tool) is None:
        stop(f"{tool} is not installed")
    for path in [args.odb, *(args.verilog or []), *(entry.split(":")[1] for entry in args.spef)]:
        if path and not pathlib.Path(path).is_file():
            stop(f"missing file {path}")
    modes = {mode: PROJECT / "constraints" / f"{args.level}.{mode}.sdc" for mode in ("func", "shift")}
    if args.sdc:
        modes = {entry.split(":")[0]: pathlib.Path(entry.split(":")[1]) for entry in args.sdc}
    for sdc in modes.values():
        if not sdc.is_file():
            stop(f"missing constraints {sdc}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    rows = []
    misses = []
    for mode, sdc in modes.items():
        for corner in CORNERS:
            lines = session(args, mode, sdc, corner, out)
            slews = {}
            parasitics = None
            for words in lines:
                if words[0] == "parasitics" and len(words) == 2:
                    parasitics = words[1]
                elif words[0] == "inside" and len(words) == 4:
                    if corner == "slow" and mode == next(iter(modes)):
                        print(f"{words[1]} stands for registers {words[2]} to {words[3]} ns behind the pin (timing view)")
                elif words[0] == "sinks" and len(words) == 4 and words[3] == "0":
                    misses.append(f"{mode} {corner}: clock {words[1]} reaches no sink")
                elif words[0] == "sinks" and len(words) == 8:
                    clock, group, count = words[1], words[2], int(words[3])
                    earliest, latest = float(words[4]), float(words[5])
                    figures = limits_of(clock)
                    skew = latest - earliest
                    verdict = "-"
                    if figures:
                        insertion_limit, block_skew, partition_skew = figures
                        partition = group != "all" or args.level in PARTITIONS
                        skew_limit = partition_skew if partition else block_skew
                        verdict = "pass"
                        if group == "all" and latest > insertion_limit:
                            verdict = "FAIL"
                            misses.append(f"{mode} {corner}: {clock} insertion {latest:.3f} ns at {words[7]}, "
                                          f"over {insertion_limit} ns")
                        if skew > skew_limit:
                            verdict = "FAIL"
                            misses.append(f"{mode} {corner}: {clock} skew {skew:.3f} ns in {group} "
                                          f"({words[6]} to {words[7]}), over {skew_limit} ns")
                        verdict += f" ({insertion_limit:g}, {skew_limit:g})"
                    rows.append((mode, corner, clock, group, count, earliest, latest, skew, verdict))
                elif words[0] == "slew" and len(words) == 5:
                    clock, pin, slew, limit = words[1], words[2], float(words[3]), words[4]
                    worst, worst_pin, _, over = slews.get(clock, (0.0, "", limit, 0))
                    if limit != "none" and slew > float(limit):
                        over += 1
                    if slew > worst:
                        worst, worst_pin = slew, pin
                    slews[clock] = (worst, worst_pin, limit, over)
                elif words[0] == "unreached" and len(words) == 2:
                    if words[1] != "0":
                        stop(f"{mode} at {corner}: the walk down the trees missed {words[1]} sinks")
                elif words[0] == "error":
                    stop(f"{mode} at {corner}: {' '.join(words[1:])}")
                elif words != ["done"]:
                    stop(f"unparsed line from {mode} at {corner}: {' '.join(words)}")
            if parasitics is None:
                stop(f"{mode} at {corner} names no parasitics")
            if parasitics == "none":
                misses.append(f"{mode} {corner}: no parasitics, so wires count as ideal")
            for clock, (slew, pin, limit, over) in sorted(slews.items()):
                print(f"{mode:5s} {corner:4s} {clock:9s} slowest clock pin {pin} at {slew:.3f} ns, limit {limit}")
                if over:
                    misses.append(f"{mode} {corner}: {over} pins of {clock}'s tree over {limit} ns, worst {pin} at {slew:.3f} ns")

    print(f"{'mode':5s} {'corner':6s} {'clock':9s} {'group':8s} {'sinks':>6s} {'min':>6s} {'max':>6s} {'skew':>6s}  verdict (limits)")
    for mode, corner, clock, group, count, earliest, latest, skew, verdict in rows:
        print(f"{mode:5s} {corner:6s} {clock:9s} {group:8s} {count:6d} {earliest:6.3f} {latest:6.3f} {skew:6.3f}  {verdict}")
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        stop(f"FAIL {len(misses)} misses")
    print("clock_tree: PASS")


if __name__ == "__main__":
    main()
