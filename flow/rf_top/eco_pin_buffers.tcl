# ============================================================================
# eco_pin_buffers.tcl   slew buffers at partition input pins
# ============================================================================
# Sourced by eco_route.tcl (ECO_PIN_BUFFERS_TCL) after the repair session
# has its parasitics and before the slew repair.

# Slew over the limit at a partition input (80 ps, from the partition's
# timing view) comes from the wire in front of the pin: in run 034 the
# nets that the swap left over it carried 36 to 39 um of M2, and the
# repair's buffers on them were routed on M2 again (up to 137 ps). Each
# such pin with setup slack to spare gets a buffer of its own in the band
# row in front of it, which drives the pin alone; the long wire then ends
# on the buffer's input, whose limit is 320 ps.
set band_low  [[$block getDieArea] yMin]
set band_high [[$block getDieArea] yMax]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $die_middle} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}
set inset [expr {int(2.0 * $dbu)}]
with_output_to_variable slew_report {
    report_check_types -max_slew -violators
}
set pin_buffers 0
foreach line [split $slew_report "\n"] {
    if {![string match *VIOLATED* $line]} {
        continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet [string map {[ ? ] ?} $name]]
    if {$pin eq ""} {
        set pin [get_ports -quiet [string map {[ ? ] ?} $name]]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]
            && [get_property $pin slack_max] > 50.0} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {[$box yMin] < $die_middle ? $band_low + $inset : $band_high - $inset}]
        set buffer_name "slew_pin_buffer_[incr pin_buffers]"
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
    }
}
utl::info FLW 971 "eco_route: $pin_buffers partition inputs over the slew limit buffered at the pin"
