# ============================================================================
# plan.tcl   rf_top floorplan geometry from the partition abstract
# ============================================================================

namespace eval plan {

  # --------------------------------------------------------------------------
  # Choices
  # --------------------------------------------------------------------------
  # The band holds all top logic, 30 um between the two pin edges. At 20 um
  # its horizontal tracks overflowed in global routing wherever the top's
  # logic gathered (1,343 gcells after 15 rounds, run 015). The die edge stands 2.16 um (five 0.432-um grid steps) off the partition
  # array, room for the pin shapes and the M4-to-M6 vias of the east pins in
  # front of the partitions. Channels take any horizontal slack up to the
  # 10-um limit, and vertical slack widens the band up to 30 um, then the
  # edges.
  # Band rows keep 1.08 um (four rows) from each pin edge, so the partition
  # pins can be reached on M5 from the band.
  variable aspect         1.5
  variable band_um        30.0
  variable band_max_um    30.0
  variable edge_um        2.16
  variable channel_min_um 2.16
  variable channel_max_um 10.0
  variable halo_um        1.08
  variable master         rf_partition

  # M8 supply straps across the die, as pdn.tcl draws them: a VDD and a VSS
  # strap side by side (1.6 um wide, 1.0 um apart, the spacing that the
  # technology LEF asks between such wide straps), one pair every 9.276 um.
  # pdngen centres the first VDD strap on the offset.
  #
  # The drop analysis gives a partition's whole current to the middle of
  # each of its supply pins, 0.12-um M5 straps as tall as the partition
  # (3.9 ohm/um), so the drop counted at a partition is mostly that of the
  # strap between its middle and the nearest via stack. With one strap of
  # each net every 10.8 um, those middles lay 1.7 to 3.7 um from a stack of
  # their net, and the partitions read 3.23% on VDD and 3.11% on VSS (run
  # 027). A pair centred on the middle line of both partition rows puts a
  # stack of each net 1.3 um from it: the pitch divides the 185.52 um
  # between the rows' middle lines 20 times, and the offset puts a pair's
  # centre on the south row's. Regridding run 027's database so gave 2.32%
  # and 2.22% (run 029's record).
  #
  # The pairs keep 1.45 um from the south pin edge (157.95 um) and 1.45 um
  # from the north one (187.95 um), so that no via stack stands on a pin
  # edge (run 021).
  variable m8_width_um    1.6
  variable m8_spacing_um  1.0
  variable m8_pitch_um    9.276
  variable m8_offset_um   4.682

  # Instance, row and column. The north row stands upright with its pin edge
  # (south) on the band, and the south row is mirrored about the x axis (MX).
  variable slots {
    u_partition_0 north 0
    u_partition_1 north 1
    u_partition_2 north 2
    u_partition_3 south 0
    u_partition_4 south 1
    u_partition_5 south 2
  }

  proc snap_down {value grid} { expr {($value / $grid) * $grid} }
  proc snap_up {value grid} { expr {(($value + $grid - 1) / $grid) * $grid} }
  proc lcm {a b} {
    set x $a
    set y $b
    while {$y} { lassign [list $y [expr {$x % $y}]] x y }
    expr {$a / $x * $b}
  }

  # --------------------------------------------------------------------------
  # Geometry in database units
  # --------------------------------------------------------------------------
  # Returns a dict: die, band (facing edges), rows (placeable band), channel,
  # edge_x, edge_y, x_grid, and for each slot its {x y orient} (lower left).
  proc geometry {} {
    variable aspect
    variable band_um
    variable band_max_um
    variable edge_um
    variable channel_min_um
    variable channel_max_um
    variable halo_um
    variable master
    variable slots

    set db [ord::get_db]
    set tech [$db getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set block_master [$db findMaster $master]
    if {$block_master eq "NULL"} { error "plan: no LEF master $master" }
    set width [$block_master getWidth]
    set height [$block_master getHeight]

    set site ""
    foreach lib [$db getLibs] {
      foreach candidate [$lib getSites] {
        if {[$candidate getName] eq $::env(PLACE_SITE)} { set site $candidate }
      }
    }
    if {$site eq ""} { error "plan: no site $::env(PLACE_SITE)" }
    set row_height [$site getHeight]

    # Partitions go on the site grid and on the M5 track grid, so that their
    # M5 pins and supply straps land on the top's tracks.
    set m5_pitch [[$tech findLayer M5] getPitch]
    set x_grid [lcm [$site getWidth] $m5_pitch]

    set um [list apply {{dbu value} { expr {int(round($value * $dbu))} }} $dbu]
    set band [{*}$um $band_um]
    set band_max [{*}$um $band_max_um]
    set edge [snap_up [{*}$um $edge_um] $x_grid]
    set channel_min [{*}$um $channel_min_um]
    set channel_max [snap_down [{*}$um $channel_max_um] $x_grid]
    set halo [{*}$um $halo_um]

    # The width comes from the taller of the two stacks. A width on twice the
    # x grid keeps the height of 1.5 times it on whole database units.
    set height_stack [expr {2 * $height + $band + 2 * $edge}]
    set width_stack [expr {3 * $width + 2 * $channel_min + 2 * $edge}]
    set die_width [expr {max($width_stack, int(ceil($height_stack / $aspect)))}]
    set die_width [snap_up $die_width [expr {2 * $x_grid}]]
    set die_height [expr {$die_width * 3 / 2}]

    # Vertical slack widens the band up to its maximum, then the edges.
    set band [expr {$die_height - 2 * $height - 2 * $edge}]
    set edge_y $edge
    if {$band > $band_max} {
      set band $band_max
      set edge_y [expr {($die_height - 2 * $height - $band) / 2}]
    }

    # Horizontal slack widens the channels up to their maximum, then the edges.
    set channel [snap_down [expr {($die_width - 3 * $width - 2 * $edge) / 2}] $x_grid]
    set channel [expr {min($channel, $channel_max)}]
    set edge_x [snap_down [expr {($die_width - 3 * $width - 2 * $channel) / 2}] $x_grid]

    set south_y [snap_down $edge_y $row_height]
    set north_y [expr {$south_y + $height + $band}]
    set result [dict create \
      die [list 0 0 $die_width $die_height] \
      band [list $edge_x [expr {$south_y + $height}] [expr {$die_width - $edge_x}] $north_y] \
      channel $channel edge_x $edge_x edge_y $south_y x_grid $x_grid dbu $dbu \
      partition_width $width partition_height $height]

    foreach {name row column} $slots {
      set x [snap_down [expr {$edge_x + $column * ($width + $channel)}] $x_grid]
      if {$row eq "north"} {
        dict set result slot $name [list $x $north_y R0]
      } else {
        dict set result slot $name [list $x $south_y MX]
      }
    }

    # Band rows keep a halo from both pin edges.
    set band_box [dict get $result band]
    set row_low [snap_up [expr {[lindex $band_box 1] + $halo}] $row_height]
    set row_high [snap_down [expr {[lindex $band_box 3] - $halo}] $row_height]
    dict set result rows [list $edge_x $row_low [expr {$die_width - $edge_x}] $row_high]
    return $result
  }

  # Spans {low high} in um of every M8 strap, VDD and VSS, up to a height
  proc m8_rows {height} {
    variable m8_width_um
    variable m8_spacing_um
    variable m8_pitch_um
    variable m8_offset_um
    set rows {}
    set low [expr {$m8_offset_um - $m8_width_um / 2.0}]
    for {set y $low} {$y < $height} {set y [expr {$y + $m8_pitch_um}]} {
      lappend rows [list $y [expr {$y + $m8_width_um}]]
      set vss [expr {$y + $m8_width_um + $m8_spacing_um}]
      lappend rows [list $vss [expr {$vss + $m8_width_um}]]
    }
    return $rows
  }

  proc microns {value} {
    format %.3f [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
  }
}

namespace eval plan {

  # --------------------------------------------------------------------------
  # Bumps
  # --------------------------------------------------------------------------
  # Columns 20 um apart take VDD and VSS in turn, so each net has an M9 strap
  # every 40 um. Along its column each net has a bump every 40 um, with the
  # VDD rows 10 um below and the VSS rows 10 um above the band's centre line,
  # so the band's cells are as near to one net's bumps as to the other's.
  # The columns are centred on the die.
  variable bump_pitch_um 40.0

  # M9 under each bump column: two bars, each this far from the column's
  # centre line (pdn.tcl), and the bump's feed points on both (bumps.tcl)
  variable m9_width_um      2.0
  variable m9_bar_offset_um 2.5

  # Returns {net x y} in um for every bump, and sets column to {net x} pairs.
  proc bumps {plan {columns_var ""}} {
    variable bump_pitch_um
    variable m9_width_um
    variable m9_bar_offset_um
    if {$columns_var ne ""} { upvar $columns_var columns }
    lassign [dict get $plan die] x0 y0 x1 y1
    lassign [dict get $plan band] band_x0 band_y0 band_x1 band_y1
    set width [microns $x1]
    set height [microns $y1]
    set centre [expr {([microns $band_y0] + [microns $band_y1]) / 2.0}]
    set half [expr {$bump_pitch_um / 2.0}]
    set strap [expr {2 * $m9_bar_offset_um + $m9_width_um}]

    set column_count [expr {int(floor(($width - $strap) / $half)) + 1}]
    set first_x [expr {($width - ($column_count - 1) * $half) / 2.0}]
    set columns {}
    set sites {}
    for {set column 0} {$column < $column_count} {incr column} {
      set net [expr {$column % 2 ? "VSS" : "VDD"}]
      set x [expr {$first_x + $column * $half}]
      lappend columns [list $net $x]
      set offset [expr {$column % 2 ? $half / 2.0 : -$half / 2.0}]
      set middle [expr {$centre + $offset}]
      set low [expr {$middle - floor(($middle - $half / 2.0) / $bump_pitch_um) * $bump_pitch_um}]
      for {set y $low} {$y < $height - $half / 2.0} {set y [expr {$y + $bump_pitch_um}]} {
        lappend sites [list $net [format %.3f $x] [format %.3f $y]]
      }
    }
    return $sites
  }
}
