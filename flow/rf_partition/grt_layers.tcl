# ============================================================================
# grt_layers.tcl   global-route capacity of the vertical layers
# ============================================================================

# At the platform's 25% on every layer, two 100-um nets of the logic column
# were detoured over a west macro (34 overflows on M4 and M5 after 30
# rounds). The column's vertical layers carry its north-south traffic, so
# they are reduced by 15% alone.
#
# Moving horizontal wires from M2 to M4 (55% off M2, 15% off M4) left 253
# overflows over the macros, since the logic column then lacked horizontal
# capacity (run 005).
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15

# The clock root runs from the pin along the south margin with double
# spacing, where 381 gcells overflowed after 30 rounds until the router took
# the rule off by itself (GRT-0273). The tree's rules are taken off before
# routing instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "\[INFO FLW-0950\] non-default rule taken off [expr {[info exists cleared] ? $cleared : 0}] clock nets"

# ----------------------------------------------------------------------------
# Repair margins after global routing
# ----------------------------------------------------------------------------

# Extraction of the routed partition found setup 65 ps and slew 52 ps worse
# than the global route's estimates on the same paths (run 005: -0.5 ps at
# global route, -65.9 ps and 372 ps after routing). The repair that follows
# global routing keeps that much in hand. At a slew margin of 20%, two
# long nets (213 and 98 um, 21 and 10 loads) still reached 340 ps after
# extraction (run 038), so the margin is 40%.
set ::env(SETUP_SLACK_MARGIN) 40
set ::env(SLEW_MARGIN)        40
