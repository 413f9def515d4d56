# Null ECO: only the moved pin's old and new nets may differ
[frozen]
start = "build/flow/sacc_top/results/ihp-sg13g2/sacc_top/base/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
