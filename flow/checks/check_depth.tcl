# ============================================================================
# check_depth.tcl   sustained rates at each accepted write-buffer depth
# ============================================================================

# tclsh flow/checks/run.tcl depth [-depths {4 8 12}] [-revisions {base eco}]
#     [-min_reads 6] [-min_writes 3]

set here [file dirname [file normalize [info script]]]
source $here/common.tcl
set ::check_name depth

set options [check_options {
    depths      {4 8 12}
    revisions   {base eco}
    eco_sources build/eco/src
    min_reads   6
    min_writes  3
    test        workload
    work        build/checks/depth
    seconds     900
} $argv]
dict with options {}

check_tools {verilator make timeout}
file mkdir $work

# ----------------------------------------------------------------------------
# Sources of a revision
# ----------------------------------------------------------------------------

# The base revision is the checkout, the ECO revision the patched copy that
# make eco-sources writes.
proc revision_root {revision} {
    switch -- $revision {
        base    { return . }
        eco     { return $::eco_sources }
        default { check_fail "unknown revision $revision" }
    }
}

# The RTL sets BUFFER_DEPTH in rf_partition alone, and rf_top instantiates it
# without an override. The simulator cannot override a parameter below the
# top from its command line, so the run compiles a copy of rf_top.v whose six
# partition instances carry the depth, beside the untouched sources.
proc depth_top {root depth folder} {
    set input [open $root/rtl/rf_top.v r]
    set text [read $input]
    close $input
    set count [regsub -all {rf_partition(\s+)u_partition_} $text \
                   "rf_partition #(.BUFFER_DEPTH($depth))\\1u_partition_" text]
    if {$count != 6} {
        check_fail "$root/rtl/rf_top.v: $count partition instances found, 6 expected"
    }
    set output [open $folder/rf_top.v w]
    puts -nonewline $output $text
    close $output
    return $folder/rf_top.v
}

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

set results {}
set failures {}

foreach revision $revisions {
    set root [revision_root $revision]
    set rtl [lsort [glob -nocomplain $root/rtl/*.v]]
    set bench [list $root/tb/rf_model.sv $root/tb/rf_tb.sv]
    set models [concat $root/tb/fakeregfile_64x64.v [lsort [glob -nocomplain $root/tb/cells/*.v]]]
    if {[llength $rtl] == 0} {
        check_fail "no RTL under $root/rtl (for the ECO revision, run make eco-sources)"
    }
    check_files [concat $bench $models]

    foreach depth $depths {
        set name ${revision}_$depth
        set folder [file normalize $work/$name]
        file delete -force $folder
        file mkdir $folder

        set sources [list [depth_top $root $depth $folder]]
        foreach path $rtl {
            if {[file tail $path] ne "rf_top.v"} {
                lappend sources [file normalize $path]
            }
        }
        lappend sources {*}[lmap path [concat $models $bench] {file normalize $path}]

        set status [check_run $folder/build.log $seconds verilator --binary --timing \
                        --build-jobs 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                        --top-module rf_tb --Mdir $folder/obj -o bench {*}$sources]
        if {$status} {
            lappend failures "$name: build stopped with status $status: [check_first_error $folder/build.log]"
            continue
        }
        set status [check_run $folder/run.log $seconds $folder/obj/bench +test=$test \
                        +buffer_depth=$depth +period_ns=1.176]
        if {$status} {
            lappend failures "$name: simulation stopped with status $status (log $folder/run.log)"
            continue
        }

        # figures and verdict of the run
        set reads ""
        set writes ""
        set verdict ""
        set input [open $folder/run.log r]
        foreach line [split [read $input] \n] {
            regexp {^FIGURE reads_per_cycle ([0-9.]+)$} $line -> reads
            regexp {^FIGURE writes_per_cycle ([0-9.]+)$} $line -> writes
            if {[regexp {^BENCH (PASS|FAIL)$} $line -> word]} {
                set verdict $word
            }
        }
        close $input
        set shown [list $reads $writes $verdict]
        set shown [lmap value $shown {if {$value eq ""} {string cat --} {string cat $value}}]
        lappend results [format "%-8s %5d %8s %8s   %s" $revision $depth {*}$shown]
        if {$reads eq "" || $writes eq ""} {
            lappend failures "$name: a FIGURE line is missing (log $folder/run.log)"
        } elseif {$reads < $min_reads || $writes < $min_writes} {
            lappend failures "$name: $reads reads and $writes writes a cycle, below $min_reads and $min_writes"
        }
        if {$verdict ne "PASS"} {
            lappend failures "$name: the bench did not pass (log $folder/run.log)"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "revision depth    reads   writes   bench"
foreach line $results {
    puts $line
}
foreach line $failures {
    puts "  $line"
}
if {[llength $failures]} {
    check_fail "[llength $failures] of [expr {[llength $revisions] * [llength $depths]}] runs below $min_reads reads and $min_writes writes a cycle or failed"
}
check_pass "$test run at depths [join $depths {, }] in revisions [join $revisions { and }]: at least $min_reads reads and $min_writes writes a cycle"
