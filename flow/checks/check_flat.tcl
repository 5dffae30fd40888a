# ============================================================================
# check_flat.tcl   flat timing of rf_top through its partitions
# ============================================================================

# tclsh flow/checks/run.tcl flat [-modes {func shift}]

set here [file dirname [file normalize [info script]]]
source $here/common.tcl
set ::check_name flat

set options [check_options {
    top_config        signoff/rf_top.toml
    partition_config  signoff/rf_partition.toml
    top_signoff       build/signoff_top
    partition_signoff build/signoff_partition
    top_netlist       ""
    top_spef          ""
    partition_netlist ""
    partition_spef    ""
    sdc               flow/rf_top/rf_top.sdc
    macro_lib         build/rf_partition/views/fakeregfile_64x64.lib
    instances         {u_partition_0 u_partition_1 u_partition_2 u_partition_3 u_partition_4 u_partition_5}
    partition_scan    4800
    modes             {func shift}
    work              build/checks/flat
    seconds           3600
} $argv]
dict with options {}

check_tools {sta openroad timeout}
check_files [list $top_config $partition_config $sdc $macro_lib]
file mkdir $work

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The flow's file, a sign-off run's, or one written from the database
proc level_inputs {level results signoff netlist spef} {
    global work
    set odb $results/6_final.odb
    if {$netlist eq ""} {
        foreach candidate [list $results/6_final.v $signoff/layout/final.v] {
            if {[file readable $candidate]} {
                set netlist $candidate
                break
            }
        }
    }
    if {$netlist eq ""} {
        if {![file readable $odb]} {
            check_fail "missing input: $level netlist ($results/6_final.v, $signoff/layout/final.v or $odb)"
        }
        set netlist [check_write_netlist $odb $work/$level.v]
    }
    if {$spef eq ""} {
        foreach candidate [list $results/6_final.spef $signoff/parasitics/slow.spef] {
            if {[file readable $candidate]} {
                set spef $candidate
                break
            }
        }
    }
    if {$spef eq ""} {
        if {![file readable $odb]} {
            check_fail "missing input: $level SPEF ($results/6_final.spef, $signoff/parasitics/slow.spef or $odb)"
        }
        set spef [extract_spef $odb $work/$level.spef]
    }
    check_files [list $netlist $spef]
    return [list $netlist $spef]
}

# ASAP7 has one extraction rule set, so one SPEF serves both corners.
proc extract_spef {odb spef} {
    set script [file rootname $spef]_extract.tcl
    set output [open $script w]
    puts $output [string map [list @ODB@ [file normalize $odb] @SPEF@ [file normalize $spef] \
        @RULES@ $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules] {
read_db @ODB@
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file @RULES@
write_spef @SPEF@
}]
    close $output
    set log [file rootname $spef]_extract.log
    if {[check_run $log 1800 openroad -threads 1 -no_init -exit $script] || ![file exists $spef]} {
        check_fail "no SPEF extracted from $odb (log $log)"
    }
    return $spef
}

set top_results       [file dirname [dict get [check_config_files $top_config] odb]]
set partition_results [file dirname [dict get [check_config_files $partition_config] odb]]
lassign [level_inputs rf_partition $partition_results $partition_signoff $partition_netlist $partition_spef] \
    partition_netlist partition_spef
lassign [level_inputs rf_top $top_results $top_signoff $top_netlist $top_spef] top_netlist top_spef

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One corner a session, SS for setup and FF for hold: with several loaded,
# a view takes another corner's arcs. The partition's SPEF is read once
# for each instance.

set results {}
foreach mode $modes {
    foreach {corner check} {SS max FF min} {
        set name $mode\_[string tolower $corner]
        set script $work/$name.tcl
        set output [open $script w]
        foreach library [check_libraries $corner $macro_lib] {
            puts $output "read_liberty [file normalize $library]"
        }
        puts $output "read_verilog [file normalize $partition_netlist]"
        puts $output "read_verilog [file normalize $top_netlist]"
        puts $output "link_design rf_top"
        puts $output "read_spef [file normalize $top_spef]"
        foreach instance $instances {
            puts $output "read_spef -path $instance [file normalize $partition_spef]"
        }
        puts $output "set ::env(SIGNOFF_MODE) $mode"
        puts $output "set ::clock_tree_built 1"
        puts $output [string map [list @INSTANCES@ $instances] {
# The port budgets count from the mean clock arrival at the top's own
# registers, the point to which the neighbours balance, as in the top's
# sign-off run, where each partition is a block whose registers do not
# count. Read flat, the partitions' registers would count as well: in run
# 040 they took the mean from about 496 ps (the top's registers) to 533.9
# ps, and every input budget started that much later. The arrival helper
# that the SDC sources is given the top's registers alone.
rename source ::flat_source
proc source {args} {
    set result [uplevel 1 [list ::flat_source {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl"
            && [info procs ::clock_arrival::latencies_all] eq ""} {
        rename ::clock_arrival::latencies ::clock_arrival::latencies_all
        proc ::clock_arrival::latencies {{skip {}}} {
            set found {}
            dict for {clock pins} [::clock_arrival::latencies_all $skip] {
                dict for {pin corners} $pins {
                    if {[lindex [split [sta::get_full_name $pin] /] 0] ni {@INSTANCES@}} {
                        dict set found $clock $pin $corners
                    }
                }
            }
            return $found
        }
    }
    return $result
}
}]
        puts $output "source [file normalize $sdc]"
        puts $output {if {[info procs ::clock_arrival::latencies_all] eq ""} {error "FLAT: the SDC did not source the arrival helper"}}
        puts $output [string map [list @CHECK@ $check @INSTANCES@ $instances] {
# Drivers without parasitics, those that drive no load left out (unused
# macro outputs, the tree's dummy loads, unused port bits)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set counts {missing 0 partial 0 unloaded 0}
set kind missing
foreach line [split $listing \n] {
    set name [string trim $line]
    if {[string match "Found * partially unannotated*" $name]} {
        set kind partial
        continue
    }
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [sta::get_port_pin_error port [get_ports $name]]
    }
    set loaded 0
    set net [$pin net]
    if {$net ne "NULL"} {
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                set loaded 1
            }
        }
        $pins finish
    }
    if {$loaded} {
        dict incr counts $kind
        if {[dict get $counts $kind] <= 5} {
            puts "FLAT unannotated $kind $name"
        }
    } else {
        dict incr counts unloaded
    }
}
puts "FLAT annotation [dict get $counts missing] [dict get $counts partial] [dict get $counts unloaded]"

# port budgets count from the mean clock arrival at the top's registers
puts [format "FLAT reference clk %.1f apb_pclk %.1f" [mean_clock_arrival clk] [mean_clock_arrival apb_pclk]]
report_worst_slack -@CHECK@ -digits 1
report_tns -@CHECK@ -digits 1

# register to register, where the ports' reference does not enter
set paths [find_timing_paths -from [all_registers] -to [all_registers] -path_delay @CHECK@ \
               -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths]} {
    puts [format "FLAT register slack %.1f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
} else {
    puts "FLAT register slack none"
}
report_checks -path_delay @CHECK@ -group_path_count 1 -format full_clock_expanded -digits 1

# In shift, the enable's tree from scan_en, and at SS the time at which it
# reaches each partition's pin after the clock's mean arrival, which the
# partition's constraints assume
if {$::env(SIGNOFF_MODE) eq "shift"} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay @CHECK@ \
                   -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts [format "FLAT scan_en slack %.1f %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    } else {
        puts "FLAT scan_en slack none"
    }
    if {"@CHECK@" eq "max"} {
        set reference [mean_clock_arrival clk]
        foreach instance {@INSTANCES@} {
            set latest ""
            foreach pin [get_pins -quiet -of_objects [get_nets $instance/scan_en]] {
                if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
                    continue
                }
                foreach edge {rise fall} {
                    set time [get_property $pin arrival_max_$edge]
                    if {[string is double -strict $time] && ($latest eq "" || $time > $latest)} {
                        set latest $time
                    }
                }
            }
            if {$latest eq ""} {
                puts "FLAT scan_en pin $instance none"
            } else {
                puts [format "FLAT scan_en pin %s %.1f" $instance [expr {$latest - $reference}]]
            }
        }
    }
}
}]
        close $output

        set log $work/$name.log
        set status [check_run $log $seconds sta -threads 1 -no_init -exit $script]
        if {$status} {
            check_fail "sta stopped with status $status in $name (log $log)"
        }

        # worst slack, TNS, register slack and annotation, each exactly once
        set found {}
        set input [open $log r]
        foreach line [split [read $input] \n] {
            if {[regexp {^Error} $line]} {
                check_fail "$name: $line (log $log)"
            }
            if {[regexp {^worst slack (max|min) (-?[0-9.]+)$} $line -> side value] ||
                [regexp {^worst slack (-?[0-9.]+)$} $line -> value]} {
                dict set found worst $value
            } elseif {[regexp {^tns (max|min) (-?[0-9.]+)$} $line -> side value] ||
                      [regexp {^tns (-?[0-9.]+)$} $line -> value]} {
                dict set found tns $value
            } elseif {[regexp {^FLAT register slack (-?[0-9.]+|none)$} $line -> value]} {
                dict set found register $value
            } elseif {[regexp {^FLAT annotation ([0-9]+) ([0-9]+) ([0-9]+)$} $line -> missing partial unloaded]} {
                dict set found unannotated $missing
                dict set found partial $partial
            } elseif {[regexp {^FLAT unannotated (missing|partial) (\S+)$} $line -> kind pin]} {
                puts "  $name: $kind parasitics on $pin"
            } elseif {[regexp {^FLAT reference (.*)$} $line -> value]} {
                dict set found reference $value
            } elseif {[regexp {^FLAT scan_en slack (-?[0-9.]+|none)(?: (\S+))?$} $line -> value endpoint]} {
                dict set found scan_en $value
                dict set found scan_endpoint $endpoint
            } elseif {[regexp {^FLAT scan_en pin (\S+) (-?[0-9.]+|none)$} $line -> instance value]} {
                dict set found scan_pins $instance $value
            } elseif {[regexp {^(worst slack|tns|FLAT)} $line]} {
                check_fail "$name: unparsed line '$line' (log $log)"
            }
        }
        close $input
        set keys {worst tns register unannotated partial reference}
        if {$mode eq "shift"} {
            lappend keys scan_en
            if {$check eq "max"} {
                lappend keys scan_pins
            }
        }
        foreach key $keys {
            if {![dict exists $found $key]} {
                check_fail "$name: no $key in the report (log $log)"
            }
        }
        dict set results $name [dict merge $found [dict create check $check]]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "%-10s %-6s %10s %12s %12s %12s" session check "worst ps" "TNS ps" "reg-reg ps" unannotated]
set failures {}
dict for {name found} $results {
    unset -nocomplain scan_en scan_endpoint scan_pins
    dict with found {
        puts [format "%-10s %-6s %10s %12s %12s %12s" $name [expr {$check eq "max" ? "setup" : "hold"}] \
                  $worst $tns $register "$unannotated+$partial"]
        puts "           mean clock arrival (ps): $reference"
        if {$worst < 0} {
            lappend failures "$name [expr {$check eq "max" ? "setup" : "hold"}] $worst ps"
        }
        if {[info exists scan_en]} {
            puts "           scan_en worst slack (ps): $scan_en at $scan_endpoint"
            if {$scan_en eq "none"} {
                lappend failures "$name: no timed path from scan_en"
            } elseif {$scan_en < 0} {
                lappend failures "$name scan_en $scan_en ps"
            }
        }
        if {[info exists scan_pins]} {
            if {[dict size $scan_pins] != [llength $instances]} {
                lappend failures "$name: scan_en reaches [dict size $scan_pins] partition pins, [llength $instances] expected"
            }
            dict for {instance time} $scan_pins {
                puts "           scan_en at $instance/scan_en (ps after the mean clock arrival): $time"
                if {$time eq "none" || $time > $partition_scan} {
                    lappend failures "$name: scan_en reaches $instance at $time ps, after the partition's $partition_scan"
                }
            }
        }
        if {$unannotated || $partial} {
            lappend failures "$name $unannotated unannotated and $partial partly annotated drivers"
        }
    }
}
if {[llength $failures]} {
    check_fail "rf_top flat: [join $failures {; }]"
}
check_pass "rf_top flat: setup at SS and hold at FF met in [join $modes {, }]"
