# ============================================================================
# eco_report.tcl   ECO cell counts and scan chains against the base
# ============================================================================

# Run through ORFS's run target under FLOW_VARIANT eco, after the final
# stage. ECO_BASE_ODB is the base's routed database.

set db [ord::get_db]

# ----------------------------------------------------------------------------
# Base cells
# ----------------------------------------------------------------------------

read_db $::env(ECO_BASE_ODB)
set base [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db [file join $::env(RESULTS_DIR) 6_final.odb]
set block [[$eco_db getChip] getBlock]

# ----------------------------------------------------------------------------
# Cells against the base, fill left out
# ----------------------------------------------------------------------------

set added   {}
set resized 0
set moved   {}
set names [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    dict set names $name 1
    if {![dict exists $base $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $base $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        lappend moved $name
    }
}
set removed {}
foreach name [dict keys $base] {
    if {![dict exists $names $name]} {
        lappend removed $name
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# From each scan_out port back along QN and SI, through buffers and
# inverters, to its scan_in port
set chains {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set end ""
    while {$end eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            set end [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "undriven [$net getName]"}]
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr length
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            set end "$master [$inst getName]"
        }
        if {$net eq "NULL"} {
            set end "an open input of [$inst getName]"
        }
        if {$length > 10000} {
            set end "a loop"
        }
    }
    lappend chains [list $chain $length $end]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines [list "ECO of rf_partition against the base routed database (fill left out)" ""]
lappend lines [format "  %-28s %6d" "cells added" [llength $added]]
lappend lines [format "  %-28s %6d" "cells removed" [llength $removed]]
lappend lines [format "  %-28s %6d" "cells resized" $resized]
lappend lines [format "  %-28s %6d" "cells moved" [llength $moved]]
lappend lines [format "  %-28s %6d   limit 400" "cells added or moved" \
                   [expr {[llength $added] + [llength $moved]}]]
lappend lines "" "  scan chain   flops   starts at"
foreach entry $chains {
    lassign $entry chain length end
    lappend lines [format "  %10d %7d   %s" $chain $length $end]
}
lappend lines "" "  cells added:" {*}[lmap name [lsort $added] {string cat "    " $name}]
if {[llength $moved]} {
    lappend lines "" "  cells moved:" {*}[lmap name [lsort $moved] {string cat "    " $name}]
}
if {[llength $removed]} {
    lappend lines "" "  cells removed:" {*}[lmap name [lsort $removed] {string cat "    " $name}]
}

set report [file join $::env(REPORTS_DIR) 6_eco_report.txt]
set handle [open $report w]
foreach line $lines {
    puts $handle $line
    puts $line
}
close $handle

if {[llength $added] + [llength $moved] > 400} {
    utl::error FLW 1018 "eco_report: [expr {[llength $added] + [llength $moved]}] cells added or moved, over 400"
}
if {![llength $chains]} {
    utl::error FLW 1021 "eco_report: no scan_out port in [file join $::env(RESULTS_DIR) 6_final.odb]"
}
foreach entry $chains {
    if {[lindex $entry 2] ne "scan_in\[[lindex $entry 0]\]"} {
        utl::error FLW 1019 "eco_report: chain [lindex $entry 0] starts at [lindex $entry 2]"
    }
}
utl::info FLW 1020 "eco_report: written to $report"
