# ============================================================================
# tree_arcs.tcl   top view insertion delay through the partitions
# ============================================================================

# tclsh tree_arcs.tcl VIEW OUTPUT LATENCY [PARTITION_LATENCY]
#
# A chip balances the block by the min and max clock tree arcs of its view,
# so they must give the earliest and latest of the block's own sinks, its
# registers and macro clock pins. write_timing_model ends the top's arcs at
# the partitions' clock pins, since the partitions are timing views there,
# so at the top each partition's sinks count at the top's latency to its
# clock pin (the macros row of the top's file) plus their own. In the
# partition's view the tool takes undrated arrivals, up to 5.2 ps off the
# midpoint (run 051). The latency files give min, mean and max in ps,
# midway between early and late, as the port budgets and the clock check
# take them. The rising-edge arcs take these figures, and each
# falling-edge arc moves with its rising one.

proc fail {message} {
    puts stderr "tree_arcs: $message"
    exit 1
}

if {[llength $argv] ni {3 4}} {
    fail "usage: tree_arcs.tcl VIEW OUTPUT LATENCY \[PARTITION_LATENCY\]"
}
lassign $argv view_file output_file level_file partition_file

proc read_text {path} {
    if {![file readable $path]} {
        fail "missing input $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# {group {min mean max}} from a latency file
proc latency_groups {path} {
    set groups {}
    foreach line [split [read_text $path] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        if {![regexp {^(\w+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> group low mean high]} {
            fail "unparsed line '$line' in $path"
        }
        dict set groups $group [list $low $mean $high]
    }
    foreach group {registers macros} {
        if {![dict exists $groups $group]} {
            fail "no $group row in $path"
        }
    }
    return $groups
}

# ----------------------------------------------------------------------------
# Insertion delay through both levels
# ----------------------------------------------------------------------------

set level [latency_groups $level_file]
lassign [dict get $level registers] register_low - register_high
lassign [dict get $level macros]    macro_low    - macro_high
if {$partition_file eq ""} {
    set insertion(min) [expr {min($register_low, $macro_low)}]
    set insertion(max) [expr {max($register_high, $macro_high)}]
    set summary [format "registers %.1f to %.1f, macros %.1f to %.1f" \
        $register_low $register_high $macro_low $macro_high]
} else {
    set partition [latency_groups $partition_file]
    lassign [dict get $partition registers] inner_register_low - inner_register_high
    lassign [dict get $partition macros]    inner_macro_low    - inner_macro_high
    set inner_low  [expr {min($inner_register_low, $inner_macro_low)}]
    set inner_high [expr {max($inner_register_high, $inner_macro_high)}]
    set insertion(min) [expr {min($register_low,  $macro_low  + $inner_low)}]
    set insertion(max) [expr {max($register_high, $macro_high + $inner_high)}]
    set summary [format "top registers %.1f to %.1f, partition pins %.1f to %.1f, inside the partition %.1f to %.1f" \
        $register_low $register_high $macro_low $macro_high $inner_low $inner_high]
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

set text [read_text $view_file]
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    fail "$view_file does not give times in ps"
}

# Only the arcs of the clk pin: apb_pclk's tree ends at the top's own
# registers, as the model writes it
set output {}
set arc ""
set pin ""
set rise_shift ""
set changed {}
foreach line [split $text \n] {
    if {[regexp {^\s*pin\(\"?([^")]+)\"?\)} $line -> pin]} {
        set arc ""
    } elseif {$pin eq "clk" && [regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} {
        set arc $side
        set rise_shift ""
        set table ""
    } elseif {$arc ne "" && [regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {$arc ne "" && $table ne "" && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail]} {
        set numbers [split [string map {" " ""} $values] ,]
        foreach number $numbers {
            if {![string is double -strict $number]} {
                fail "$arc clock tree arc values '$values' are not numbers in $view_file"
            }
        }
        if {$table eq "cell_rise"} {
            set rise_shift [expr {$insertion($arc) - [lindex $numbers 0]}]
        } elseif {$rise_shift eq ""} {
            fail "$arc clock tree arc in $view_file gives cell_fall before cell_rise"
        }
        set line "$head[join [lmap number $numbers {format %.5f [expr {$number + $rise_shift}]}] {, }]$tail"
        dict set changed $arc $table 1
        set table ""
    } elseif {[regexp {^\s*timing_type :} $line]} {
        set arc ""
    }
    lappend output $line
}

foreach side {min max} {
    foreach table {cell_rise cell_fall} {
        if {![dict exists $changed $side $table]} {
            fail "no $table table in the ${side}_clock_tree_path arc of $view_file"
        }
    }
}

set handle [open $output_file w]
puts -nonewline $handle [join $output \n]
close $handle
puts [format "tree_arcs: %s clock tree arcs %.1f to %.1f ps (%s)" \
    [file tail $output_file] $insertion(min) $insertion(max) $summary]
