# ============================================================================
# final_eco.tcl   the top's ECO on its routed database (PRE_FINAL_REPORT_TCL)
# ============================================================================
# The threshold-voltage swap first, which needs no new wiring, then repair
# with incremental routing for what it leaves (eco_route.tcl).
source [file join [file dirname [info script]] .. common eco_vt_swap.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
