# Rehearsal ECO (make eco-rehearsal): the revision field and SEQ_CONTROL
# bit 3 changed in metal alone, signed off in a patched copy of the checkout
[frozen]
start = "build/flow/sacc_top/results/ihp-sg13g2/sacc_top/base/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["spare_c14_dff_0"]
reason = "the spare flop that holds sweep_seen joins a clk_core leaf of the tree; c14 is the cluster nearest to the bit's read logic in this build"
