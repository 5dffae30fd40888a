# ============================================================================
# check_clock.tcl   insertion delay and skew per level and through both
# ============================================================================

# tclsh flow/checks/run.tcl clock

set here [file dirname [file normalize [info script]]]
source $here/common.tcl
set ::check_name clock

set options [check_options {
    top_config       signoff/rf_top.toml
    partition_config signoff/rf_partition.toml
    macro_lib        build/rf_partition/views/fakeregfile_64x64.lib
    partition_views  build/rf_partition/views
    handoff          build/handoff/base
    partition_sdc    flow/rf_partition/rf_partition.sdc
    top_sdc          flow/rf_top/rf_top.sdc
    partition_rc     flow/common/set_rc.tcl
    top_rc           flow/rf_top/set_rc.tcl
    work             build/checks/clock
    seconds          1800
} $argv]
dict with options {}

check_tools {openroad timeout}
file mkdir $work

# Limits of the specification and their shares by level, in ps, at SS
set block_insertion     595
set block_skew          100
set partition_insertion 300
set partition_skew      50
set top_insertion       250
set top_skew            40

# Largest difference between a view's clock tree arc and the insertion
# delay measured here from the clock pin with a sharp edge, in ps. The
# limits count from the constrained driver instead, as the budgets do.
set arc_tolerance 2.0

# Library corner and view of each corner
set corners {SS slow TT typical FF fast}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

# Groups {name {count min mean max}} and partition clock pins {pin latency}
proc measure {level corner results libraries sdc rc} {
    global work seconds here
    set final $results/6_final.odb
    set cts   $results/4_cts.odb
    if {[file readable $final]} {
        set odb $final
    } elseif {[file readable $cts]} {
        set odb $cts
    } else {
        lappend ::failures "missing input: $level database after the clock tree ($final or $cts)"
        check_fail [join $::failures {; }]
    }
    check_files [concat $libraries $sdc $rc]

    set ::env(CLOCK_ODB)  [file normalize $odb]
    set ::env(CLOCK_LIBS) [lmap path $libraries {file normalize $path}]
    set ::env(CLOCK_SDC)  [file normalize $sdc]
    set ::env(CLOCK_RC)   [file normalize $rc]
    unset -nocomplain ::env(CLOCK_SPEF)
    if {$odb eq $final && [file readable $results/6_final.spef]} {
        set ::env(CLOCK_SPEF) [file normalize $results/6_final.spef]
    }

    # Behind the constrained driver, and from the pin with a sharp edge
    set groups {}
    set pins {}
    set text ""
    set ended 0
    foreach kind {driver sharp} {
        set log $work/${level}_${corner}_$kind.log
        set ::env(CLOCK_SHARP) [expr {$kind eq "sharp"}]
        set status [check_run $log $seconds openroad -threads 1 -no_init -exit $here/clock_latency.tcl]
        if {$status} {
            check_fail "openroad stopped with status $status on $level (log $log)"
        }
        set input [open $log r]
        append text [read $input]
        close $input
    }
    foreach line [split $text \n] {
        if {[regexp {^\[ERROR|^Error} $line]} {
            check_fail "$level: $line (log $log)"
        }
        if {![string match CLOCK* $line]} {
            continue
        }
        if {[regexp {^CLOCK (sharp )?group \{([^\}]+)\} ([0-9]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$} $line \
                -> sharp group count low mean high]} {
            dict set groups [string trim $sharp] $group [list $count $low $mean $high]
        } elseif {[regexp {^CLOCK (sharp )?pin \{([^\}]+)\} (-?[0-9.]+)$} $line -> sharp pin latency]} {
            dict set pins [string trim $sharp] $pin $latency
        } elseif {[regexp {^CLOCK parasitics (.*)$} $line -> source]} {
            puts "$level at $corner: [file tail $odb], parasitics $source"
        } elseif {$line eq "CLOCK end"} {
            incr ended
        } else {
            check_fail "$level: unparsed line '$line' (log $log)"
        }
    }
    if {$ended != 2 || ![dict exists $groups ""] || ![dict exists $groups sharp]} {
        check_fail "$level: no latency report, behind the driver and sharp (log $log)"
    }
    foreach {kind label} {"" "behind the driver" sharp "sharp edge at the pin"} {
        puts "  $label:"
        dict for {group figures} [dict get $groups $kind] {
            puts [format "    %-24s %6d sinks  min %6.1f  mean %6.1f  max %6.1f ps" $group {*}$figures]
        }
        if {![dict exists $pins $kind]} {
            dict set pins $kind {}
        }
    }
    return [list [dict get $groups ""] [dict get $pins ""] [dict get $groups sharp] [dict get $pins sharp]]
}

# Earliest and latest sink of the block: the top's registers, and each
# partition's sinks at the top's latency to that partition's clock pin plus
# their own
proc block_span {partition_groups top_groups pins} {
    lassign [span $partition_groups] partition_low partition_high
    set times [dict values $pins]
    set low  [expr {[tcl::mathfunc::min {*}$times] + $partition_low}]
    set high [expr {[tcl::mathfunc::max {*}$times] + $partition_high}]
    dict unset top_groups "rf_partition clk"
    if {[dict size $top_groups]} {
        lassign [span $top_groups] top_low top_high
        set low  [expr {min($low, $top_low)}]
        set high [expr {max($high, $top_high)}]
    }
    return [list $low $high]
}

# Earliest and latest sink over the groups, clock gates left out
proc span {groups} {
    set low  {}
    set high {}
    dict for {group figures} $groups {
        if {$group ne "clock gate"} {
            lappend low  [lindex $figures 1]
            lappend high [lindex $figures 3]
        }
    }
    return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# Rising-edge values of the min and max clock tree arcs of a view's clk pin
proc tree_arcs {view} {
    check_files [list $view]
    set input [open $view r]
    set text [read $input]
    close $input
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        check_fail "$view does not give times in ps"
    }
    set arcs {}
    set side ""
    set table ""
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\(\"?([^")]+)\"?\)} $line -> pin]} {
            set side ""
        } elseif {$pin eq "clk" && [regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} {
            set table ""
        } elseif {$side ne "" && [regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
        } elseif {$side ne "" && $table eq "cell_rise" && [regexp {^\s*values\("([^"]*)"\);} $line -> values]} {
            set first [lindex [split [string map {" " ""} $values] ,] 0]
            if {![string is double -strict $first] || [dict exists $arcs $side]} {
                check_fail "$view: unparsed ${side}_clock_tree_path values '$values'"
            }
            dict set arcs $side $first
            set table ""
        } elseif {[regexp {^\s*timing_type :} $line]} {
            set side ""
        }
    }
    foreach side {min max} {
        if {![dict exists $arcs $side]} {
            check_fail "$view has no ${side}_clock_tree_path arc"
        }
    }
    return $arcs
}

# A view's arcs against the insertion delay measured here
proc compare_arcs {view low high} {
    global arc_tolerance failures
    set arcs [tree_arcs $view]
    foreach {side measured} [list min $low max $high] {
        set arc [dict get $arcs $side]
        set off [expr {$arc - $measured}]
        puts [format "  %-24s %s arc %6.1f ps, measured %6.1f ps, difference %+.1f ps" \
                  [file tail $view] $side $arc $measured $off]
        if {abs($off) > $arc_tolerance} {
            lappend failures [format "%s %s arc %.1f against %.1f ps" [file tail $view] $side $arc $measured]
        }
    }
}

set failures {}
set partition_results [file dirname [dict get [check_config_files $partition_config] odb]]
set top_results [file dirname [dict get [check_config_files $top_config] odb]]

foreach {corner view} $corners {

    # ------------------------------------------------------------------------
    # Partition
    # ------------------------------------------------------------------------

    lassign [measure rf_partition $corner $partition_results [check_libraries $corner $macro_lib] \
                 $partition_sdc $partition_rc] partition_groups - partition_sharp
    foreach group {flop {fakeregfile_64x64 rclk} {fakeregfile_64x64 wclk}} {
        if {![dict exists $partition_groups $group]} {
            check_fail "rf_partition at $corner: no sinks in group '$group'"
        }
    }
    lassign [span $partition_groups] partition_low partition_high
    set skew [expr {$partition_high - $partition_low}]
    puts [format "rf_partition at %s: insertion %.1f to %.1f ps, skew %.1f ps" \
              $corner $partition_low $partition_high $skew]
    if {$corner eq "SS"} {
        puts [format "rf_partition: insertion %.1f ps (share %d), skew %.1f ps (share %d)" \
                  $partition_high $partition_insertion $skew $partition_skew]
        if {$partition_high > $partition_insertion || $skew > $partition_skew} {
            lappend failures [format "rf_partition insertion %.1f skew %.1f" $partition_high $skew]
        }
    }
    compare_arcs $handoff/rf_partition/rf_partition_$view.lib {*}[span $partition_sharp]

    # ------------------------------------------------------------------------
    # Top and the hierarchy
    # ------------------------------------------------------------------------

    set partition_lib $partition_views/rf_partition_$view.lib
    lassign [measure rf_top $corner $top_results [concat [check_libraries $corner $macro_lib] $partition_lib] \
                 $top_sdc $top_rc] top_groups partition_pins top_sharp sharp_pins
    if {[dict size $partition_pins] != 6} {
        check_fail "rf_top at $corner: [dict size $partition_pins] partition clock pins found, 6 expected"
    }
    set pin_times [dict values $partition_pins]
    set pin_low   [tcl::mathfunc::min {*}$pin_times]
    set pin_high  [tcl::mathfunc::max {*}$pin_times]
    if {$corner eq "SS"} {
        puts [format "rf_top: partition clock pins %.1f to %.1f ps (share %d), spread %.1f ps (share %d)" \
                  $pin_low $pin_high $top_insertion [expr {$pin_high - $pin_low}] $top_skew]
        if {$pin_high > $top_insertion || $pin_high - $pin_low > $top_skew} {
            lappend failures [format "rf_top partition pins %.1f to %.1f" $pin_low $pin_high]
        }
    }

    # Every sink of the block, behind the driver for the limits and from
    # the pin for the views' arcs
    lassign [block_span $partition_groups $top_groups $partition_pins] low high
    lassign [block_span $partition_sharp $top_sharp $sharp_pins] sharp_low sharp_high
    puts [format "block at %s: insertion %.1f to %.1f ps, skew %.1f ps" $corner $low $high [expr {$high - $low}]]
    if {$corner eq "SS"} {
        set block_high $high
        set block_low  $low
        puts [format "block: insertion %.1f ps (limit %d), skew %.1f ps (limit %d)" \
                  $high $block_insertion [expr {$high - $low}] $block_skew]
        if {$high > $block_insertion || $high - $low > $block_skew} {
            lappend failures [format "block insertion %.1f skew %.1f" $high [expr {$high - $low}]]
        }
    }
    compare_arcs $handoff/rf_top/rf_top_$view.lib $sharp_low $sharp_high
}

if {[llength $failures]} {
    check_fail [join $failures {; }]
}
check_pass [format "insertion %.1f ps, skew %.1f ps through the hierarchy at SS; each level within its share; the views' clock tree arcs within %.0f ps at SS, TT and FF" \
                $block_high [expr {$block_high - $block_low}] $arc_tolerance]
