# scan_en is held by case analysis in the flow's constraints, which leaves
# its 4,600 loads unbuffered. Released for this step, it gets a buffer tree
# within the fanout limit like any other net.
unset_case_analysis [get_ports scan_en]
