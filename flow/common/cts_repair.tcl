# ============================================================================
# cts_repair.tcl   macro clocks, port budgets and repair after the tree
# ============================================================================

source /opt/signoff/sdc.tcl
set common_flow [file dirname [info script]]
set block [ord::get_db_block]
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Clock arrival in ps at a pin at the slow corner, midway between early and
# late, as the port budgets take it.
proc clock_arrival_ps {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk]} {
        return ""
    }
    set times [dict get $found clk]
    set corner [expr {[dict exists $times slow] ? "slow" : [lindex [dict keys $times] 0]}]
    return [expr {[dict get $times $corner] * 1e12}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Gated and free branches
# ----------------------------------------------------------------------------

# The tree builder puts the 36 clock gates on a tree of their own and pads
# whichever side it takes to be short with chains of delay buffers, from its
# own estimates. It padded the register side by 80 ps and pushed the whole
# tree past 300 ps. Its delay buffers are removed here, and the branches are
# padded again from measured arrivals, to the latest branch: one buffer
# (about 24 ps) a round ahead of each clock gate whose registers arrive over
# 24 ps early, or at the register tree's root, so that no pad overshoots.

proc remove_buffer {inst} {
    set block  [ord::get_db_block]
    set input  [[$inst findITerm A] getNet]
    set output [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

proc gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            return $inst
        }
        if {![string match BUF* $name]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set removed 0
foreach inst [$block getInsts] {
    if {[string match *delaybuf_* [$inst getName]]} {
        remove_buffer $inst
        incr removed
    }
}
utl::info FLW 936 "$removed delay buffers of the tree builder removed"

# A buffer whose only load is another buffer adds a stage and no drive. The
# tree builder left two kinds: the register side's driver on the root net,
# beside the register tree's own root (41 ps at SS in run 042), and each
# clock gate's local root, a BUFx8 a few um from the gate (24 ps). The
# first is taken out, and each gate drives its leaf buffers itself.
proc single_buffer_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}
set collapsed_stages 0
set root_net [[[$block findInst clock_root_buffer] findITerm Y] getNet]
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
            && [single_buffer_load [[output_iterm $inst] getNet]] ne ""} {
        remove_buffer $inst
        incr collapsed_stages
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set local_root [single_buffer_load [[$inst findITerm GCLK] getNet]]
        if {$local_root ne ""} {
            remove_buffer $local_root
            incr collapsed_stages
        }
    }
}
utl::info FLW 938 "$collapsed_stages buffers that drove one buffer alone removed"

# register clock pins, grouped by their clock gate
set gated_pins {}
set free_pins  {}
set gates      {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set gate [gate_of $clock_pin]
    if {$gate eq ""} {
        lappend free_pins $clock_pin
    } else {
        dict lappend gated_pins [$gate getName] $clock_pin
        dict set gates [$gate getName] $gate
    }
}

# the register tree's root: the buffer on the root net that reaches no gate
set root_net [[[$block findInst clock_root_buffer] findITerm Y] getNet]
set register_root ""
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set reaches_gate 0
        set pending [list [[output_iterm $inst] getNet]]
        while {[llength $pending] && !$reaches_gate} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set name [[[$load getInst] getMaster] getName]
                if {[string match ICG* $name]} {
                    set reaches_gate 1
                } elseif {[string match BUF* $name] && [$load isInputSignal]} {
                    lappend pending [[output_iterm [$load getInst]] getNet]
                }
            }
        }
        if {!$reaches_gate} {
            set register_root $inst
        }
    }
}
if {$register_root eq ""} {
    utl::error FLW 937 "no register tree root on the clock root net"
}

# The gate tree had three levels over its 36 sinks, a column 70 um tall.
# Its middle level is taken out and its root, upsized, drives the leaves.
set gate_root ""
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst ne $register_root
            && [string match BUF* [[$inst getMaster] getName]]} {
        set gate_root $inst
    }
}
if {$gate_root ne ""} {
    set collapsed 0
    foreach iterm [[[output_iterm $gate_root] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && [[output_iterm $inst] getNet] ne "NULL"} {
            remove_buffer $inst
            incr collapsed
        }
    }
    $gate_root swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    utl::info FLW 939 "gate tree: $collapsed buffers of its middle level removed"
}

proc mean_arrival_ps {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [clock_arrival_ps $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# a buffer between a pin and its net, at the pin's cell
proc pad_pin {iterm name {master_name BUFx4_ASAP7_75t_L}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set net    [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set padded [odb::dbNet_create $block ${name}_net]
    $padded setSigType CLOCK
    $iterm disconnect
    $iterm connect $padded
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $padded
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Run 040's tree (whose figures equal run 039's) padded each gated branch by whole BUFx4 buffers (21.7 to
# 28.0 ps each) to the branch that was latest at the first count, and the
# macro buffers and legalisation then moved the arrivals: branch means
# ended at 264.5 to 312.6 ps at SS, and the partition's sinks spanned
# 245.2 to 314.0 ps, over its shares of 300 ps and 50 ps. On that tree,
# with the pads taken off, the branches spread 244.6 to 289.1 ps; a larger
# clock gate took the late ones up to 17 ps earlier (ICGx2: 242.1 to
# 277.9), since an ICGx1 drives the local tree's root slowly, and a pad
# added 14 to 73 ps by its cell. Each branch is now set to a common target
# by its clock gate's size and one pad of a chosen cell, chosen from its
# own measured arrivals. The target is the latest branch with the largest
# gate, or the free tree if that is later. Sizing the free tree's leaf
# buffers as well was tried and left out: a larger leaf loaded the trunk
# above it and came out later, and the free tree's sinks spread from 31.6
# to 46.1 ps, with twice the hold buffers.

# pad cells and their delay in front of a clock gate at SS, measured on
# run 040's tree (mean of the 36 branches)
set pad_cells {none 0.0 BUFx6f_ASAP7_75t_L 15.9 BUFx3_ASAP7_75t_L 17.1
               BUFx2_ASAP7_75t_L 20.0 BUFx16f_ASAP7_75t_L 22.8 BUFx4_ASAP7_75t_L 24.8
               HB1xp67_ASAP7_75t_L 30.4 HB2xp67_ASAP7_75t_L 43.3 HB3xp67_ASAP7_75t_L 56.3}
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}

proc set_branch {key config} {
    # key: a clock gate's name, or "" for the free tree; config {gate pad}
    lassign $config gate_master pad_master
    if {$key eq ""} {
        set pin [$::cts_register_root findITerm A]
    } else {
        set gate [dict get $::cts_gates $key]
        if {[[$gate getMaster] getName] ne $gate_master} {
            $gate swapMaster [[ord::get_db] findMaster $gate_master]
        }
        set pin [$gate findITerm CLK]
    }
    set pad [expr {[dict exists $::cts_branch_pads $key] ? [dict get $::cts_branch_pads $key] : "NULL"}]
    if {$pad_master eq "none"} {
        if {$pad ne "NULL"} {
            remove_buffer $pad
            dict unset ::cts_branch_pads $key
        }
    } elseif {$pad eq "NULL"} {
        set name [expr {$key eq "" ? "clock_pad_free" : "clock_pad_[regsub -all {[^A-Za-z0-9]} $key _]"}]
        dict set ::cts_branch_pads $key [pad_pin $pin $name $pad_master]
    } elseif {[[$pad getMaster] getName] ne $pad_master} {
        $pad swapMaster [[ord::get_db] findMaster $pad_master]
    }
}

proc branch_means {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means [dict create "" [mean_arrival_ps $::cts_free_pins]]
    dict for {name pins} $::cts_gated_pins {
        dict set means $name [mean_arrival_ps $pins]
    }
    return $means
}

set ::cts_branch_pads {}
set ::cts_gates $gates
set ::cts_register_root $register_root
set ::cts_gated_pins $gated_pins
set ::cts_free_pins $free_pins
set keys [concat [list ""] [dict keys $gated_pins]]
# Natural arrivals, and those with the largest gate, which bound the target
set base [branch_means]
foreach name [dict keys $gated_pins] {
    set_branch $name [list [lindex $gate_sizes end] none]
}
set fast [branch_means]
set target [dict get $base ""]
foreach name [dict keys $gated_pins] {
    set target [expr {max($target, [dict get $fast $name])}]
}
utl::info FLW 941 [format "branches: free %.1f ps, gated %.1f to %.1f ps with ICGx1, %.1f to %.1f ps with the largest gate; target %.1f ps" \
    [dict get $base ""] \
    [tcl::mathfunc::min {*}[lrange [dict values $base] 1 end]] [tcl::mathfunc::max {*}[lrange [dict values $base] 1 end]] \
    [tcl::mathfunc::min {*}[lrange [dict values $fast] 1 end]] [tcl::mathfunc::max {*}[lrange [dict values $fast] 1 end]] \
    $target]

# Each branch's configurations, ordered by their estimate: the natural
# arrival, the gate's share of the measured gain (linear in the size's
# index) and the pad's table delay. Each branch starts at the estimate
# nearest the target and is then stepped along its list, one place a
# round, while its measured mean is over 3 ps from the target, since each
# change loads the nets above and moves the other branches too. The round
# with the least worst error is kept.
set ladders {}
set places {}
foreach key $keys {
    set options {}
    set sizes [expr {$key eq "" ? [list free] : $gate_sizes}]
    set gain [expr {$key eq "" ? 0.0 : [dict get $fast $key] - [dict get $base $key]}]
    set last [expr {[llength $sizes] - 1}]
    for {set i 0} {$i <= $last} {incr i} {
        set gate_delay [expr {$last ? $gain * $i / double($last) : 0.0}]
        foreach {pad delay} $pad_cells {
            lappend options [list [list [lindex $sizes $i] $pad] [expr {[dict get $base $key] + $gate_delay + $delay}]]
        }
    }
    set options [lsort -real -index 1 $options]
    dict set ladders $key $options
    set place 0
    set nearest 1e9
    for {set i 0} {$i < [llength $options]} {incr i} {
        set error [expr {abs([lindex $options $i 1] - $target)}]
        if {$error < $nearest} {
            set nearest $error
            set place $i
        }
    }
    dict set places $key $place
}
# Rounds of stepping from the places given; the places of the round with
# the least worst error are applied and returned.
proc step_branches {places rounds} {
    set best_worst 1e9
    set best_places $places
    for {set round 1} {$round <= $rounds} {incr round} {
        set applied $places
        foreach key $::cts_keys {
            set_branch $key [lindex [dict get $::cts_ladders $key] [dict get $places $key] 0]
        }
        set means [branch_means]
        set worst 0.0
        set stepped 0
        foreach key $::cts_keys {
            set error [expr {[dict get $means $key] - $::cts_target}]
            set worst [expr {max($worst, abs($error))}]
            set place  [dict get $places $key]
            set ladder [dict get $::cts_ladders $key]
            set next $place
            if {$error > 3.0 && $place > 0} {
                set next [expr {$place - 1}]
            } elseif {$error < -3.0 && $place < [llength $ladder] - 1} {
                set next [expr {$place + 1}]
            }
            # a step that its estimate takes past the target by more than
            # the error is not taken: the free tree, whose pads start at
            # 16 ps, swung between 3.8 ps early and 12 ps late
            set change [expr {[lindex $ladder $next 1] - [lindex $ladder $place 1]}]
            if {$next != $place && abs($error + $change) < abs($error)} {
                dict set places $key $next
                incr stepped
            }
        }
        if {$worst < $best_worst} {
            set best_worst $worst
            set best_places $applied
        }
        utl::info FLW 942 [format "branches, round %d: means %.1f to %.1f ps, worst %.1f ps from target, %d stepped" \
            $round [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $worst $stepped]
        if {!$stepped} {
            break
        }
    }
    foreach key $::cts_keys {
        set_branch $key [lindex [dict get $::cts_ladders $key] [dict get $best_places $key] 0]
    }
    utl::info FLW 944 [format "branches: the round with the least worst error (%.1f ps) kept" $best_worst]
    detailed_placement
    return $best_places
}
set ::cts_keys    $keys
set ::cts_ladders $ladders
set ::cts_target  $target
set branch_places [step_branches $places 8]

# ----------------------------------------------------------------------------
# Register tree nets
# ----------------------------------------------------------------------------

# Every net from the clock port down through buffers alone; nets behind a
# clock gate are left out.
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
        continue
    }
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [output_iterm $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Each macro clock pin gets a buffer of its own beside the pin, fed from a
# register-tree net, so that it arrives 10 ps ahead of the registers' mean.
# The early clock takes part of the macro's fixed 50-ps input hold off the
# data paths, and the read data that it launches has over 300 ps of setup
# slack. Run 039 set 20 ps, and its macros, 14 ps from their target at
# worst, then reached down to 245.2 ps, 68.8 ps under its latest register;
# the partition's skew share is 50 ps. Feed and buffer size are chosen by the arrival on each net and the
# delay measured on each pin, over five rounds, and each pin keeps the best
# that was measured.
set macro_advance 10.0
set wire_ps_um    0.4
set feed_reach    30.0
set macro_buffers {BUFx12_ASAP7_75t_L 30.0 BUFx8_ASAP7_75t_L 34.0 BUFx6f_ASAP7_75t_L 38.0
                   BUFx4_ASAP7_75t_L 45.0}

estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
set corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
set register_mean [expr {[dict get $means $corner] * 1e12}]
set target [expr {$register_mean - $macro_advance}]
utl::info FLW 935 [format "register mean arrival %.1f ps, macro clock target %.1f ps" \
    $register_mean $target]

# feed candidates: each net's driver arrival and its pins' places
set feeds {}
foreach net $tree_nets {
    set driver NULL
    set places {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend places [[$iterm getInst] getLocation]
        }
    }
    if {$driver eq "NULL" || ![llength $places]} {
        continue
    }
    set arrival [clock_arrival_ps $driver]
    if {$arrival ne ""} {
        lappend feeds [list $net $arrival $places]
    }
}

# A buffer beside each pin, 4.5 um out from the macro's edge. At 2.5 um the
# buffers stood at the ends of the rows, 2.8 um from the nearest M5 strap
# that reaches the rails (those over the macro halo have no rails under
# them), and the rail drop there was 3.51 mV, over the 3.5 mV share (run
# 005).
set hookups {}
set count 0
set first_master [[ord::get_db] findMaster [lindex $macro_buffers 0]]
foreach iterm $::macro_clock_pins {
    set macro [$iterm getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro_box [$macro getBBox]
    set step [ord::microns_to_dbu 4.5]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - $step - [$first_master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $step}]
    }
    set buffer [odb::dbInst_create $block $first_master "macro_clock_buffer_$count"]
    set net    [odb::dbNet_create $block "macro_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    lappend hookups $buffer $iterm
    incr count
}
detailed_placement

# candidates of each buffer: {net master estimate-without-offset}
set choices {}
foreach {buffer iterm} $hookups {
    lassign [$buffer getLocation] bx by
    set options {}
    foreach candidate $feeds {
        lassign $candidate net arrival places
        set distance 1e12
        foreach place $places {
            lassign $place x y
            set distance [expr {min($distance, abs($x - $bx) + abs($y - $by))}]
        }
        set distance [ord::dbu_to_microns $distance]
        if {$distance > $feed_reach} {
            continue
        }
        foreach {master delay} $macro_buffers {
            lappend options [list $net $master [expr {$arrival + $wire_ps_um * $distance + $delay}]]
        }
    }
    if {![llength $options]} {
        utl::error FLW 932 "no register-tree net within $feed_reach um of [$iterm getName]"
    }
    dict set choices $buffer $options
}

proc apply_choice {buffer choice} {
    lassign $choice net master
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    if {[[$buffer getMaster] getName] ne $master} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
}

# offset: measured arrival less the estimate, per pin
set offsets {}
set current {}
set best {}
set tried {}
foreach {buffer iterm} $hookups {
    dict set offsets $buffer 0.0
}
for {set round 1} {$round <= 5} {incr round} {
    foreach {buffer iterm} $hookups {
        set pick ""
        foreach option [dict get $choices $buffer] {
            if {[dict exists $tried $buffer $option]} {
                continue
            }
            set error [expr {abs([lindex $option 2] + [dict get $offsets $buffer] - $target)}]
            if {$pick eq "" || $error < $pick_error} {
                set pick $option
                set pick_error $error
            }
        }
        if {[dict exists $best $buffer] && [lindex [dict get $best $buffer] 1] < 3.0} {
            set pick [lindex [dict get $best $buffer] 0]
        }
        dict set current $buffer $pick
        apply_choice $buffer $pick
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set worst 0
    foreach {buffer iterm} $hookups {
        set pick [dict get $current $buffer]
        set arrival [clock_arrival_ps $iterm]
        set error [expr {abs($arrival - $target)}]
        dict set tried $buffer $pick 1
        dict set offsets $buffer [expr {$arrival - [lindex $pick 2]}]
        if {![dict exists $best $buffer] || $error < [lindex [dict get $best $buffer] 1]} {
            dict set best $buffer [list $pick $error]
        }
        set worst [expr {max($worst, $error)}]
    }
    utl::info FLW 933 [format "macro clocks, round %d: worst %.1f ps from target" $round $worst]
}
foreach {buffer iterm} $hookups {
    apply_choice $buffer [lindex [dict get $best $buffer] 0]
}
detailed_placement

# The buffers load their feed nets, so one pin's choice moves the others.
# With the feeds fixed, each buffer is then stepped one size at a time
# towards the target.
proc size_macro_buffers {hookups target} {
    set sizes {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
               BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set stepped 0
        set worst 0
        foreach {buffer iterm} $hookups {
            set error [expr {[clock_arrival_ps $iterm] - $target}]
            set worst [expr {max($worst, abs($error))}]
            set size [lsearch $sizes [[$buffer getMaster] getName]]
            if {$error < -6.0 && $size < [llength $sizes] - 1} {
                incr size
            } elseif {$error > 6.0 && $size > 0} {
                incr size -1
            } else {
                continue
            }
            $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
            incr stepped
        }
        utl::info FLW 940 [format "macro clocks, sizing round %d: worst %.1f ps from target, %d resized" \
            $round $worst $stepped]
        if {!$stepped} {
            break
        }
    }
    detailed_placement
}
size_macro_buffers $hookups $target

# ----------------------------------------------------------------------------
# Branches again, and the latest sinks
# ----------------------------------------------------------------------------

# The macro buffers load the nets that they hang on, and legalisation moves
# the pads: in run 043's tree, set 6.9 ps from the target at worst, three
# branches then ended 12 to 17 ps late. The branches are stepped again from
# their places, and the macro buffers sized again.
set branch_places [step_branches $branch_places 4]
size_macro_buffers $hookups $target

# The free tree's upper levels stand in the south half, where most of its
# registers are, and its few leaves in the north hang on 80 um of wire
# from there (the latest sinks, 20 ps over the tree's mean). The buffer
# above each leaf with a register over 12 ps past the branch target is
# made one size larger, a round at a time while the latest sink gains.
proc register_arrivals {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set pin [$inst findITerm CLK]
            lappend arrivals [list $pin [clock_arrival_ps $pin]]
        }
    }
    return $arrivals
}
set upsizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set arrivals [register_arrivals]
set latest [tcl::mathfunc::max {*}[lmap a $arrivals {lindex $a 1}]]
utl::info FLW 943 [format "latest register %.1f ps, branch target %.1f ps" $latest $::cts_target]
for {set round 1} {$round <= 3} {incr round} {
    set changed {}
    foreach entry $arrivals {
        lassign $entry pin arrival
        if {$arrival < $::cts_target + 12.0} {
            continue
        }
        set leaf [[[$pin getNet] getFirstOutput] getInst]
        set above [[[$leaf findITerm A] getNet] getFirstOutput]
        if {$above eq "NULL"} {
            continue
        }
        set parent [$above getInst]
        set size [lsearch $upsizes [[$parent getMaster] getName]]
        if {$size < 0 || $size == [llength $upsizes] - 1 || [dict exists $changed $parent]} {
            continue
        }
        dict set changed $parent [[$parent getMaster] getName]
        $parent swapMaster [[ord::get_db] findMaster [lindex $upsizes [expr {$size + 1}]]]
    }
    if {![dict size $changed]} {
        break
    }
    set arrivals [register_arrivals]
    set now [tcl::mathfunc::max {*}[lmap a $arrivals {lindex $a 1}]]
    utl::info FLW 948 [format "latest sinks, round %d: %d buffers above their leaves made larger, latest register %.1f ps" \
        $round [dict size $changed] $now]
    if {$now >= $latest} {
        dict for {parent master} $changed {
            $parent swapMaster [[ord::get_db] findMaster $master]
        }
        set arrivals [register_arrivals]
        break
    }
    set latest $now
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan order by clock arrival
# ----------------------------------------------------------------------------

source $common_flow/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

source $::env(RF_SDC_FILE)
estimate_parasitics -placement
source $common_flow/report_clock_tree.tcl

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# The HB delay cells are freed for hold alone; the platform bars every *xp*
# cell, and hold then took a chain of buffers at each macro input.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
                               HB4xp67_ASAP7_75t_L}]

repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
