# ============================================================================
# eco_route.tcl   repair and incremental routing on a routed block
# ============================================================================
# Sourced by final_eco.tcl after the threshold-voltage swap, in the final
# stage's session, with each corner's extracted SPEF loaded. What the swap
# left (setup misses and slew over the Liberty's limit, both after
# extraction) is repaired by sizing and buffering, the new and changed
# cells are legalised, the wires of every net whose pins changed or moved
# are removed, and those nets are routed again, globally and in detail,
# while every other wire stays. The final stage then writes the database,
# netlist and GDS of the result.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc eco_route_state {block} {
    # Each signal net's pins, with their cells' masters and places
    set state [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

# Input ports that meet logic with no buffer (or hold buffer) between: the
# top's scan inputs are stitched after the ports were buffered, and
# scan_in[25] and [26] met scan flops directly (run 029)
proc eco_route_unbuffered {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match BUF* $master] && ![string match HB* $master]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
set slew_before  [sta::max_slew_violation_count]
set unbuffered [eco_route_unbuffered $block]
if {$setup_before >= 0 && $slew_before == 0 && ![llength $unbuffered]} {
    utl::info FLW 975 "eco_route: no setup or slew miss and no unbuffered input left, nothing to repair"
    return
}
utl::info FLW 976 [format "eco_route: setup %.2f ps, hold %.2f ps, %d slew violations before" \
    $setup_before $hold_before $slew_before]

set before [eco_route_state $block]
set placed_before {}
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The filler masters in use, for filling again after the repair (the final
# stage's environment no longer names them)
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [[$inst getMaster] getName]
    }
}
set fillers [lsort -unique $fillers]
if {![llength $fillers]} {
    utl::error FLW 981 "eco_route: no filler cells in the routed database"
}
remove_fillers

# The global router's capacities of the route stage are settings of the
# session that made them, so the nets routed again here would see every
# track free. The level's global-route script (ECO_GRT_TCL, since the flow
# clears PRE_GLOBAL_ROUTE_TCL in this stage) gives them again; the top's
# obstructions and clock port rule stand in the database already, so the
# commands that would make them a second time are held for the while.
set held_commands {odb::dbObstruction_create create_ndr assign_ndr}
foreach command $held_commands {
    rename $command ${command}_held
    proc $command {args} {}
}
source $::env(ECO_GRT_TCL)
foreach command $held_commands {
    rename $command {}
    rename ${command}_held $command
}
utl::info FLW 973 "eco_route: global-route capacities of [file tail $::env(ECO_GRT_TCL)] set again"
global_route -start_incremental

# A buffer for each unbuffered input, at its first load; legalised below
foreach bterm $unbuffered {
    set net   [$bterm getNet]
    set name  "port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
    set first [[lindex [$net getITerms] 0] getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
}
utl::info FLW 974 "eco_route: [llength $unbuffered] unbuffered inputs buffered: [lmap b $unbuffered {$b getName}]"
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
# With the extracted SPEF alone, the nets that the repair touches or makes
# have no parasitics (EST-0027) and are timed on their pins. Run 032's setup
# repair so took its own +5.75 ps for -129.3 ps after extraction, and run
# 033's slew repair hung BUFx2 cells on nets of 22 fF, which cost up to
# 47 ps of wire each. Every net is first estimated from placement, and the
# SPEF is then read again over them, so that the untouched nets keep their
# extracted parasitics and the repair estimates each net that it changes.
# Setup is repaired by sizing alone, which keeps each net's topology, and
# slew 20% under the limit: the scan enables that repair had left at 308 ps
# at SS were 337 ps at FF (run 032).
# The swap's own SPEF is gone by now, and the swap changed no wire, so the
# routed database is extracted again in a session of its own.
set spef    $::env(RESULTS_DIR)/6_eco_route.spef
set extract $::env(RESULTS_DIR)/6_eco_route_extract.tcl
set handle [open $extract w]
puts $handle "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $handle "write_spef $spef"
close $handle
exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -no_init -exit $extract >@ stdout 2>@ stderr
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
file delete $spef $extract
utl::info FLW 982 [format "eco_route: setup %.2f ps with the SPEF read over the estimates" [worst_slack -max]]

# The top buffers partition inputs over the slew limit at the pin first
if {[env_var_exists_and_non_empty ECO_PIN_BUFFERS_TCL]} {
    source $::env(ECO_PIN_BUFFERS_TCL)
}

# Violating pins by name, found exactly (hierarchical names carry
# brackets), with their database nets
proc eco_route_slew_pins {} {
    with_output_to_variable report {
        report_check_types -max_slew -violators
    }
    set pins {}
    foreach line [split $report "\n"] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        set name [lindex $line 0]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            set pin [get_ports -quiet [string map {[ ? ] ?} $name]]
        }
        if {$pin eq "NULL" || $pin eq ""} {
            utl::warn FLW 983 "eco_route: slew violator $name not found"
            continue
        }
        dict set pins $name $pin
    }
    return $pins
}

proc eco_route_slew_nets {} {
    set nets {}
    dict for {name pin} [eco_route_slew_pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [[sta::sta_to_db_net $net] getName] 1
        }
    }
    return [dict keys $nets]
}

# Other slew is repaired on the nets over the limit alone. Run 034's
# repair at a margin of 20% took every net within 20% of the limit, put 63
# buffers in 95 nets for 17 pins over the limit, and its rerouted nets took
# setup from +0.20 to -52.27 ps. Every other signal net is held
# (dont_touch) for the repair, which then leaves it as it is. The repair
# judges a net by its estimate from placement, which can read a routed
# net's slew low (a 137-um net at 331.6 ps against 320 passed at 20% in
# a trial on run 034's database), so a net still over the limit is given
# again with a wider margin.
foreach margin {20 40 60} {
    set over [eco_route_slew_nets]
    if {![llength $over]} {
        break
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[$net getName] in $over} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    utl::info FLW 972 "eco_route: [llength $over] nets over the slew limit repaired at a margin of $margin%, [llength $held] held"
    repair_design -slew_margin $margin
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# A load pin still over the limit gets a buffer of its own, midway
# between its driver and itself, which drives it alone. Run 037's top kept
# one such pin (a repair buffer's input at 345 ps) after all three margins.
set load_buffers 0
dict for {name pin} [eco_route_slew_pins] {
    if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set load [sta::sta_to_db_pin $pin]
    if {[llength $drivers] != 1 || $load eq "NULL"} {
        continue
    }
    set driver [sta::sta_to_db_pin [lindex $drivers 0]]
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    set buffer_name "slew_load_buffer_[incr load_buffers]"
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
}
utl::info FLW 984 "eco_route: $load_buffers load pins still over the slew limit buffered midway"

repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal
if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 5
}
# Only new and resized cells are legalised. In a trial on the partition,
# legalising every cell moved 11 cells beside two repair buffers, and one
# of their nets, routed again, grew from 62 to 234 um.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $placed_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins, or their cells, changed lose their wires
set after [eco_route_state $block]
set dirty 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr dirty
}
utl::info FLW 977 "eco_route: $dirty nets to route again"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend arguments -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend arguments -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$arguments
set markers [detailed_route_num_drvs]
if {$markers > 0} {
    utl::error FLW 978 "eco_route: $markers violations left after detailed routing"
}
if {![design_is_routed]} {
    utl::error FLW 979 "eco_route: nets left unrouted"
}
filler_placement $fillers
global_connect
check_placement
utl::info FLW 980 "eco_route: routed again without violations; the final report extracts the result"
