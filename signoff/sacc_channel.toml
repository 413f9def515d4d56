# Channel partition as the flow builds it
# A metal-only ECO is judged on its own flow variant with its [frozen] table:
# signoff run signoff/sacc_channel.toml -D eco=NAME -D flow_variant=eco_NAME
include = ["signoff/sacc_channel.limits.toml", "signoff/sacc_channel.eco_$eco.toml"]
design = "designs/sacc_channel.json"

[vars]
eco = "none"
flow_variant = "base"

[files]
synth = "build/flow/sacc_channel/results/ihp-sg13g2/sacc_channel/base/1_2_yosys.v"
odb = "build/flow/sacc_channel/results/ihp-sg13g2/sacc_channel/$flow_variant/6_final.odb"
gds = "build/flow/sacc_channel/results/ihp-sg13g2/sacc_channel/$flow_variant/6_final.gds"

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

# The widest channel register has 22 bits, and a row beat starts at a
# multiple of four positions, so these outputs are tied low by design.
[[allow]]
what = "constant_output"
names = ["csr_rdata[22]", "csr_rdata[23]", "csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]",
         "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]",
         "row_pos[0]", "row_pos[1]"]
reason = "the widest channel register has 22 bits and a row beat starts at a multiple of four positions"

# The widest writable channel register (RANGE_OFFSET) has 16 bits.
[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]",
         "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
         "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no writable channel register is wider than RANGE_OFFSET's 16 bits"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_trace_ctrl.trigger_count"]
reason = "2-bit Gray trigger count from clk_core, one synchronizer a bit in adc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.write_pointer[4]", "u_sample_fifo.read_gray", "u_sample_fifo.read_pointer[4]"]
reason = "FIFO Gray pointers; synthesis merged each pointer's top bit with the equal bit of its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.drop_gray", "u_sample_fifo.drop_count[3]"]
reason = "Gray count of dropped words into clk_core; its top bit is merged with the binary count's"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.g_entry[*].entry_word"]
to = ["u_sample_fifo.read_word"]
reason = "FIFO words are read only once the synchronized write pointer shows them; a word read while an ADC reset clears the storage passes two settling stages and is discarded by the flush"

# The ADC side's reset reaches clk_core as data, through a level synchronizer
# that the core reset clears, and not as a clear of any clk_core register.
[[crossing]]
scheme = "synchroniser"
from = ["adc_rst_n"]
to = ["u_adc_state_sync.stage1"]
modes = ["func"]
reason = "the ADC reset level, synchronized into clk_core as the FIFO flush and trace control's ADC state; the core reset clears the synchronizer to in reset"

# Shift holds both reset pins inactive by case analysis, so it has no reset
# crossing of its own to list.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through each domain's reset synchronizer; in clk_core only core_rst_n clears registers, and adc_rst_n reaches clk_core only through the level synchronizer"
