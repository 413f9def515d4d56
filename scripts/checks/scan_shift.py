#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a level's netlist in Verilator."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

import spares

PROJECT = pathlib.Path(__file__).resolve().parents[2]
CHECKS = PROJECT / "scripts" / "checks"
MAX_FLOPS = 500
PATTERN_BITS = 64
SHIFT_PERIOD_NS = 50
SECONDS = 3600
THREADS = 3


def stop(words):
    print(f"scan_shift: {words}")
    sys.exit(1)


def run(command, log, seconds=SECONDS):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} ran past {seconds} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
        stop(f"{command[0]} failed with status {result.returncode}, see {log}")
    return result.stdout


def write_netlist(database, netlist):
    if not pathlib.Path(database).is_file():
        stop(f"no database {database}")
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], netlist.with_suffix(".log"))
    return netlist


def read_report(path):
    """Chain lengths by scan port number, from scan_stitch.tcl's report."""
    if not path.is_file():
        stop(f"no chain report {path}")
    lengths = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"scan_in\[(\d+)\] (\d+) flops ", line)
        if match is None:
            stop(f"unparsed line in {path}: {line}")
        lengths[int(match[1])] = int(match[2])
    if not lengths:
        stop(f"{path} lists no chain")
    return lengths


def read_ports(netlist, module):
    """Direction and width of each port of a module in a flat Verilog netlist."""
    text = netlist.read_text()
    start = re.search(rf"^module {module}\s*\(", text, re.MULTILINE)
    if start is None:
        stop(f"{netlist} holds no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                                 body, re.MULTILINE):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    for name in ("clk_core", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            stop(f"module {module} has no port {name}")
    return ports


def spare_flops(netlist, prefix):
    """Spare flops of a flat netlist, and those of them whose scan data comes from anything but a spare tie."""
    found, strays = 0, []
    for name, pins in re.findall(rf"^\s*sg13g2_sdf\w+\s+\\?({re.escape(prefix)}[^\s(]*)\s*\((.*?)\);",
                                 netlist.read_text(), re.MULTILINE | re.DOTALL):
        found += 1
        scan_data = re.search(r"\.SCD\(\s*(\S*?)\s*\)", pins)
        net = scan_data[1].lstrip("\\") if scan_data else ""
        if spares.tie_net(net, prefix) is None:
            strays.append((name, net or "nothing"))
    return found, strays


# Zeros, an alternating run and its complement, one cycle later on each chain
# so that crossed chains show. The run must match the testbench's driven().
def pattern(chain, flush):
    start = flush + chain
    return [0] * start + [1, 0] * (PATTERN_BITS // 2) + [0, 1] * (PATTERN_BITS // 2)


def testbench(module, ports, cycles, flush):
    chains = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, width) in ports.items():
        # Resets are held inactive in shift, and every other input is 0.
        value = f"{width}'h0"
        if name.endswith("_rst_n"):
            value = f"{{{width}{{1'b1}}}}"
        elif name in ("test_mode", "scan_en"):
            value = "1'b1"
        lines.append(f"    logic [{width - 1}:0] {name} = {value};")
        connections.append(f".{name}({name})")
    lines += [
        f"    {module} dut ({', '.join(connections)});",
        f"    always #{SHIFT_PERIOD_NS / 2} clk_core = !clk_core;",
        f"    logic [{chains - 1}:0] captured [{cycles}];",
        "    function automatic logic driven(int chain, int cycle);",
        f"        int start = {flush} + chain;",
        "        if (cycle < start) return 1'b0;",
        f"        if (cycle < start + {PATTERN_BITS}) return 1'((cycle - start + 1) % 2);",
        f"        if (cycle < start + {2 * PATTERN_BITS}) return 1'((cycle - start) % 2);",
        "        return 1'b0;",
        "    endfunction",
        "    initial begin",
        f"        for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "            @(negedge clk_core);",
        "            captured[cycle] = scan_out;",
        f"            for (int chain = 0; chain < {chains}; chain++) scan_in[chain] = driven(chain, cycle);",
        "        end",
        f"        for (int chain = 0; chain < {chains}; chain++) begin",
        "            $write(\"CHAIN %0d \", chain);",
        f"            for (int cycle = 0; cycle < {cycles}; cycle++) $write(\"%b\", captured[cycle][chain]);",
        "            $write(\"\\n\");",
        "        end",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def measured_length(seen, sent, longest):
    """The one delay at which scan_out repeats scan_in, once the chain is flushed."""
    fits = [delay for delay in range(longest + 1)
            if all(seen[cycle] == sent[cycle - delay] for cycle in range(longest, len(seen)))]
    return fits[0] if len(fits) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--chains", required=True, help="the level's chain report")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database with stitched chains")
    source.add_argument("--netlist", help="Verilog netlist with stitched chains")
    # At the top, scan ports 6N to 6N+5 pass straight to u_chanN's ports 0 to 5.
    parser.add_argument("--block-odb", action="append", default=[])
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--block-chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare-prefix", default=spares.PREFIX)
    args = parser.parse_args()

    for tool in ["verilator", "yosys"] + (["openroad"] if args.odb or args.block_odb else []):
        if shutil.which(tool) is None:
            stop(f"{tool} is not installed")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2"
    sram = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    liberty = kit / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    memories = sorted(sram.glob("RM_IHPSG13_*P_512x32_c2_bm_bist_typ_1p20V_25C.lib"))
    for path in [liberty, CHECKS / "clock_cells.v", *map(pathlib.Path, args.block_netlist + args.block_odb)]:
        if not path.is_file():
            stop(f"missing file {path}")
    if len(memories) != 2:
        stop(f"no SRAM Liberty in {sram}")

    # netlists
    if args.odb:
        netlist = write_netlist(args.odb, out / f"{args.level}.v")
    else:
        netlist = pathlib.Path(args.netlist)
        if not netlist.is_file():
            stop(f"no netlist {netlist}")
    for number, database in enumerate(args.block_odb):
        args.block_netlist.append(str(write_netlist(database, out / f"block{number}.v")))
    ports = read_ports(netlist, args.level)
    spare_count, strays = spare_flops(netlist, args.spare_prefix)

    # expected lengths, every scan port in a chain
    lengths = read_report(pathlib.Path(args.chains))
    if args.block_chains:
        block = read_report(pathlib.Path(args.block_chains))
        for port in range(ports["scan_in"][1]):
            if port not in lengths and port % len(block) in block:
                lengths[port] = block[port % len(block)]
    chains = ports["scan_in"][1]
    if sorted(lengths) != list(range(chains)):
        stop(f"the chain reports give ports {sorted(lengths)}, but {args.level} has scan_in[{chains - 1}:0]")

    # cell models: the kit's Liberty functions, with the clock gate written out
    models = out / "cell_models.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; read_verilog -overwrite {CHECKS / 'clock_cells.v'}; "
         f"proc; write_verilog -noattr {models}"], out / "cell_models.log")
    stubs = out / "memory_stubs.v"
    run(["yosys", "-q", "-p", " ".join(f"read_liberty -lib {path};" for path in memories) +
         f" write_verilog -blackboxes -noattr {stubs}"], out / "memory_stubs.log")

    # testbench, build and run
    flush = max(lengths.values()) + 16
    cycles = flush + chains + 2 * PATTERN_BITS + flush
    bench = out / "scan_shift_tb.sv"
    bench.write_text(testbench(args.level, ports, cycles, flush))
    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--top-module", "scan_shift_tb", "-j", str(THREADS), "--build-jobs", str(THREADS), "--Mdir", str(objects),
         "-o", "scan_shift", str(models), str(stubs), str(netlist), *args.block_netlist, str(bench)],
        out / "verilator.log")
    output = run([str(objects / "scan_shift")], out / "simulation.log")

    # judgement
    seen = {}
    for line in output.splitlines():
        match = re.fullmatch(r"CHAIN (\d+) ([01]+)", line.strip())
        if match:
            seen[int(match[1])] = [int(bit) for bit in match[2]]
        elif line.strip() and not line.startswith("- ") and "$finish" not in line:
            stop(f"unparsed simulation line: {line}")
    failures = 0
    for chain in range(chains):
        if len(seen.get(chain, [])) != cycles:
            stop(f"the simulation gave no full record of scan_out[{chain}]")
        length = measured_length(seen[chain], pattern(chain, flush) + [0] * cycles, flush)
        expected = lengths[chain]
        if length is None:
            verdict = f"FAIL, the pattern never came out whole ({sum(seen[chain])} ones seen)"
        elif length != expected:
            verdict = f"FAIL, came out after {length} cycles"
        elif length > MAX_FLOPS:
            verdict = f"FAIL, over the limit of {MAX_FLOPS} flops"
        else:
            verdict = f"PASS, came out after {length} cycles"
        failures += not verdict.startswith("PASS")
        print(f"chain {chain:2d}: {expected:3d} flops in the report, {verdict}")
    # Spare flops take no clock and keep their scan pins tied, so they are
    # on no chain and the shift does not see them.
    print(f"scan_shift: {spare_count - len(strays)} of {spare_count} spare flops ({args.spare_prefix}*) on no chain, as planned")
    for name, net in strays:
        print(f"scan_shift: FAIL spare flop {name} takes its scan data from {net}, not from a spare tie")
    if failures:
        stop(f"FAIL {failures} of {chains} chains")
    if strays:
        stop(f"FAIL {len(strays)} spare flops are stitched")
    print(f"scan_shift: PASS, {chains} chains of {min(lengths.values())} to {max(lengths.values())} flops")


if __name__ == "__main__":
    main()
