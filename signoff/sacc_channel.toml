# Channel partition as the flow builds it
include = "signoff/sacc_channel.limits.toml"
design = "designs/sacc_channel.json"

[files]
synth = "build/flow/sacc_channel/results/ihp-sg13g2/sacc_channel/base/1_2_yosys.v"
odb = "build/flow/sacc_channel/results/ihp-sg13g2/sacc_channel/base/6_final.odb"
gds = "build/flow/sacc_channel/results/ihp-sg13g2/sacc_channel/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sacc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sacc_channel.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The channel is tested where it stands, in the top's bench, which also
# holds the corner turn's single-port SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Channel budgets: the top's ADC window on the north pins, and 60% of the
# core cycle outside on the south pins, which are registered on both sides.
[[timing.port]]
name = ["adc_data", "adc_ovr"]
modes = ["func"]
input_ns = [1.0, 8.0]
against = "pin"

[[timing.port]]
name = ["trig_*", "csr_*", "row_*", "chan_*"]
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

# Scan-data pins are checked in every mode, so the scan ports keep the south
# budget in the clock of their chain.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"
