# ============================================================================
# final_eco.tcl   ECO on a routed database (PRE_FINAL_REPORT_TCL)
# ============================================================================
# The threshold-voltage swap first, which needs no new wiring, then repair
# with incremental routing for what it leaves (eco_route.tcl).
source [file join [file dirname [info script]] eco_vt_swap.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# Second swap
# The repair's new and resized cells and their rerouted nets are timed
# only once extracted. Run 033's ECO took setup from +0.20 to -72.64 ps
# that way. The swap runs again on an extraction of the repaired database,
# in a folder of its own, since it extracts the database that it finds
# under RESULTS_DIR as 6_1_fill.odb.
set results $::env(RESULTS_DIR)
set second  [file join $results 6_eco_second]
file mkdir $second
write_db [file join $second 6_1_fill.odb]
set ::env(RESULTS_DIR) $second
source [file join [file dirname [info script]] eco_vt_swap.tcl]
set ::env(RESULTS_DIR) $results
