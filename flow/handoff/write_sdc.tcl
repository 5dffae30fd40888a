# ============================================================================
# write_sdc.tcl   resolved constraints of a routed block in one mode
# ============================================================================

# Run through ORFS's run target with SIGNOFF_MODE set to func or shift. The
# block's SDC, and after it the files in HANDOFF_EXTRA_SDC, are read as
# sign-off reads them, on the routed database with its
# parasitics and the clocks propagated, and written as plain constraints to
# HANDOFF_SDC, so that no reader needs the project's port-budget procedures.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Budgets count from the register nearest the mean clock arrival at both
# corners, which the written file names as each delay's reference pin.
set ::clock_tree_built 1
source $::env(RF_SDC_FILE)
if {[info exists ::env(HANDOFF_EXTRA_SDC)]} {
    foreach extra $::env(HANDOFF_EXTRA_SDC) {
        source $extra
    }
}
report_worst_slack -max
report_worst_slack -min

# Reference registers against the mean
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name pins means
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {corner mean} $means {
        set offset [expr {([dict get $rising $clock $corner] - $mean) * 1e12}]
        utl::info FLW 908 [format "write_sdc: %s registers' mean clock arrival %.1f ps at %s, reference %s %+.1f ps off it" \
            $clock [expr {$mean * 1e12}] $corner [sta::get_full_name $pin] $offset]
    }
}

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)

# The file gives times in ps and capacitances in fF, the ASAP7 libraries'
# units, and write_sdc states neither. A set_units ahead of the first
# constraint makes a session in other units warn when it reads the file.
set handle [open $::env(HANDOFF_SDC)]
set text [read $handle]
close $handle
set first [string first "\ncurrent_design " $text]
if {$first < 0} {
    utl::error FLW 909 "write_sdc: no current_design line in $::env(HANDOFF_SDC)"
}
set end [string first "\n" $text [expr {$first + 1}]]
set handle [open $::env(HANDOFF_SDC) w]
puts -nonewline $handle [string range $text 0 $end]
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle [string range $text [expr {$end + 1}] end]
close $handle
