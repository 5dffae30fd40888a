# ============================================================================
# fit_rc.tcl   routed length and vias of each net, by layer
# ============================================================================

# FIT_ODB is read, FIT_OUT gets one line a signal net (name | layer and
# length in um ... | cut layer and vias ...), and FIT_SPEF the extraction.
read_db $::env(FIT_ODB)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set output  [open $::env(FIT_OUT) w]
set decoder [odb::dbWireDecoder]
set count   0

foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
        continue
    }
    set lengths [dict create]
    set vias    [dict create]
    set layer   ""
    set last    {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {[llength $last]} {
                set step [expr {(abs([lindex $point 0] - [lindex $last 0])
                               + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
                if {![dict exists $lengths $layer]} {
                    dict set lengths $layer 0.0
                }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $step}]
            }
            set last $point
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set cut [[$via getBottomLayer] getName]
            dict incr vias $cut
            set layer [[$decoder getLayer] getName]
            set last [$decoder getPoint]
        }
    }
    puts $output "[$net getName] | $lengths | $vias"
    incr count
}
close $output
if {!$count} {
    error "fit_rc: no routed signal net in $::env(FIT_ODB)"
}
puts "fit_rc: $count nets written to $::env(FIT_OUT)"

# Extraction after the lengths, since the extractor reorders the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FIT_RULES)
write_spef $::env(FIT_SPEF)
