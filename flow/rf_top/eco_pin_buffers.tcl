# ============================================================================
# eco_pin_buffers.tcl   slew buffers at partition inputs and outputs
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

# Every partition input within 15% of its limit counts, not only those
# over it: run 039 left u_partition_0/res_index[1] at 86.9 ps at SS after
# the ECO had buffered three other inputs, with setup slack of +52.7 ps at
# the pin in the final database; its figures at this step were not logged.
# Each input over 64 ps is logged with its slew and setup slack. The
# buffer costs about 15 ps of setup at SS (the views' setup at the pins is
# taken with sharp edges), so a pin needs 30 ps of slack to take one.
set pin_limit    80.0
set pin_near     [expr {0.85 * $pin_limit}]
set pin_logged   [expr {0.8 * $pin_limit}]
set pin_slack    30.0
set pin_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::warn FLW 957 "eco_pin_buffers: partition input $name not found in timing"
            continue
        }
        set slew  [get_property $pin slew_max]
        set slack [get_property $pin slack_max]
        if {$slew eq "" || $slew < $pin_logged} continue
        set buffered [expr {$slew > $pin_near && $slack ne "INF" && $slack > $pin_slack}]
        utl::info FLW 958 [format "eco_pin_buffers: %s slew %.1f ps setup slack %s ps%s" \
            $name $slew $slack [expr {$buffered ? ", buffered" : ""}]]
        if {!$buffered} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {[$box yMin] < $die_middle ? $band_low + $inset : $band_high - $inset}]
        set buffer_name "slew_pin_buffer_[incr pin_buffers]"
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
    }
}
utl::info FLW 959 "eco_route: $pin_buffers partition inputs within 15% of the slew limit buffered at the pin"

# ----------------------------------------------------------------------------
# Output edges
# ----------------------------------------------------------------------------
# An output whose edge at its pin is within 15% of the ports' 320-ps limit
# gets a BUFx6f of its own that drives the pin, placed where placement puts
# an output's last repeater: under a north or south pin, and for an east pin
# above or below the band twice its distance from the band west of the east
# end. In run 048 the last repeater of opr_data[57] stood at the east end,
# and its net took 176 um of M7 for 47 um (556 ps at the pin). The new net
# is estimated by the repair, so the slew repair below no longer meets the
# port, whose database net it cannot name.
set port_limit 320.0
set port_near  [expr {0.85 * $port_limit}]
set die        [$block getDieArea]
set row_x_min  [$die xMax]
set row_x_max  [$die xMin]
foreach row [$block getRows] {
    set row_x_min [expr {min($row_x_min, [[$row getBBox] xMin])}]
    set row_x_max [expr {max($row_x_max, [[$row getBBox] xMax])}]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set port [get_ports -quiet [$bterm getName]]
    if {[llength $port] != 1} {
        utl::warn FLW 920 "eco_pin_buffers: output [$bterm getName] not found in timing"
        continue
    }
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    if {$rise eq "" || $fall eq ""} continue
    set slew [expr {max($rise, $fall)}]
    if {$slew < $port_near} continue

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set y [expr {min(max($pin_y, $band_low + $inset), $band_high - $inset)}]
    set x [expr {min(max($pin_x, $row_x_min + $inset), $row_x_max - $inset)}]
    if {[$box xMax] == [$die xMax]} {
        set x [expr {max($row_x_min + $inset, $x - 2 * abs($pin_y - $y))}]
    }
    set buffer_name "slew_port_buffer_[incr port_buffers]"
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [sta::find_net [[$bterm getNet] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer_name
    utl::info FLW 923 [format "eco_pin_buffers: %s edge %.1f ps, buffered at (%.1f, %.1f) um" \
        [$bterm getName] $slew [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
utl::info FLW 924 "eco_route: $port_buffers outputs within 15% of the edge limit buffered"
