# ============================================================================
# bumps.tcl   write the bump feed points into signoff/rf_top.toml
# ============================================================================
# Usage: openroad -exit bumps.tcl, with TECH_LEF, SC_LEF, PARTITION_LEF,
# PLACE_SITE and SIGNOFF_TOML set. Rewrites the [power] table at the end of
# the file.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PARTITION_LEF)
source [file join [file dirname [info script]] plan.tcl]

set plan [plan::geometry]
set sites [plan::bumps $plan]

# A bump's pad is taken as 16 um across, as usual at a 40-um pitch, so it
# lands on both M9 bars under it over 16 um: five feed points 4 um apart on
# each bar.
set lines {}
foreach net {VDD VSS} {
  lappend lines "sources.$net = \["
  foreach site $sites {
    lassign $site site_net x y
    if {$site_net ne $net} continue
    set points {}
    foreach side {-1 1} {
      set bar_x [expr {$x + $side * $plan::m9_bar_offset_um}]
      foreach offset {-8 -4 0 4 8} {
        lappend points [format {["M9", %.3f, %.3f]} $bar_x [expr {$y + $offset}]]
      }
    }
    lappend lines "  [join $points {, }],"
  }
  lappend lines "\]"
}

set file [open $::env(SIGNOFF_TOML) r]
set text [read $file]
close $file
set marker "\[power\]"
set start [string first $marker $text]
if {$start < 0} {
  error "bumps: $::env(SIGNOFF_TOML) has no $marker table"
}
set text [string range $text 0 [expr {$start + [string length $marker]}]]
append text "# Written by flow/rf_top/bumps.tcl from the outline\n"
append text [join $lines "\n"] "\n"

set file [open $::env(SIGNOFF_TOML) w]
puts -nonewline $file $text
close $file
puts "bumps: [llength $sites] bumps, [llength [lsearch -all -index 0 $sites VDD]] VDD"
