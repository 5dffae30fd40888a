# ============================================================================
# cts_prepare.tcl   partition clock pins and clock root before the tree
# ============================================================================

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# ----------------------------------------------------------------------------
# Partition clock pins off the tree builder
# ----------------------------------------------------------------------------

# The tree builder puts hardened blocks on a macro tree of its own, clocked
# well apart from the registers. The pins are taken off here and driven from
# the clock root by buffers of their own after the tree (cts_balance.tcl).
set ::partition_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::partition_clock_pins $iterm
    }
}
if {![llength $::partition_clock_pins]} {
    utl::error FLW 992 "no partition clock pin on net [$clock_net getName]"
}
foreach iterm $::partition_clock_pins {
    $iterm disconnect
}
utl::info FLW 993 "[llength $::partition_clock_pins] partition clock pins held back from the tree"

# ----------------------------------------------------------------------------
# Root buffer in the band
# ----------------------------------------------------------------------------

# The clock pin is on the north edge, about 160 um of wire from the band, and
# the port's driving cell (BUFx2, RVT) is weak. A BUFx12 in the band, midway
# between the partitions' pin edges and at the mean x of their clock pins,
# takes that wire with one input pin, and the tree and the partition buffers
# hang on its output. Below the port itself the root stood 19 um from the
# middle column's clock pins and 97 um from the west column's, which arrived
# 34 ps apart (run 017).
set pin_x {}
set pin_y {}
foreach iterm $::partition_clock_pins {
    set box [$iterm getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
}

set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set root   [odb::dbInst_create $block $master clock_root_buffer]
set tree   [odb::dbNet_create $block clock_root]
$tree setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $tree
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $tree

set x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] - [$master getWidth] / 2}]
set y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
$root setLocation $x $y
$root setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Input buffer under the pin
# ----------------------------------------------------------------------------

# Driven by the port's BUFx2, the 197 um of wire from the pin to the root
# (37 fF) left 308 ps of slew at the port and 357 ps at the root's input at
# SS, against 320 (run 032). A BUFx12 in the band's north row under the pin
# takes the port with the 158 um that cross the partition row (at three
# times the minimum spacing on M6 and M7, grt_layers.tcl) and drives the
# rest of the trunk to the root.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set band_top 0
foreach row [$block getRows] {
    set band_top [expr {max($band_top, [[$row getBBox] yMax])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set input     [odb::dbInst_create $block $master clock_input_buffer]
set input_net [odb::dbNet_create $block clock_input]
$input_net setSigType CLOCK
[$root findITerm A] disconnect
[$input findITerm A] connect $clock_net
[$input findITerm Y] connect $input_net
[$root findITerm A] connect $input_net
$input setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}] \
    [expr {$band_top - $row_height}]
$input setPlacementStatus PLACED

detailed_placement
lassign [$root getLocation] x y
utl::info FLW 994 "clock root buffer at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
lassign [$input getLocation] x y
utl::info FLW 996 "clock input buffer at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
