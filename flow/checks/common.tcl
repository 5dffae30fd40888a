# ============================================================================
# common.tcl   procedures common to the project's own checks
# ============================================================================

# Every check ends on one line, PASS NAME or FAIL NAME, and exits 1 on a
# fail. A missing input, tool or report line is a fail.

set ::check_name check

proc check_pass {message} {
    puts "PASS $::check_name $message"
    exit 0
}

proc check_fail {message} {
    puts "FAIL $::check_name $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

# -key value pairs over the defaults; an unknown key is a fail
proc check_options {defaults arguments} {
    if {[llength $arguments] % 2} {
        check_fail "odd argument list: $arguments"
    }
    set options $defaults
    foreach {key value} $arguments {
        set key [string trimleft $key -]
        if {![dict exists $defaults $key]} {
            check_fail "unknown option -$key"
        }
        dict set options $key $value
    }
    return $options
}

proc check_files {paths} {
    foreach path $paths {
        if {![file readable $path]} {
            check_fail "missing input: $path"
        }
    }
}

proc check_tools {tools} {
    foreach tool $tools {
        if {[auto_execok $tool] eq ""} {
            check_fail "tool $tool not found"
        }
    }
}

# A tool run with a time-out, its output in a log. Returns the exit status.
proc check_run {log seconds args} {
    set status [catch {exec timeout $seconds {*}$args >& $log} result options]
    if {!$status} {
        return 0
    }
    set code [lindex [dict get $options -errorcode] 0]
    if {$code eq "CHILDSTATUS"} {
        set exit_code [lindex [dict get $options -errorcode] 2]
        if {$exit_code == 124} {
            check_fail "[file tail [lindex $args 0]] timed out after $seconds s (log $log)"
        }
        return $exit_code
    }
    if {$code eq "CHILDKILLED"} {
        check_fail "[file tail [lindex $args 0]] killed by [lindex [dict get $options -errorcode] 2] (log $log)"
    }
    check_fail "[lindex $args 0] did not run: $result"
}

# The first error line of a log, for the verdict
proc check_first_error {log} {
    set input [open $log r]
    set text [read $input]
    close $input
    foreach line [split $text \n] {
        if {[regexp -nocase {error} $line]} {
            return [string trim $line]
        }
    }
    return "no error line"
}

# ----------------------------------------------------------------------------
# Sign-off configuration and libraries
# ----------------------------------------------------------------------------

# [files] of a sign-off configuration, with its [vars] expanded
proc check_config_files {path} {
    check_files [list $path]
    set input [open $path r]
    set section ""
    set vars {}
    set files {}
    foreach line [split [read $input] \n] {
        if {[regexp {^\s*\[([a-z_.]+)\]\s*$} $line -> section]} {
            continue
        }
        if {$section in {vars files} && [regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> key value]} {
            dict for {name text} $vars {
                set value [string map [list "\$$name" $text] $value]
            }
            dict set $section $key $value
        }
    }
    close $input
    if {![dict exists $files odb]} {
        check_fail "$path has no odb under \[files\]"
    }
    return $files
}

# LVT and SLVT cells at one corner (SS, TT, FF), the RVT buffers that give the
# ports' driving cell, and the macro's run-time view
proc check_libraries {corner macro_lib} {
    set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries {}
    foreach vt {LVT SLVT} {
        lappend libraries \
            $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libraries $folder/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz $macro_lib
    check_files $libraries
    return $libraries
}

# ----------------------------------------------------------------------------
# Netlists and parasitics from a database
# ----------------------------------------------------------------------------

# The latest database of an ORFS results folder, routed first
proc check_latest_odb {results} {
    foreach stage {6_final 5_route 4_cts 3_place} {
        if {[file readable $results/$stage.odb]} {
            return $results/$stage.odb
        }
    }
    check_fail "missing input: no placed database (3_place.odb or later) in $results"
}

# write_verilog without the physical-only cells (taps, fill, decap)
proc check_write_netlist {odb netlist} {
    check_tools openroad
    check_files [list $odb]
    file mkdir [file dirname $netlist]
    set script [file rootname $netlist].tcl
    set output [open $script w]
    puts $output [string map [list @ODB@ [file normalize $odb] @NETLIST@ [file normalize $netlist]] {
read_db @ODB@
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical @NETLIST@
}]
    close $output
    set log [file rootname $netlist].log
    if {[check_run $log 600 openroad -threads 1 -no_init -exit $script] || ![file exists $netlist]} {
        check_fail "no netlist written from $odb (log $log)"
    }
    return $netlist
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Run-time copies of the kit's RVT models under each flavour suffix that a
# netlist uses (L, SL). Flop and latch outputs get a 10-ps delay: with zero
# delay a flop behind a clock gate or buffer sees its clock a delta later
# than its neighbour and takes the neighbour's new value. The timing
# sections are dropped, and the flops read their pins in place of the
# timing checks' delayed copies: the checks run without delays, and a scan
# flop's timing-check gates outnumber its function gates.
proc check_cell_models {folder flavours} {
    set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    set sources {
        asap7sc7p5t_AO_RVT_TT_201020.v
        asap7sc7p5t_INVBUF_RVT_TT_201020.v
        asap7sc7p5t_OA_RVT_TT_201020.v
        asap7sc7p5t_SEQ_RVT_TT_220101.v
        asap7sc7p5t_SIMPLE_RVT_TT_201020.v
        empty.v
    }
    file mkdir $folder
    set models {}
    foreach flavour $flavours {
        foreach source $sources {
            check_files [list $kit/$source]
            set input [open $kit/$source r]
            set text [read $input]
            close $input
            regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavour" text
            regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $text {buf #0.01 (\1, \2);} text
            regsub -all {// Timing.*?endspecify} $text {} text
            regsub -all {\mdelayed_} $text {} text
            set model $folder/[file rootname $source]_$flavour.v
            set output [open $model w]
            puts -nonewline $output $text
            close $output
            lappend models $model
        }
    }
    return $models
}

# Flavour suffixes of the kit cells that netlists instantiate
proc check_flavours {paths} {
    set flavours {}
    foreach path $paths {
        set input [open $path r]
        set text [read $input]
        close $input
        foreach {match flavour} [regexp -all -inline {_ASAP7_75t_([A-Z]+)\s} $text] {
            dict set flavours $flavour 1
        }
    }
    return [dict keys $flavours]
}
