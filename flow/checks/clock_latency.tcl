# ============================================================================
# clock_latency.tcl   clock latency by sink group in one database
# ============================================================================

# Run by check_clock.tcl in openroad, with CLOCK_ODB, CLOCK_LIBS, CLOCK_SDC,
# CLOCK_RC and, for extracted parasitics, CLOCK_SPEF in the environment.
# Latency is the midpoint of the early and late rising arrival at the
# libraries' corner, as the port budgets take it, from the clock port.

foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
}
read_db $::env(CLOCK_ODB)

if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    puts "CLOCK parasitics extracted $::env(CLOCK_SPEF)"
} else {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    source $::env(CLOCK_RC)
    estimate_parasitics -placement
    puts "CLOCK parasitics placement"
}

# With CLOCK_SHARP, as the views are written: no driving cell, so the
# clock pin sees a sharp edge, as a view's clock tree arcs take it
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set sharp [expr {[info exists ::env(CLOCK_SHARP)] && $::env(CLOCK_SHARP)}]
if {$sharp} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
}
source $::env(CLOCK_SDC)
if {$sharp} {
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
}
set_propagated_clock [all_clocks]

proc latency {object} {
    set early [get_property $object arrival_min_rise]
    set late  [get_property $object arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, and whether a clock gate lies between
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gated 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock of [[$iterm getInst] getName] passes $master [$driver getName]"
        }
    }
    error "clock of [[$iterm getInst] getName] reaches no port"
}

set groups {}
foreach pin [get_pins -hierarchical {*/CLK */clk */rclk */wclk}] {
    set inst   [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    set cell   [$master getName]
    set port   [get_property $pin lib_pin_name]
    if {![$master isBlock] && ![regexp {^(ICG|SDF|DFF|DHL|DLL)} $cell]} {
        continue
    }
    lassign [clock_source [$inst findITerm $port]] source gated
    if {$source ne "clk"} {
        continue
    }
    if {[$master isBlock]} {
        set group "$cell $port"
    } elseif {[string match ICG* $cell]} {
        set group "clock gate"
    } else {
        set group [expr {$gated ? "gated flop" : "flop"}]
    }
    dict lappend groups $group $pin
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc report {prefix} {
    global groups
    dict for {group sinks} $groups {
        set times [lmap sink $sinks {latency $sink}]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "CLOCK ${prefix}group {%s} %d %.1f %.1f %.1f" $group [llength $times] $low $mean $high]
        if {[regexp { clk$} $group]} {
            foreach sink $sinks time $times {
                puts [format "CLOCK ${prefix}pin {%s} %.1f" [get_full_name $sink] $time]
            }
        }
    }
}

report [expr {$sharp ? "sharp " : ""}]
puts "CLOCK end"
