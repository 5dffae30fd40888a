# ============================================================================
# port_buffers.tcl   port buffers, output repeaters, fanout limit
# ============================================================================

# PRE_RESIZE_TCL. Global placement leaves the ports out of the wirelength
# (-skip_io), so each input buffer of the east edge was drawn towards the
# partition pins that it feeds. res_data[24] then ran 172 um west from its
# pin to its buffer and the bus-0 merge, and back east to the partition
# nearest the pin, and missed by 281 ps at global route (run 016). Each such
# buffer is moved to the band's east end at its pin's height, with the cells
# between it and the partitions, and the band is legalised again.
#
# "Between" is the buffer's fanout cone up to three cells deep, where it
# reaches a partition pin. Run 029 moved only the cells that drive a pin
# directly: the bus-0 index bits pass an AND2 and an AO21 (the debug-write
# select) before the partitions, and global placement had left both next to
# the debug registers at the band's west end. res_index[1] then ran 172 um
# west from its buffer (43 fF, 193 ps in the AND2) and back east to
# partition 5, and missed by 64.3 ps at SS (run 029; 126.6 ps after run
# 032's ECO).

set block [ord::get_db_block]
set die   [$block getDieArea]

# Band rows
set first_row [[lindex [$block getRows] 0] getBBox]
set row_x_max [$first_row xMax]
set row_y_min [$first_row yMin]
set row_y_max [$first_row yMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x_max [expr {max($row_x_max, [$box xMax])}]
    set row_y_min [expr {min($row_y_min, [$box yMin])}]
    set row_y_max [expr {max($row_y_max, [$box yMax])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The cells of the cone of inst's outputs, up to depth levels deep, that
# lie on a path to a partition pin within it (inst itself not counted)
proc partition_cone {inst depth} {
    set cone {}
    if {$depth <= 0} {
        return $cone
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {$cell eq $inst || [[$cell getMaster] isBlock]} {
                continue
            }
            set below [partition_cone $cell [expr {$depth - 1}]]
            if {[feeds_partition $cell] || [llength $below]} {
                lappend cone $cell {*}$below
            }
        }
    }
    return [lsort -unique $cone]
}

proc feeds_partition {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$pin_box xMax] != [$die xMax]} {
        continue
    }
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set y [expr {min(max($pin_y, $row_y_min), $row_y_max - $row_height)}]
    set y [expr {$row_y_min + (($y - $row_y_min) / $row_height) * $row_height}]

    # A pin above or below the band gets its buffer twice its distance from
    # the band west of the east end, so that the nets of such pins enter
    # the band over some 10 um and not all at its corner.
    set west [expr {2 * abs($pin_y - $y)}]

    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        if {[[$buffer getMaster] isBlock]} {
            continue
        }
        set group [list $buffer {*}[partition_cone $buffer 3]]
        foreach cell $group {
            $cell setLocation [expr {$row_x_max - [[$cell getMaster] getWidth] - $west}] $y
            incr moved
        }
    }
}
utl::info FLW 970 "$moved input buffers and bus cells moved beside their east pins"

# ----------------------------------------------------------------------------
# Repeaters on the outputs
# ----------------------------------------------------------------------------
# An output's port buffer stands by the cells that drive it, up to 205 um
# along the band from where its net leaves the band for the pin. The
# band's east end carries more east-west nets than M6 holds there (the
# result buses and six partitions' operands), so global routing runs these
# nets on M2 to M5 with a layer change every few microns: opr_data[20]
# took 380 um of wire and 227 vias for 252 um (run 046), and 146 outputs
# had edges over 320 ps at their pins at global route (run 047), which
# repair does not mend, since it buffers by the placement estimate.
# Repeaters at most 70 um apart along the band, the last where the net
# leaves it (the east end, or the row under a north or south pin), keep
# each stretch short whatever its layers.
set dbu [$block getDbUnitsPerMicron]
set row_x_min [$first_row xMin]
foreach row [$block getRows] {
    set row_x_min [expr {min($row_x_min, [[$row getBBox] xMin])}]
}
set repeater_pitch [expr {int(70.0 * $dbu)}]
set repeaters 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        continue
    }
    lassign [[lindex $drivers 0] getLocation] driver_x driver_y

    # Where the net leaves the band
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set exit_x [expr {min(max($pin_x, $row_x_min), $row_x_max - $row_height)}]
    set exit_y [expr {min(max($pin_y, $row_y_min), $row_y_max - $row_height)}]
    set span [expr {$exit_x - $driver_x}]
    if {abs($span) <= $repeater_pitch} {
        continue
    }
    set count [expr {(abs($span) + $repeater_pitch - 1) / $repeater_pitch}]

    # Each repeater takes over the port's net and drives the pin, so they
    # are inserted from the driver on.
    set port_net [sta::find_net [[$bterm getNet] getName]]
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$driver_x + $step * $span / $count}]
        set y [expr {$step == $count ? $exit_y : $driver_y}]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $port_net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name port_repeater
        incr repeaters
    }
}
utl::info FLW 919 "port_buffers: $repeaters repeaters on the outputs"

detailed_placement

# ----------------------------------------------------------------------------
# Fanout limit of the band's repair
# ----------------------------------------------------------------------------
# Repair before routing takes every signal wire at M6's values
# (set_rc.tcl), while a net among the band's cells routes on M2 to M4, with
# 1.5 to 2.5 times M6's resistance a micron and a via at each pin. On a
# large net that error grows with its extent: in run 046 the scan-enable
# leaf wire2957 (BUFx24, 86 loads over 29 x 10 um) was estimated at 238 ps
# of slew after global routing and extracted at 372 ps, against the 320-ps
# limit, and its net held 94 of the 97 slew violations at SS (record 047).
# A limit of 32 loads a net, for this session's repair and for the stages
# that read its SDC, splits such trees into leaves a few microns across.
# The limit is the flow's own: sign-off reads the committed SDC, which sets
# none.
set_max_fanout 32 [current_design]
utl::info FLW 918 "port_buffers: repair limits each net to 32 loads"
