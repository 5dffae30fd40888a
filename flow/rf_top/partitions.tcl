# ============================================================================
# partitions.tcl   place the six partitions in two rows about the band
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set plan  [plan::geometry]

# Every instance of the partition must have a slot, and every slot an instance.
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $plan::master} {
    lappend found [$inst getName]
  }
}
set slots [dict keys [dict get $plan slot]]
if {[lsort $found] ne [lsort $slots]} {
  utl::error FLW 968 "partitions: instances {[lsort $found]} do not match slots {[lsort $slots]}"
}

dict for {name place} [dict get $plan slot] {
  lassign $place x y orient
  place_macro -macro_name $name -location [list [plan::microns $x] [plan::microns $y]] \
    -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  utl::info FLW 969 "partitions: $name at [plan::microns $x] [plan::microns $y] $orient"
}
