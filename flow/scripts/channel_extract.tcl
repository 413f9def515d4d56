# Extraction of a routed copy for the repair in the routing session
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.89} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
