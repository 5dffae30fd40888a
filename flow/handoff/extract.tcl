# ============================================================================
# extract.tcl   parasitics of a routed block for every corner
# ============================================================================

# Run through ORFS's run target, so that the routed database is the one in
# RESULTS_DIR and the rules are the platform's. HANDOFF_DIR takes one SPEF
# for each corner in HANDOFF_CORNERS.

read_db $::env(RESULTS_DIR)/6_final.odb
set name [[ord::get_db_block] getName]

# The kit gives one rule set, with one process corner in it, so every
# corner's SPEF is this one extraction, as in the flow's final stage and in
# sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

foreach corner $::env(HANDOFF_CORNERS) {
    write_spef $::env(HANDOFF_DIR)/${name}_$corner.spef
}
