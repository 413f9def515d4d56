#!/usr/bin/env python3
"""Writes designs/sacc_channel.json and designs/sacc_top.json (generated files; edit this script, not them)."""

import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent

wrappers = ["rtl/bit_synchronizer.sv", "rtl/reset_synchronizer.sv", "rtl/clock_gate.sv", "rtl/clock_mux.sv"]
channel_units = ["rtl/sram_2p_512x32.sv", "rtl/chan_adc_capture.sv", "rtl/chan_sample_fifo.sv", "rtl/chan_trace_ctrl.sv",
                 "rtl/chan_binner.sv", "rtl/chan_accum_lane.sv", "rtl/chan_readout.sv", "rtl/chan_csr.sv", "rtl/sacc_channel.sv"]
top_units = ["rtl/sram_1p_512x32.sv", "rtl/top_cfg_port.sv", "rtl/top_csr.sv", "rtl/top_sequencer.sv", "rtl/top_row_arbiter.sv",
             "rtl/top_corner_turn_reorder.sv", "rtl/top_corner_turn.sv", "rtl/sacc_top.sv"]
bench_files = ["tb/sacc_tb_pkg.sv", "tb/adc_source.sv", "tb/reg_port_driver.sv", "tb/synth_model.sv", "tb/tile_source.sv",
               "tb/row_sink.sv", "tb/spectrum_sink.sv", "tb/sacc_tb.sv"]
runs = ["+test=workload", "+test=tiles", "+test=bins", "+test=saturation", "+test=backpressure", "+test=overflow",
        "+test=resets +seed=1", "+test=resets +seed=2", "+test=adc_reset", "+test=crossing", "+test=cfg_reset", "+test=registers"]
data = sorted(str(path.relative_to(root)) for path in (root / "tests/cases").glob("*.hex"))
spec = ["doc/plan.rst", "doc/interface.rst"]
lineage = {"kind": "own", "documents": []}


def clock(port, period):
    return {"port": port, "period_ns": period, "target_ns": period}


def reset(port):
    return {"port": port, "active": "low", "sync": False}


def flow(level):
    return {"config": f"flow/{level}/config.mk", "sdc": [f"constraints/{level}.func.sdc", f"constraints/{level}.shift.sdc"]}


channel_files = wrappers + channel_units
top_files = channel_files + top_units

channel = {
    "generator": "scripts/write_designs.py",
    "top": "sacc_channel",
    "files": channel_files,
    "inc": [],
    "clocks": [clock("clk_core", 8.695), clock("adc_clk", 12.5)],
    "reset": reset("core_rst_n"),
    "more_resets": [reset("adc_rst_n")],
    "bench": {"top": "sacc_tb", "files": top_units + bench_files, "inc": [], "data": data, "seconds": 40,
              "instance": "dut.u_chan0", "plusargs": runs, "timescale": "1ns/1ps"},
    "spec": spec,
    "model": "model/sacc_model.py",
    "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
    "platform": "ihp-sg13g2",
    "flow": flow("sacc_channel"),
    "goal": {"figure": "bench_channel_samples_per_cycle", "claimed": None},
    "lineage": lineage,
}

top = {
    "generator": "scripts/write_designs.py",
    "top": "sacc_top",
    "files": top_files,
    "inc": [],
    "clocks": [clock("clk_core", 8.695)] + [clock(f"adc{n}_clk", 12.5) for n in range(4)] + [clock("cfg_clk", 20.0)],
    "reset": reset("core_rst_n"),
    "more_resets": [reset("cfg_rst_n")] + [reset(f"adc{n}_rst_n") for n in range(4)],
    "bench": {"top": "sacc_tb", "files": bench_files, "inc": [], "data": data, "seconds": 40, "plusargs": runs,
              "timescale": "1ns/1ps"},
    "spec": spec,
    "model": "model/sacc_model.py",
    "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "sacc_channel"],
    "platform": "ihp-sg13g2",
    "flow": flow("sacc_top"),
    "goal": {"figure": "bench_spectrum_cycles", "claimed": None},
    "lineage": lineage,
}

for name, design in (("sacc_channel", channel), ("sacc_top", top)):
    (root / "designs" / f"{name}.json").write_text(json.dumps(design, indent=1) + "\n")
