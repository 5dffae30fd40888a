# ============================================================================
# write_views.tcl   abstract, timing view and netlist of a block
# ============================================================================

# Run through ORFS's run target with one corner in CORNERS, so that each
# timing view is written alone: with several corners loaded, every view got
# the slow corner's clock-to-output. VIEW_DIR takes the files, and the
# abstract and netlist are written with the slow view.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The routed database, or in CI the placed one
set source $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(VIEW_SOURCE)]} {
    set source $::env(VIEW_SOURCE)
}
read_db $source

set corner [lindex $::env(CORNERS) 0]
set name   $::env(DESIGN_NAME)
file mkdir $::env(VIEW_DIR)

# ----------------------------------------------------------------------------
# Constraints without the port drivers
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc
# (25 ps), which the top's own buffers then count again. The block's SDC is
# read with set_driving_cell made a no-op; its loads and budgets stay.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(RF_SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Parasitics and views
# ----------------------------------------------------------------------------

if {[string match *6_final.odb $source]} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}

# write_timing_model takes the source latency into the arcs
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib

# The model's setup and hold checks at the inputs are scalars, taken at the
# edge that each input has in this session, and a slower data edge delays
# the first cell inside: in run 044 flat timing missed setup by 4.4 ps at
# u_partition_0/rst_n, whose HB4xp67 took 77.9 ps alone behind a sharp
# edge, 86.7 ps behind 40 ps and 99.8 ps behind 80 ps, where the top met
# it by the view. A slow data edge makes setup harder and hold easier, so a
# second model is written with every data input at the 80 ps that the
# view admits (its max_transition, below). Each setup check becomes a table
# over the data edge, from its sharp-edge value at 0 ps to its value at 80
# ps, between which the top's timer interpolates; the hold checks keep the
# sharp edge.
set data_inputs [all_inputs -no_clocks]
set_input_transition 80 $data_inputs
set slow_data_view $::env(VIEW_DIR)/${name}_${corner}_slow_data.lib
write_timing_model -library_name ${name}_$corner $slow_data_view
set_input_transition 0 $data_inputs

# values of each setup_rising check in the order of the file, keyed by pin
proc setup_values {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set found {}
    set pin ""
    set check ""
    foreach line $lines {
        if {[regexp {^\s*pin\(\"?([^")]+)\"?\)} $line -> pin]} {
            set check ""
        } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
            set check $type
        } elseif {$check eq "setup_rising" && [regexp {^\s*values\("([^"]*)"\);\s*$} $line -> value]} {
            lappend found [list $pin $value]
        }
    }
    return $found
}
set slow_setup [setup_values $slow_data_view]
file delete $slow_data_view
set view_file $::env(VIEW_DIR)/${name}_$corner.lib
set handle [open $view_file]
set lines [split [read $handle] \n]
close $handle
set output {}
set pin ""
set check ""
set taken 0
set largest 0.0
foreach line $lines {
    if {[regexp {^\s*pin\(\"?([^")]+)\"?\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
        set check $type
    } elseif {$check eq "setup_rising" && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head value tail]} {
        lassign [lindex $slow_setup $taken] slow_pin slow_value
        if {$slow_pin ne $pin || ![string is double -strict $slow_value] || ![string is double -strict $value]} {
            utl::error FLW 989 "write_views: setup check $taken at pin $pin has no match in the slow-edge model ($slow_pin $slow_value)"
        }
        set largest [expr {max($largest, $slow_value - $value)}]
        set indent [string range $head 0 [expr {[string first values $head] - 1}]]
        lappend output "${indent}index_1(\"0, 80\");"
        set line "$head$value, $slow_value$tail"
        incr taken
    } elseif {$check eq "setup_rising"} {
        regsub {_constraint\(scalar\)} $line {_constraint(rf_data_edge)} line
    }
    if {![info exists template_written] && [regexp {^\s*lu_table_template\(} $line]} {
        lappend output "  lu_table_template(rf_data_edge) \{" \
            "    variable_1 : constrained_pin_transition;" "    index_1(\"0, 80\");" "  \}"
        set template_written 1
    }
    lappend output $line
}
if {![info exists template_written]} {
    utl::error FLW 927 "write_views: no table template in $view_file to put the data-edge template beside"
}
if {!$taken || $taken != [llength $slow_setup]} {
    utl::error FLW 990 "write_views: $taken setup checks in $view_file against [llength $slow_setup] in the slow-edge model"
}
set handle [open $view_file w]
puts -nonewline $handle [join $output \n]
close $handle
utl::info FLW 926 [format "write_views: %d setup checks made tables over the data edge, up to %.1f ps larger at 80 ps" $taken $largest]

# The model's checks at the inputs hold for edges up to 80 ps at the pins,
# the tables' end above. The top of run 026 drove the far partitions' result
# pins at up to 593 ps, where flat timing found 190 ps more delay than the
# view. Each input pin gets a max_transition of 80 ps, so that the top's
# repair holds its slews where the view is valid.
set view $::env(VIEW_DIR)/${name}_$corner.lib
set handle [open $view]
set lines [split [read $handle] \n]
close $handle
set output {}
foreach line $lines {
    lappend output $line
    if {[string trim $line] eq "direction : input;"} {
        lappend output [regsub {direction : input;} $line {max_transition : 80;}]
    }
}
set handle [open $view w]
puts -nonewline $handle [join $output \n]
close $handle

# ----------------------------------------------------------------------------
# Internal clock latency
# ----------------------------------------------------------------------------

# The top balances its own registers against this block's clock pin plus the
# latency inside, so each timing view gets a file of that latency in ps from
# the clock pin: min, mean and max of the registers and of the macro clock
# pins, each midway between early and late as the port budgets take it. At
# the top the macros are the partitions, read by their views, so that row
# gives their clock pins.
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure clk] clock_name register_pins register_means
set register_times {}
dict for {pin corners} $register_pins {
    lappend register_times [expr {[dict get $corners $corner] * 1e12}]
}
set macro_times {}
set macro_pins {}
foreach pin [get_pins -quiet -hierarchical {*/rclk */wclk */clk}] {
    if {[get_property $pin is_hierarchical]} {
        continue
    }
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend macro_times [expr {[dict get $rising clk $corner] * 1e12}]
    lappend macro_pins $pin
}
if {![llength $register_times] || ![llength $macro_times]} {
    utl::error FLW 991 "no clock latency measured at the $corner corner"
}

set latency [open $::env(VIEW_DIR)/${name}_${corner}_latency.txt w]
puts $latency "# $name clock latency from the clk pin at the $corner corner (ps): min mean max"
foreach {group times} [list registers $register_times macros $macro_times] {
    puts $latency [format "%-10s %8.1f %8.1f %8.1f" $group [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
close $latency

# ----------------------------------------------------------------------------
# Clock edge at the clock pin
# ----------------------------------------------------------------------------

# The model is written with a sharp edge at the clock pin, where the top's
# tree delivers a slow one: in run 042, 10 to 54 ps at FF and 19 to 61 ps
# at SS. A slower edge makes the root buffer, and every register's clock,
# later. That makes setup at the inputs easier and hold harder, so the
# setup checks keep the sharp edge, and the hold checks are made larger
# by the later clock at the slowest edge that the view admits, its
# max_transition of 80 ps on every input. In run 042 the sharp edge left
# u_partition_5/rr_data[4] 10.0 ps early at FF (184.8 ps late arrival
# alone, 194.6 ps in flat timing behind a 54-ps edge), and flat hold
# missed by 1.9 ps where the top met it by 7.3 ps.
proc latest_clock_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}
set clock_pins [concat [dict keys $register_pins] $macro_pins]
set sharp_edge [latest_clock_arrival $clock_pins]
set_input_transition 80 [get_ports clk]
set slow_edge [latest_clock_arrival $clock_pins]
set_input_transition 0 [get_ports clk]
set hold_edge [expr {$slow_edge - $sharp_edge}]
if {$hold_edge < 0.0 || $hold_edge > 50.0} {
    utl::error FLW 960 [format "write_views: the clock edge of 80 ps moved the latest clock by %.1f ps" $hold_edge]
}

# ----------------------------------------------------------------------------
# Clock derate in the input checks
# ----------------------------------------------------------------------------

# write_timing_model leaves the 5% derate off the clock path inside the
# block in the setup and hold arcs at the inputs. In run 041 the slow view
# gave u_partition_3/res_index[2] a setup arc of -80.3 ps, where the flat
# path needs -66.8 ps: 164.7 ps of data (late derate) less 257.5 ps of
# capture clock (early derate) plus 26.0 ps of setup; -80.3 ps is that sum
# with the clock underated (271.1 ps). The top derates the view's delay
# arcs itself, but not its checks. Each setup and hold constraint is made
# larger by 5% of the latest clock latency inside the block at this corner.
set clock_margin [expr {0.05 * max([tcl::mathfunc::max {*}$register_times], [tcl::mathfunc::max {*}$macro_times])}]
set handle [open $view]
set lines [split [read $handle] \n]
close $handle
set output {}
set check ""
set changed 0
foreach line $lines {
    if {[regexp {timing_type : (\S+);} $line -> type]} {
        set check [expr {$type in {setup_rising hold_rising} ? $type : ""}]
    } elseif {[regexp {^\s*(pin|bus)\(} $line]} {
        set check ""
    }
    if {$check ne "" && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head value tail]} {
        set margin [expr {$check eq "hold_rising" ? $clock_margin + $hold_edge : $clock_margin}]
        set values {}
        foreach item [split $value ,] {
            set item [string trim $item]
            if {![string is double -strict $item]} {
                utl::error FLW 945 "write_views: $check constraint '$value' is not a list of numbers in $view"
            }
            lappend values [format %.5f [expr {$item + $margin}]]
        }
        set line "$head[join $values {, }]$tail"
        incr changed
    }
    lappend output $line
}
if {!$changed} {
    utl::error FLW 946 "write_views: no setup or hold constraint found in $view"
}
set handle [open $view w]
puts -nonewline $handle [join $output \n]
close $handle
utl::info FLW 947 [format "write_views: %d setup and hold constraints in %s made larger, setup by %.1f ps, hold by %.1f ps (%.1f ps of them for the clock edge)" \
    $changed [file tail $view] $clock_margin [expr {$clock_margin + $hold_edge}] $hold_edge]

# ----------------------------------------------------------------------------
# Output arcs over the clock edge
# ----------------------------------------------------------------------------

# The output arcs are written behind a sharp edge at the clock pin, where the
# top's tree delivers 10 to 61 ps, and a slower edge makes every register's
# clock later: in run 045 the views launched the outputs early and the top
# read setup 16 ps better than with the real edge. Each table of a
# clock-to-output arc becomes a table over the clock pin's edge (0 and 80
# ps, the edge that the view admits) and the output load, from a model
# written with a sharp edge and one with the clock pin at 80 ps, so that the
# top's timer takes the arc at the edge that it computes.
#
# The model takes each arc from the latest path to its output, which the
# top also uses for hold, where the earliest path counts: in run 045 the
# fast view gave overflow[3] 226.4 ps, where its earliest path takes 218.4
# ps, and the top read hold 12.7 ps better than flat timing. The fast view
# is the one that the top's hold is judged by, so its delay tables are
# moved down by each output's difference between its latest and earliest
# arrival, rise and fall apart. The slow and typical views keep the latest
# paths, which the top's setup is judged by. The arcs carry no derate (the
# top derates them), so the difference is taken without derates, which
# is why this is done last: the checks above are taken with them.
unset_timing_derate

# latest less earliest arrival at each output's driver, rise and fall
proc output_spread {} {
    set spread {}
    set block [ord::get_db_block]
    foreach port [all_outputs] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        foreach edge {rise fall} {
            set late  [get_property $driver arrival_max_$edge]
            set early [get_property $driver arrival_min_$edge]
            if {[string is double -strict $late] && [string is double -strict $early]} {
                dict set spread [get_full_name $port] $edge [expr {$late - $early}]
            }
        }
    }
    return $spread
}

set sharp_clock_view $::env(VIEW_DIR)/${name}_${corner}_sharp_clock.lib
write_timing_model -library_name ${name}_$corner $sharp_clock_view
set sharp_spread [output_spread]
set_input_transition 80 [get_ports clk]
set slow_clock_view $::env(VIEW_DIR)/${name}_${corner}_slow_clock.lib
write_timing_model -library_name ${name}_$corner $slow_clock_view
set slow_spread [output_spread]
set_input_transition 0 [get_ports clk]
set early_arcs [expr {$corner eq "fast"}]
set largest_spread 0.0

# tables of each clock-to-output arc in the order of the file:
# pin, table kind, template, load index, values
proc clock_arc_tables {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set found {}
    set pin ""
    set type ""
    set table ""
    foreach line $lines {
        if {[regexp {^\s*pin\(\"?([^")]+)\"?\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
        } elseif {$type eq "rising_edge" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)} $line -> kind template]} {
            set table [list $kind $template]
        } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
            lappend table $index
        } elseif {$table ne "" && [regexp {^\s*values\("([^"]*)"\);} $line -> value]} {
            lappend found [list $pin {*}$table $value]
            set table ""
        }
    }
    return $found
}
set sharp_clock_tables [clock_arc_tables $sharp_clock_view]
set slow_clock_tables  [clock_arc_tables $slow_clock_view]
file delete $sharp_clock_view $slow_clock_view
if {[llength $sharp_clock_tables] != [llength $slow_clock_tables]} {
    utl::error FLW 904 "write_views: [llength $sharp_clock_tables] clock-to-output tables in the sharp-clock model against [llength $slow_clock_tables] at 80 ps"
}

set view_file $::env(VIEW_DIR)/${name}_$corner.lib
set handle [open $view_file]
set lines [split [read $handle] \n]
close $handle
set output {}
set templates {}
set pin ""
set type ""
set taken 0
set largest 0.0
set skip 0
foreach line $lines {
    if {[regexp {^\s*pin\(\"?([^")]+)\"?\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
    } elseif {$type eq "rising_edge" && [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)} $line -> indent kind template]} {
        lassign [lindex $sharp_clock_tables $taken] sharp_pin sharp_kind sharp_template sharp_index sharp_value
        lassign [lindex $slow_clock_tables $taken] slow_pin slow_kind slow_template slow_index slow_value
        if {"$sharp_pin $sharp_kind $sharp_template" ne "$pin $kind $template"
                || "$slow_pin $slow_kind $slow_template" ne "$pin $kind $template"} {
            utl::error FLW 905 "write_views: arc table $taken ($pin $kind) has no match in the models without derates ($sharp_pin $sharp_kind, $slow_pin $slow_kind)"
        }
        dict set templates $template 1
        set line "$indent$kind\(rf_clock_edge_$template\) \{"
        set table_indent "$indent  "
        set skip 1
        incr taken
    } elseif {$skip && [regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
        if {[string map {" " ""} $index] ne [string map {" " ""} $slow_index]
                || [string map {" " ""} $index] ne [string map {" " ""} $sharp_index]} {
            utl::error FLW 906 "write_views: load index of $pin $kind differs in the models without derates"
        }
        lappend output "${table_indent}index_1(\"0, 80\");" "${table_indent}index_2(\"$index\");"
        continue
    } elseif {$skip && [regexp {^\s*values\("([^"]*)"\);} $line -> value]} {
        set sharp [split [string map {" " ""} $sharp_value] ,]
        set slow  [split [string map {" " ""} $slow_value] ,]
        if {[llength $sharp] != [llength $slow]} {
            utl::error FLW 907 "write_views: $pin $kind has [llength $sharp] values against [llength $slow] in the slow-clock model"
        }
        foreach fast_item $sharp slow_item $slow {
            if {![string is double -strict $fast_item] || ![string is double -strict $slow_item]} {
                utl::error FLW 908 "write_views: $pin $kind values '$sharp_value' are not numbers"
            }
            if {[string match cell_* $kind]} {
                set largest [expr {max($largest, $slow_item - $fast_item)}]
            }
        }
        if {$early_arcs && [string match cell_* $kind]} {
            set edge [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
            if {![dict exists $sharp_spread $pin $edge] || ![dict exists $slow_spread $pin $edge]} {
                utl::error FLW 915 "write_views: no earliest arrival at the driver of $pin"
            }
            set sharp_shift [dict get $sharp_spread $pin $edge]
            set slow_shift  [dict get $slow_spread $pin $edge]
            if {$sharp_shift < 0.0 || $slow_shift < 0.0} {
                utl::error FLW 916 [format "write_views: %s %s spread of %.1f and %.1f ps" $pin $edge $sharp_shift $slow_shift]
            }
            set largest_spread [expr {max($largest_spread, $sharp_shift, $slow_shift)}]
            set moved {}
            foreach item $sharp {
                lappend moved [format %.5f [expr {$item - $sharp_shift}]]
            }
            set sharp $moved
            set moved {}
            foreach item $slow {
                lappend moved [format %.5f [expr {$item - $slow_shift}]]
            }
            set slow $moved
        }
        lappend output "${table_indent}values(\"[join $sharp {, }]\", \\" "${table_indent}       \"[join $slow {, }]\");"
        set skip 0
        continue
    }
    lappend output $line
}
if {!$taken || $taken != [llength $slow_clock_tables]} {
    utl::error FLW 909 "write_views: $taken clock-to-output tables in $view_file against [llength $slow_clock_tables] in the slow-clock model"
}

# a two-dimensional template beside each load template that the arcs use
set result {}
foreach line $output {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template] && [dict exists $templates $template]} {
        set load_index ""
        foreach other $output {
            if {[regexp "^\\s*lu_table_template\\($template\\)" $other]} {
                set inside 1
            } elseif {[info exists inside] && $inside && [regexp {^\s*index_1\("([^"]*)"\);} $other -> load_index]} {
                break
            }
        }
        unset -nocomplain inside
        if {$load_index eq ""} {
            utl::error FLW 910 "write_views: template $template has no load index"
        }
        lappend result "  lu_table_template(rf_clock_edge_$template) \{" \
            "    variable_1 : input_net_transition;" \
            "    variable_2 : total_output_net_capacitance;" \
            "    index_1(\"0, 80\");" "    index_2(\"$load_index\");" "  \}"
        dict unset templates $template
    }
    lappend result $line
}
if {[dict size $templates]} {
    utl::error FLW 914 "write_views: no template found for [dict keys $templates]"
}
set handle [open $view_file w]
puts -nonewline $handle [join $result \n]
close $handle
utl::info FLW 913 [format "write_views: %d clock-to-output tables made tables over the clock edge, up to %.1f ps later at 80 ps" $taken $largest]
if {$early_arcs} {
    utl::info FLW 917 [format "write_views: delays taken from the earliest paths, up to %.1f ps below the latest" $largest_spread]
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
    write_verilog $::env(VIEW_DIR)/$name.v
}
