# ============================================================================
# pdn.tcl   rf_top power grid, M8 and M9 mesh down to the partitions
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set plan [plan::geometry]
plan::bumps $plan columns
set first_column [lindex $columns 0 1]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# The partitions' abstracts leave a strip of M5 free along their east and
# west edges, where pdngen would run the band's straps the whole height of
# the die. M5 obstructions over the partitions keep the straps out, and are
# taken away again after pdngen (pdn_release.tcl), so that the router can
# reach the partitions' M5 pins.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $plan::master} continue
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# M9 lies under the bump columns, VDD and VSS 20 um apart, so each net
# repeats every 40 um: two bars of 2.0 um (the deck's widest M9) a column,
# 5.0 um apart centre to centre, both under the bump's 16-um pad. One
# 1.6-um strap a column read 2.32% of drop on run 027's database with the
# paired M8 straps below, two bars 1.95% (run 029's record); pdngen drops a
# second bar 1.1 um from the first. M8 crosses the whole die in VDD and VSS
# pairs (plan.tcl), which puts 16 or 17 pairs over a 155.5-um partition and
# three across the band.
#
# Band rails on M1 and M2 climb to M5 straps, which pdngen leaves out over the
# partitions (their abstracts block M1 to M5). The straps repeat every 4.32 um
# (90 M5 tracks), as inside the partitions.
#
# Via arrays: V6 and V7 cuts need 0.078 um pitch (0.046 um spacing of V7 and
# the 45 nm that the deck wants between V6 cuts), V8 0.114 um. A stack from
# M5 to M8 leaves an M6 pad as tall as its via array, and the deck allows
# M6 at most 0.64 um across its direction: arrays the height of the M8 strap
# gave 1.54-um pads and 769 M6.W.2 markers (run 026). Six rows of cuts keep
# the pad under 0.5 um.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.044 \
  -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $plan::m8_width_um -spacing $plan::m8_spacing_um \
  -pitch $plan::m8_pitch_um -offset $plan::m8_offset_um -starts_with POWER -extend_to_boundary
foreach {net column_offset} [list VDD 0.0 VSS [expr {$plan::bump_pitch_um / 2.0}]] {
  foreach side {-1 1} {
    add_pdn_stripe -grid top -layer M9 -width $plan::m9_width_um -pitch $plan::bump_pitch_um \
      -offset [expr {$first_column + $column_offset + $side * $plan::m9_bar_offset_um}] \
      -nets $net -extend_to_boundary
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each partition's M5 supply pins join every M8 strap that crosses them. The
# 0.54-um halo keeps the top's own M5 straps out of the partitions' outlines
# and off their pin edges, while they still reach the outer rails of the
# band, which start 1.08 um from the pin edges.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $plan::master \
  -halo {0.54 0.54 0.54 0.54} -grid_over_boundary

add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
