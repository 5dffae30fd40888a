# ============================================================================
# stages.tcl   flow stages kept or redone by content
# ============================================================================

# tclsh stages.tcl SPEC RESULTS prepare|record STAGE
#
# The flow's own makefile judges a stage by file dates, and a fresh checkout
# dates every source after the results. Each stage here is judged by a hash
# of its inputs' content, chained through the stages before it. prepare
# dates the results of every stage that still matches after its sources, and
# deletes the results of the first stage that does not and of all after it.
# Stages after STAGE are left alone while everything up to it matches, since
# a run of a later stage may be writing them. Kept results are dated a few
# seconds back, one second a stage, so that an input that make wrote just
# before (the macro's Liberty copy, the partition's views) stays older:
# dated a minute back, the partition's synthesis ran again in its
# floorplan step with the floorplan's cell list (run 038).
# record writes the hash of every stage up to STAGE whose results exist
# unrecorded.
# SPEC lists one line a stage: stage {result patterns} {input files}, with
# files relative to the working folder, where $::env(NAME) stands for an
# environment variable. STAGE_SETTINGS, if set, is hashed into the first
# stage.

# Hash of the previous stage's hash and the inputs, by sha1sum on a scratch
# file: tcllib's sha1 took 200 s for the partition's GDS. The digest is the
# same as sha1::sha1 -hex over the same bytes. Comment lines of scripts,
# makefiles and constraints are left out, so that a stage is not redone
# for a comment.
proc stage_hash {previous inputs} {
    set scratch [file tempfile path]
    fconfigure $scratch -translation binary
    puts -nonewline $scratch $previous
    foreach input $inputs {
        set input [subst -nocommands -nobackslashes $input]
        if {![file isfile $input]} {
            puts -nonewline $scratch "\n$input missing"
            continue
        }
        puts -nonewline $scratch "\n$input\n"
        set handle [open $input rb]
        if {[file extension $input] in {.mk .tcl .sdc .txt}} {
            foreach line [split [read $handle] \n] {
                if {[string index [string trimleft $line] 0] ne "#"} {
                    puts -nonewline $scratch "$line\n"
                }
            }
        } else {
            fcopy $handle $scratch
        }
        close $handle
    }
    close $scratch
    set hash [lindex [exec sha1sum $path] 0]
    file delete $path
    return $hash
}

lassign $argv spec results action target
if {$action ni {prepare record} || $target eq ""} {
    puts stderr "usage: tclsh stages.tcl SPEC RESULTS prepare|record STAGE"
    exit 2
}

set handle [open $spec]
set stages {}
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend stages $line
}
close $handle

proc stage_files {results patterns} {
    set files {}
    foreach pattern $patterns {
        lappend files {*}[glob -nocomplain -directory $results -- $pattern]
    }
    return [lsort -unique $files]
}

set stamps [file join $results stamps]

# The flow's final target is its report log, so a kept stage's logs are
# dated with its results, or the flow would write the final stage again.
set logs [string map {/results/ /logs/} $results]
file mkdir $stamps
set previous [expr {[info exists ::env(STAGE_SETTINGS)] ? $::env(STAGE_SETTINGS) : ""}]
set valid 1
set past_target 0
set now [clock seconds]
set index 0
foreach line $stages {
    lassign $line stage patterns inputs
    set hash [stage_hash $previous $inputs]
    set stamp [file join $stamps $stage]
    set files [stage_files $results $patterns]
    set recorded ""
    if {[file exists $stamp]} {
        set handle [open $stamp]
        set recorded [string trim [read $handle]]
        close $handle
    }

    if {$action eq "prepare"} {
        if {$past_target && $valid} {
            break
        }
        if {$valid && [llength $files] && $recorded eq $hash} {
            foreach file [concat $files [stage_files $logs $patterns]] {
                file mtime $file [expr {$now - [llength $stages] + $index}]
            }
            puts "stages: $stage kept"
        } else {
            if {[llength $files]} {
                puts "stages: $stage redone"
            }
            set valid 0
            file delete -force {*}$files $stamp
        }
    } elseif {$past_target} {
        break
    } elseif {[llength $files] && $recorded ne $hash} {
        set handle [open $stamp w]
        puts $handle $hash
        close $handle
        puts "stages: $stage recorded"
    }
    if {$stage eq $target} {
        set past_target 1
    }
    set previous $hash
    incr index
}
if {!$past_target} {
    puts stderr "stages: no stage $target in $spec"
    exit 2
}
