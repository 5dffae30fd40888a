# ============================================================================
# check_usage.tcl   SLVT share, utilization and channels by level
# ============================================================================

# tclsh flow/checks/run.tcl usage
#
# Cells are the standard-cell instances less the physical-only ones (tap,
# filler, decap), and a cell is SLVT when its master ends in _SL. Macros and
# partitions are not cells, and the block counts the partition six times.

set here [file dirname [file normalize [info script]]]
source $here/common.tcl
set ::check_name usage

set options [check_options {
    top_config       signoff/rf_top.toml
    partition_config signoff/rf_partition.toml
    partition_count  6
    start_results    ""
    work             build/checks/usage
} $argv]
dict with options {}

check_tools {openroad timeout}
file mkdir $work

# Limits of the specification
set slvt_share        35.0
set start_target      54.0
set start_margin      1.0
set channel_limit     10.0

# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------

proc latest {results} {
    foreach stage {6_final 5_route 4_cts 3_place} {
        if {[file readable $results/$stage.odb]} {
            return $results/$stage.odb
        }
    }
    return ""
}

proc count {odb {partition ""}} {
    global work here
    check_files [list $odb]
    set ::env(USAGE_ODB) [file normalize $odb]
    unset -nocomplain ::env(USAGE_PARTITION)
    if {$partition ne ""} {
        set ::env(USAGE_PARTITION) $partition
    }
    set log $work/[file tail [file dirname [file dirname $odb]]]_[file rootname [file tail $odb]].log
    set status [check_run $log 600 openroad -threads 1 -no_init -exit $here/usage_count.tcl]
    if {$status} {
        check_fail "openroad stopped with status $status on $odb (log $log)"
    }
    set found {}
    set input [open $log r]
    foreach line [split [read $input] \n] {
        if {![string match USAGE* $line]} {
            continue
        }
        if {[regexp {^USAGE core ([0-9.]+)$} $line -> um2]} {
            dict set found core $um2
        } elseif {[regexp {^USAGE cells ([0-9]+) ([0-9]+) ([0-9.]+)$} $line -> cells slvt um2]} {
            dict set found cells $cells
            dict set found slvt $slvt
            dict set found cell_um2 $um2
        } elseif {[regexp {^USAGE physical ([0-9]+)$} $line -> physical]} {
            dict set found physical $physical
        } elseif {[regexp {^USAGE macros ([0-9]+) ([0-9.]+)$} $line -> macros um2]} {
            dict set found macros $macros
            dict set found macro_um2 $um2
        } elseif {[regexp {^USAGE partitions ([0-9]+)$} $line -> partitions]} {
            dict set found partitions $partitions
        } elseif {[regexp {^USAGE channel (\S+) (\S+) ([0-9.-]+) ([0-9]+)$} $line -> left right width inside]} {
            dict lappend found channels [list $left $right $width $inside]
        } elseif {$line eq "USAGE end"} {
            dict set found end 1
        } else {
            check_fail "unparsed line '$line' (log $log)"
        }
    }
    close $input
    foreach key {core cells physical macros end} {
        if {![dict exists $found $key]} {
            check_fail "no $key count for $odb (log $log)"
        }
    }
    return $found
}

proc share {slvt cells} {
    return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

set failures {}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# The start is the synthesized cells and the macros over the floorplan's
# core; later stages are read at the latest database.

set results [file dirname [dict get [check_config_files $partition_config] odb]]

# An ECO database has no synthesis or floorplan of its own: its start is
# the base's, given by -start_results
if {$start_results eq ""} {
    set start_results $results
}
set synth     [count $start_results/1_synth.odb]
set floorplan [count $start_results/2_floorplan.odb]
set start [expr {100.0 * ([dict get $synth cell_um2] + [dict get $synth macro_um2]) / [dict get $floorplan core]}]
puts [format "rf_partition start: %.0f um2 of cells and %.0f of macros over %.0f um2 of core, %.2f%% (target %.0f%%)" \
          [dict get $synth cell_um2] [dict get $synth macro_um2] [dict get $floorplan core] $start $start_target]
if {abs($start - $start_target) > $start_margin} {
    lappend failures [format "rf_partition start utilization %.2f%%" $start]
}

set odb [latest $results]
if {$odb eq ""} {
    check_fail "missing input: rf_partition placed database under $results"
}
set partition [count $odb]
set partition_share [share [dict get $partition slvt] [dict get $partition cells]]
puts [format "rf_partition [file tail $odb]: %d cells, %d SLVT (%.1f%%), utilization %.2f%%" \
          [dict get $partition cells] [dict get $partition slvt] $partition_share \
          [expr {100.0 * ([dict get $partition cell_um2] + [dict get $partition macro_um2]) / [dict get $partition core]}]]
if {$partition_share > $slvt_share} {
    lappend failures [format "rf_partition SLVT %.1f%%" $partition_share]
}

# ----------------------------------------------------------------------------
# Top and the whole block
# ----------------------------------------------------------------------------

set results [file dirname [dict get [check_config_files $top_config] odb]]
set odb [latest $results]
if {$odb eq ""} {
    if {[llength $failures]} {
        puts "  [join $failures {; }]"
    }
    check_fail "missing input: rf_top placed database under $results"
}
set top [count $odb rf_partition]
set top_share [share [dict get $top slvt] [dict get $top cells]]
puts [format "rf_top [file tail $odb]: %d cells, %d SLVT (%.1f%%), utilization %.2f%%" \
          [dict get $top cells] [dict get $top slvt] $top_share \
          [expr {100.0 * ([dict get $top cell_um2] + [dict get $top macro_um2]) / [dict get $top core]}]]
if {$top_share > $slvt_share} {
    lappend failures [format "rf_top SLVT %.1f%%" $top_share]
}

set block_cells [expr {[dict get $top cells] + $partition_count * [dict get $partition cells]}]
set block_slvt  [expr {[dict get $top slvt] + $partition_count * [dict get $partition slvt]}]
set block_share [share $block_slvt $block_cells]
puts [format "block: %d cells, %d SLVT (%.1f%%, limit %.0f%%)" $block_cells $block_slvt $block_share $slvt_share]
if {$block_share > $slvt_share} {
    lappend failures [format "block SLVT %.1f%%" $block_share]
}

# two rows of three partitions, so four channels
set channels [expr {[dict exists $top channels] ? [dict get $top channels] : {}}]
if {![dict exists $top partitions] || [dict get $top partitions] != $partition_count} {
    lappend failures "rf_top places [dict get $top partitions] partitions"
}
if {[llength $channels] != $partition_count - 2} {
    lappend failures "rf_top has [llength $channels] channels between partitions in a row"
}
foreach channel $channels {
    lassign $channel left right width inside
    puts [format "channel %s to %s: %.2f um, %d cells" $left $right $width $inside]
    if {$width < 0 || $width > $channel_limit || $inside} {
        lappend failures [format "channel %s to %s %.2f um with %d cells" $left $right $width $inside]
    }
}

if {[llength $failures]} {
    check_fail [join $failures {; }]
}
check_pass [format "SLVT %.1f%% of the block's cells, partition start %.2f%%, %d channels of at most %.0f um" \
                $block_share $start [llength $channels] $channel_limit]
