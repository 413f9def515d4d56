# Top level as the flow builds it, with the routed channel's views
# DRC rules by variant: "release" (the default) leaves out the kit's extra
# rules, as a release run does over 10,000 cells, and "full" runs them
# (signoff run ... -D decks=full --only drc). A metal-only ECO is judged
# on its own flow variant with its [frozen] table:
# signoff run signoff/sacc_top.toml -D eco=NAME -D flow_variant=eco_NAME
include = ["signoff/sacc_top.limits.toml", "signoff/sacc_top.decks_$decks.toml", "signoff/sacc_top.eco_$eco.toml"]
design = "designs/sacc_top.json"

[vars]
decks = "release"
eco = "none"
flow_variant = "base"

[files]
synth = "build/flow/sacc_top/results/ihp-sg13g2/sacc_top/base/1_2_yosys.v"
odb = "build/flow/sacc_top/results/ihp-sg13g2/sacc_top/$flow_variant/6_final.odb"
gds = "build/flow/sacc_top/results/ihp-sg13g2/sacc_top/$flow_variant/6_final.gds"

# The project's own goals. Release 1.2 allowed release 1.1's cell area and
# power (run TR10: 507,858 um2 and 131.5 mW at the typical corner) to grow by
# the spares' own area (16 clusters of 290.3 um2) and leakage (55 nW), giving
# 512,503 um2 and 131.5 mW. Release 1.3 adds the reset-domain and row-arbiter
# repairs, whose cost was measured on the synthesized netlists of both RTL
# states before any layout of the new one (typical corner, activity 0.1 on
# every net): the top's own cells +8,871 um2 and +0.100 mW, each channel
# +0.571 mW. The goals grow by exactly that: 521,374 um2 and
# 131.5 + 0.100 + 4 x 0.571 = 133.88 mW.
[[goal]]
figure = "cell_area_um2"
max = 521374

[[goal]]
figure = "power_mw"
max = 133.88

# Corners: the kit's three, and the slow and fast ones again for shift,
# under the names that give the same library with the same RC (slow with
# maximum RC, fast with minimum). The second names let the channel's macro
# carry its shift-mode view in shift, where its ADC-domain pins are on
# clk_core through its clock mux.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[corner]]
name = "slow_1p08V_125C_rcmax"
role = "slow"

[[corner]]
name = "fast_1p32V_m40C_rcmin"
role = "fast"

[[mode]]
name = "func"
sdc = ["constraints/sacc_top.func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/sacc_top.shift.sdc"]
corners = ["slow_1p08V_125C_rcmax", "fast_1p32V_m40C_rcmin"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "sacc_channel"
lef = "build/flow/sacc_channel/abstract/sacc_channel.lef"
gds = "build/flow/sacc_channel/results/ihp-sg13g2/sacc_channel/base/6_final.gds"
# func views in func, shift views in shift, by corner name
lib = { slow_1p08V_125C = "build/flow/sacc_channel/abstract/sacc_channel_slow.lib", typ_1p20V_25C = "build/flow/sacc_channel/abstract/sacc_channel_typ.lib", fast_1p32V_m40C = "build/flow/sacc_channel/abstract/sacc_channel_fast.lib", slow_1p08V_125C_rcmax = "build/flow/sacc_channel/abstract/shift/sacc_channel_slow.lib", fast_1p32V_m40C_rcmin = "build/flow/sacc_channel/abstract/shift/sacc_channel_fast.lib" }

# Scan-data pins are checked in every mode, so the scan ports keep 40% of
# their chain's cycle outside in func; 3.5 ns is the clk_core figure.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# A tile beat and a spectrum beat each start at a multiple of four
# (Mbabane-SACC interface, Streams).
[[allow]]
what = "constant_output"
names = ["spec_step[0]", "spec_step[1]"]
reason = "a spectrum beat holds steps 4j to 4j+3 and spec_step is 4j, so its two low bits are always 0"

[[allow]]
what = "constant_output"
names = ["row_pos[0]", "row_pos[1]"]
reason = "a row beat holds positions 4b to 4b+3 and row_pos is 4b, so its two low bits are always 0; the row arbiter keeps only bits 9:2"

[[allow]]
what = "unread_input"
names = ["tile_pos[0]", "tile_pos[1]"]
reason = "a tile beat holds four positions from tile_pos, a multiple of four, so its two low bits carry nothing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the top's own chains after global placement"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level", "u_cfg_port.ack_level"]
reason = "four-phase register-port handshake, each level through one bit_synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_addr", "u_cfg_port.held_wdata", "u_cfg_port.held_write"]
to = ["u_cfg_port.access_addr", "u_cfg_port.access_wdata", "u_cfg_port.access_write"]
reason = "loaded on the edge on which the request rises and held until two cfg_clk cycles after it falls; copied once the synchronized request has shown for two clk_core cycles"

[[crossing]]
scheme = "qualified"
from = ["u_csr.access_rdata"]
to = ["u_cfg_port.reg_rdata"]
reason = "held while the acknowledge is up, and copied in the first cfg_clk cycle in which the synchronized acknowledge shows"

# Each side of the register port sees the other side's reset as data, through
# a level synchronizer that its own reset clears.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core_state_sync.stage1", "u_cfg_state_sync.stage1"]
modes = ["func"]
reason = "the core reset level into cfg_clk and the cfg reset level into clk_core, where they stop the handshake; neither clears a register of the other domain"

# The partitions' reset pins come first, so that the top's own reset
# entry takes only the top's synchronizers.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc*_rst_n"]
to = ["u_chan*.core_rst_n", "u_chan*.adc_rst_n"]
modes = ["func"]
reason = "each partition releases its own resets through its reset synchronizers, which the channel's own run checks as reset crossings"

# Shift holds the reset pins inactive by case analysis, so the reset
# crossings are listed for func alone.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of its own domain alone; the other domain sees it only through a level synchronizer"
