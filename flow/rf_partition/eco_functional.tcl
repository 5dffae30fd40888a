# ============================================================================
# eco_functional.tcl   head_first ECO on the routed partition
# ============================================================================

# Run through ORFS's run target under FLOW_VARIANT eco. ECO_BASE_ODB is the
# base's routed database; the result is written as 6_1_fill.odb of this
# variant for the final stage.

source $::env(SCRIPTS_DIR)/util.tcl

set db      [ord::get_db]
set flavour L

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc eco_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# A gate of the bank's own logic: combinational, outside the write buffer
proc eco_bank_gate {inst prefix} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {[string first "$prefix.buffer/" [$inst getName]] != 0}]
}

proc eco_buffer_or_inverter {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Whether a net meets a cell of the write buffer, through buffers alone
proc eco_reaches_buffer {net prefix} {
    set reach [list $net]
    while {[llength $reach]} {
        set reach [lassign $reach candidate]
        foreach iterm [$candidate getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            if {[string first "$prefix.buffer/" [$inst getName]] == 0} {
                return 1
            }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend reach [eco_output_net $inst]
            }
        }
    }
    return 0
}

# The net behind any buffers and inverters, and the polarity between
proc eco_root {net} {
    set polarity 0
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![eco_buffer_or_inverter $inst]} break
        if {[string match INV* [[$inst getMaster] getName]]} {
            set polarity [expr {!$polarity}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list $net $polarity]
}

# Whether a net is a copy of target, through buffers and inverters
proc eco_behind {net target} {
    for {set step 0} {$step < 4} {incr step} {
        if {$net eq $target} {
            return 1
        }
        set driver [eco_driver $net]
        if {$driver eq "" || ![eco_buffer_or_inverter [$driver getInst]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# A register's output or a copy of it through buffers and inverters
proc eco_register_copy {net} {
    set driver [eco_driver [lindex [eco_root $net] 0]]
    return [expr {$driver ne "" && [[[$driver getInst] getMaster] isSequential]}]
}

# Every signal net's pins, with their cells' masters and places
proc eco_net_state {block} {
    set state [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

set new_cells {}
proc eco_cell {master name connections} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_$::flavour] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1001 "eco_functional: $master $name not made"
    }
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    return $inst
}

proc eco_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# ----------------------------------------------------------------------------
# Base state
# ----------------------------------------------------------------------------

set before [eco_net_state $block]
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [[$inst getMaster] getName]
    }
}
set fillers [lsort -unique $fillers]
if {![llength $fillers]} {
    utl::error FLW 1002 "eco_functional: no filler cells in the base database"
}
remove_fillers

# Capacities of the route stage, which the incremental router needs again.
# The clock rule is off in the database already.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ECO_GRT_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Reset and scan enable
# ----------------------------------------------------------------------------

# The reset port's net and the buffered copies of it, each with its driver's
# place; the head_first register takes the copy nearest its bank.
set reset_nets {}
set queue [list [[$block findBTerm rst_n] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend reset_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend queue [eco_output_net $inst]
        }
    }
}

proc eco_nearest_reset {x y} {
    set best ""
    set best_distance 0
    foreach net $::reset_nets {
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ============================================================================
# Banks
# ============================================================================

set banks {}
foreach inst [$block getInsts] {
    if {[regexp {^banks\\\[([0-9]+)\\\]\.bank\.stall_flag} [$inst getName] -> bank]} {
        lappend banks $bank
    }
}
set banks [lsort -integer $banks]
if {[llength $banks] != 4} {
    utl::error FLW 1003 "eco_functional: [llength $banks] bank stall flags found, 4 expected"
}

set chain_inserts {}
foreach bank $banks {
    set prefix "banks\\\[$bank\\\].bank"
    set stall    [$block findInst "$prefix.stall_flag\$_SDFF_PN1_"]
    set clearing [$block findInst "$prefix.clearing\$_SDFF_PN1_"]
    set head_valid [$block findNet "$prefix.head_valid"]
    if {$clearing eq "NULL" || $head_valid eq "NULL"} {
        utl::error FLW 1004 "eco_functional: bank $bank lacks its clearing register or head_valid"
    }

    # ------------------------------------------------------------------------
    # Clearing nets
    # ------------------------------------------------------------------------

    # The clearing register's QN and every copy through buffers and
    # inverters, each with its polarity (1 = inverted)
    set clearing_nets [dict create [[$clearing findITerm QN] getNet] 1]
    set queue [dict keys $clearing_nets]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![eco_bank_gate $inst $prefix] || ![eco_buffer_or_inverter $inst]} continue
            set out [eco_output_net $inst]
            if {$out eq "" || [dict exists $clearing_nets $out]} continue
            set polarity [dict get $clearing_nets $net]
            if {[string match INV* [[$inst getMaster] getName]]} {
                set polarity [expr {!$polarity}]
            }
            dict set clearing_nets $out $polarity
            lappend queue $out
        }
    }
    set clearing_true ""
    dict for {net polarity} $clearing_nets {
        if {!$polarity && $clearing_true eq ""} {
            set clearing_true $net
        }
    }

    # ------------------------------------------------------------------------
    # Result decode
    # ------------------------------------------------------------------------

    # The combinational cone of the push nets, clearing and copies of
    # registers left out: the bank's for_bank terms of the result valid and
    # index registers. Gates whose inputs all come from that cone or from
    # registers other than clearing join it, a few levels deep, which adds
    # the any-result and no-result terms of the kill select.
    set decode [dict create]
    set queue {}
    for {set bus 0} {$bus < 3} {incr bus} {
        set net [$block findNet "$prefix.push\\\[$bus\\\]"]
        if {$net eq "NULL"} {
            utl::error FLW 1005 "eco_functional: bank $bank has no push\[$bus\] net"
        }
        lappend queue $net
    }
    set push_nets $queue
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {![eco_bank_gate $inst $prefix]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {![$iterm isInputSignal] || $input eq "NULL"} continue
            if {[dict exists $clearing_nets $input] || [dict exists $decode $input]} continue
            set source [eco_driver $input]
            if {$source eq "" || ![eco_bank_gate [$source getInst] $prefix] || [eco_register_copy $input]} continue
            dict set decode $input 1
            lappend queue $input
        }
    }
    for {set round 0} {$round < 4} {incr round} {
        set grown 0
        foreach net [dict keys $decode] {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![eco_bank_gate $inst $prefix]} continue
                set out [eco_output_net $inst]
                if {$out eq "" || $out in $push_nets || [dict exists $decode $out]} continue
                set pure 1
                foreach input [$inst getITerms] {
                    set input_net [$input getNet]
                    if {![$input isInputSignal] || $input_net eq "NULL"} continue
                    if {[dict exists $decode $input_net]} continue
                    if {[eco_register_copy $input_net] && ![dict exists $clearing_nets $input_net]} continue
                    set pure 0
                }
                if {$pure} {
                    dict set decode $out 1
                    set grown 1
                }
            }
        }
        if {!$grown} break
    }

    # ------------------------------------------------------------------------
    # Write-port selects
    # ------------------------------------------------------------------------

    # A gate that takes clearing beside a decode term forms a select of the
    # write port (a push, a write_bus term or kill). While head_first is set
    # the port takes no new result and every result is pushed, which is the
    # selects' answer during the row clear, so these gates take clearing OR
    # head_first in place of clearing. The row clear's own uses (address,
    # enable, parity, stall) keep clearing.
    set selects {}
    dict for {net polarity} $clearing_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![eco_bank_gate $inst $prefix] || [eco_buffer_or_inverter $inst]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $decode [$input getNet]]} {
                    lappend selects [list $iterm $polarity]
                    break
                }
            }
        }
    }
    if {![llength $selects]} {
        utl::error FLW 1006 "eco_functional: bank $bank has no write-port select on clearing"
    }

    # ------------------------------------------------------------------------
    # Drain
    # ------------------------------------------------------------------------

    # The write buffer's drain is the first net after head_valid that reaches
    # the buffer through buffers alone and whose root, the gate behind any
    # buffers and inverters, takes head_valid itself. The write muxes also
    # reach the buffer (kill_index) but take the drain, not head_valid.
    set reached {}
    set seen [dict create $head_valid 1]
    set level [list $head_valid]
    for {set depth 0} {$depth < 6} {incr depth} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![eco_bank_gate $inst $prefix]} continue
                set out [eco_output_net $inst]
                if {$out eq "" || [dict exists $seen $out]} continue
                dict set seen $out 1
                lappend next $out
            }
        }
        lappend reached {*}$next
        set level $next
    }
    set drain ""
    foreach net $reached {
        if {![eco_reaches_buffer $net $prefix]} continue
        lassign [eco_root $net] root root_polarity
        set root_gate [[eco_driver $root] getInst]
        foreach iterm [$root_gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [eco_behind [$iterm getNet] $head_valid]} {
                set drain $net
            }
        }
        if {$drain ne ""} break
    }
    if {$drain eq ""} {
        utl::error FLW 1007 "eco_functional: bank $bank: no drain net found after head_valid"
    }
    set root_gate [[eco_driver $root] getInst]

    # ------------------------------------------------------------------------
    # head_first register
    # ------------------------------------------------------------------------

    set head_first [eco_cell SDFHx1 "$prefix.head_first\$_SDFF_PN0_" [dict create \
        CLK [[$stall findITerm CLK] getNet] SE [[$stall findITerm SE] getNet]]]
    set head_first_n [eco_net "${prefix}.head_first_n"]
    [$head_first findITerm QN] connect $head_first_n

    # Stall compare at BUFFER_DEPTH - 3, which is one entry at depth 4: any
    # occupancy bit that the base does not tie off
    set occupancy {}
    foreach net [$block getNets] {
        if {[string first "$prefix.occupancy_next\\\[" [$net getName]] != 0} continue
        set driver [eco_driver $net]
        if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        lappend occupancy $net
    }
    if {[llength $occupancy] < 2 || [llength $occupancy] > 5} {
        utl::error FLW 1008 "eco_functional: bank $bank has [llength $occupancy] occupancy bits"
    }
    set at_threshold [eco_net "${prefix}.at_threshold"]
    set connections [dict create Y $at_threshold]
    foreach net $occupancy pin {A B C D E} {
        if {$net ne ""} {
            dict set connections $pin $net
        }
    }
    set or_master [expr {[llength $occupancy] == 2 ? "OR2x2" : "OR[llength $occupancy]x1"}]
    eco_cell $or_master "${prefix}.eco_at_threshold" $connections

    # Stall flag: the base term ORed with the new compare, which includes the
    # base's own compare at BUFFER_DEPTH
    set stall_d [[$stall findITerm D] getNet]
    set stall_next [eco_net "${prefix}.stall_next"]
    [$stall findITerm D] disconnect
    eco_cell OR2x2 "${prefix}.eco_stall_next" [dict create A $stall_d B $at_threshold Y $stall_next]
    [$stall findITerm D] connect $stall_next

    lassign [$stall getLocation] stall_x stall_y
    set reset [eco_nearest_reset $stall_x $stall_y]
    set head_first_d [eco_net "${prefix}.head_first_next"]
    eco_cell AND2x2 "${prefix}.eco_head_first_next" [dict create A $reset B $at_threshold Y $head_first_d]
    [$head_first findITerm D] connect $head_first_d

    # ------------------------------------------------------------------------
    # Selects
    # ------------------------------------------------------------------------

    # clearing | head_first, both polarities
    set clearing_n [[$clearing findITerm QN] getNet]
    set merged   [eco_net "${prefix}.clear_or_head"]
    set merged_n [eco_net "${prefix}.clear_or_head_n"]
    eco_cell NAND2x1 "${prefix}.eco_clear_or_head"   [dict create A $clearing_n B $head_first_n Y $merged]
    eco_cell AND2x2  "${prefix}.eco_clear_or_head_n" [dict create A $clearing_n B $head_first_n Y $merged_n]
    foreach select $selects {
        lassign $select iterm polarity
        $iterm disconnect
        $iterm connect [expr {$polarity ? $merged_n : $merged}]
    }

    # head_first outside the row clear
    set head_turn [eco_net "${prefix}.head_turn"]
    eco_cell NOR2x1 "${prefix}.eco_head_turn" [dict create A $clearing_true B $head_first_n Y $head_turn]

    # Drain: the base term (now low while head_first is set) OR a valid head
    # in head_first's turn
    foreach iterm [$root_gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq $root} {
            set root_iterm $iterm
        }
    }
    set base_drain [eco_net "${prefix}.drain_base"]
    $root_iterm disconnect
    $root_iterm connect $base_drain
    if {!$root_polarity} {
        eco_cell AO21x1 "${prefix}.eco_drain" [dict create A1 $head_valid A2 $head_turn B $base_drain Y $root]
    } else {
        set head_term_n [eco_net "${prefix}.head_turn_valid_n"]
        eco_cell NAND2x1 "${prefix}.eco_head_turn_valid" [dict create A $head_valid B $head_turn Y $head_term_n]
        eco_cell AND2x2  "${prefix}.eco_drain_n" [dict create A $base_drain B $head_term_n Y $root]
    }

    # ------------------------------------------------------------------------
    # Scan chain
    # ------------------------------------------------------------------------

    # head_first follows a register of its own bank in that register's chain:
    # the SI behind its QN, through buffers, takes head_first's QN instead.
    set after_flop ""
    foreach candidate [list $stall $clearing] {
        set reach [list [[$candidate findITerm QN] getNet]]
        set follower ""
        while {[llength $reach] && $follower eq ""} {
            set reach [lassign $reach net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                    set follower $iterm
                    break
                }
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend reach [eco_output_net $inst]
                }
            }
        }
        if {$follower ne ""} {
            set after_flop $candidate
            break
        }
    }
    if {$after_flop eq ""} {
        utl::error FLW 1009 "eco_functional: bank $bank: no chain successor of its stall or clearing register"
    }
    # the first cell of the path from the chosen QN to the follower's SI
    set tap $follower
    while {[$tap getNet] ne [[$after_flop findITerm QN] getNet]} {
        set tap [[[eco_driver [$tap getNet]] getInst] findITerm A]
    }
    [$head_first findITerm SI] connect [[$after_flop findITerm QN] getNet]
    $tap disconnect
    $tap connect $head_first_n
    lappend chain_inserts [list $bank [$after_flop getName] [[$follower getInst] getName]]

    utl::info FLW 1010 [format "eco_functional: bank %d: %d selects on clearing, drain root %s (%s), \
%d occupancy bits, head_first after %s" $bank [llength $selects] [$root_gate getName] \
        [expr {$root_polarity ? "inverted" : "true"}] [llength $occupancy] [$after_flop getName]]
    foreach select $selects {
        lassign $select iterm polarity
        set inst [$iterm getInst]
        utl::info FLW 1011 "  select [$inst getName] ([[$inst getMaster] getName]) pin [[$iterm getMTerm] getName]\
            on [expr {$polarity ? {~(clearing | head_first)} : {clearing | head_first}}]"
    }
}

# ============================================================================
# Parity trees
# ============================================================================

# The parity bit of each bank's macro write is an XOR tree over the 82 write
# data bits and the injection term. The base's synthesis and that of the
# patched RTL pair the bits differently, and the equivalence prover cannot
# match XOR trees of another pairing (it stops at its conflict limit), so
# each bank's tree is wired again in the resynthesised netlist's pairing.
# The tree's own cells are reused, and moved where they stand far from
# their new place. Swaps between XOR2 and XNOR2 keep the footprint, a
# shortfall is made up with new cells, and cells left without a load are
# removed.

# Resynthesised netlist: the top module's cells by output net
set synth_file [open $::env(ECO_SYNTH_NETLIST)]
set synth_text [read $synth_file]
close $synth_file
set top_start [string first "\nmodule rf_partition(" $synth_text]
if {$top_start < 0} {
    utl::error FLW 1021 "eco_functional: no module rf_partition in $::env(ECO_SYNTH_NETLIST)"
}
set synth_text [string range $synth_text $top_start [string first "\nendmodule" $synth_text $top_start]]

proc eco_synth_net {text} {
    return [string trim [string map {"\\" ""} $text]]
}

set synth_driver [dict create]
set synth_macro  [dict create]
foreach {match master name connections} [regexp -all -inline \
        {\n\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);} $synth_text] {
    set pins [dict create]
    foreach {pin_match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*([^()]*?)\s*\)} $connections] {
        dict set pins $pin $net
    }
    set name [eco_synth_net $name]
    if {$master eq "fakeregfile_64x64"} {
        set bits [lmap bit [split [string trim [dict get $pins wdata_in] "{} "] ,] {eco_synth_net $bit}]
        dict set synth_macro $name [lreverse $bits]
        continue
    }
    dict for {pin net} $pins {
        if {$pin in {Y QN}} {
            dict set synth_driver [eco_synth_net $net] [list $master $name [dict map {pin net} $pins {eco_synth_net $net}]]
        }
    }
}
unset synth_text

# The tree below a net of the resynthesised netlist: {kind left right} or
# {leaf net}, through buffers
proc eco_synth_tree {net} {
    while {[dict exists $::synth_driver $net]} {
        lassign [dict get $::synth_driver $net] master name pins
        if {[regexp {^(BUF|HB)} $master]} {
            set net [dict get $pins A]
            continue
        }
        if {[regexp {^(XOR2|XNOR2)} $master -> kind]} {
            return [list $kind [eco_synth_tree [dict get $pins A]] [eco_synth_tree [dict get $pins B]]]
        }
        break
    }
    return [list leaf $net]
}

proc eco_synth_buffer_root {net} {
    while {[dict exists $::synth_driver $net]} {
        lassign [dict get $::synth_driver $net] master name pins
        if {![regexp {^(BUF|HB)} $master]} break
        set net [dict get $pins A]
    }
    return $net
}

proc eco_buffer_root {net} {
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc eco_macro_net {inst bit} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in [list "wdata_in\[$bit\]" "wdata_in\\\[$bit\\\]"]} {
            return [$iterm getNet]
        }
    }
    utl::error FLW 1022 "eco_functional: [$inst getName] has no wdata_in\[$bit\]"
}

# Truth table over (inject_parity, clearing) of a two-input leaf, from a
# driver lookup that gives master and input nets
proc eco_gate_value {master inputs} {
    switch -regexp -- $master {
        {^(BUF|HB)}  { return [lindex $inputs 0] }
        {^INV}       { return [expr {![lindex $inputs 0]}] }
        {^NAND2}     { return [expr {!([lindex $inputs 0] && [lindex $inputs 1])}] }
        {^AND2}      { return [expr {[lindex $inputs 0] && [lindex $inputs 1]}] }
        {^NOR2}      { return [expr {!([lindex $inputs 0] || [lindex $inputs 1])}] }
        {^OR2}       { return [expr {[lindex $inputs 0] || [lindex $inputs 1]}] }
    }
    return ""
}

proc eco_synth_value {net inject clearing bank {depth 0}} {
    if {$depth > 4} {
        return ""
    }
    if {$net eq "inject_parity"} {
        return $inject
    }
    if {![dict exists $::synth_driver $net]} {
        return ""
    }
    lassign [dict get $::synth_driver $net] master name pins
    if {$name eq "banks\[$bank\].bank.clearing\$_SDFF_PN1_" && [dict get $pins QN] eq $net} {
        return [expr {!$clearing}]
    }
    set inputs {}
    foreach pin {A B} {
        if {![dict exists $pins $pin]} continue
        set value [eco_synth_value [dict get $pins $pin] $inject $clearing $bank [expr {$depth + 1}]]
        if {$value eq ""} {
            return ""
        }
        lappend inputs $value
    }
    return [eco_gate_value $master $inputs]
}

proc eco_odb_value {net inject clearing clearing_inst {depth 0}} {
    if {$depth > 4} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "inject_parity"} {
            return $inject
        }
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
        return ""
    }
    set inst [$driver getInst]
    if {$inst eq $clearing_inst && [[$driver getMTerm] getName] eq "QN"} {
        return [expr {!$clearing}]
    }
    set inputs {}
    foreach pin {A B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set value [eco_odb_value [$iterm getNet] $inject $clearing $clearing_inst [expr {$depth + 1}]]
        if {$value eq ""} {
            return ""
        }
        lappend inputs $value
    }
    return [eco_gate_value [[$inst getMaster] getName] $inputs]
}

proc eco_truth_table {value_proc net args} {
    set table {}
    foreach inject {0 1} {
        foreach clearing {0 1} {
            lappend table [$value_proc $net $inject $clearing {*}$args]
        }
    }
    return $table
}

# The old tree below the parity pin: XOR cells, buffers and leaf nets. A
# buffer that also drives a macro input or other logic ends the tree.
proc eco_odb_tree {net} {
    set driver [eco_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master] && [eco_loads $net] == 1} {
            lappend ::tree_buffers $inst
            return [eco_odb_tree [[$inst findITerm A] getNet]]
        }
        if {[regexp {^(XOR2|XNOR2)} $master]} {
            lappend ::tree_cells $inst
            eco_odb_tree [[$inst findITerm A] getNet]
            eco_odb_tree [[$inst findITerm B] getNet]
            return
        }
    }
    lappend ::tree_leaves $net
}

# The pin to reconnect for an input of a tree cell: the input itself, or the
# first of the tree's buffers in front of it
proc eco_slot {inst pin} {
    set iterm [$inst findITerm $pin]
    while {1} {
        set driver [eco_driver [$iterm getNet]]
        if {$driver eq "" || [$driver getInst] ni $::tree_buffers} {
            return $iterm
        }
        set iterm [[$driver getInst] findITerm A]
    }
}

proc eco_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Nodes of a tree, children first
proc eco_nodes {tree} {
    if {[lindex $tree 0] eq "leaf"} {
        return [list $tree]
    }
    set left  [eco_nodes [lindex $tree 1]]
    set right [eco_nodes [lindex $tree 2]]
    return [concat $left $right [list $tree]]
}

set parity_removed {}
set moved_cells {}
foreach bank $banks {
    set prefix "banks\\\[$bank\\\].bank"
    set synth_prefix "banks\[$bank\].bank"
    set high [$block findInst "$prefix.sram_high.macro"]
    set low  [$block findInst "$prefix.sram_low.macro"]
    if {$high eq "NULL" || $low eq "NULL" || ![dict exists $synth_macro "$synth_prefix.sram_high.macro"]} {
        utl::error FLW 1023 "eco_functional: bank $bank macros not found in both netlists"
    }

    # ------------------------------------------------------------------------
    # Leaves by the macro input they drive
    # ------------------------------------------------------------------------

    set synth_leaf [dict create]
    set odb_pin    [dict create]
    foreach half {low high} inst [list $low $high] width {42 40} {
        set bits [dict get $synth_macro "$synth_prefix.sram_$half.macro"]
        for {set bit 0} {$bit < $width} {incr bit} {
            dict set synth_leaf [eco_synth_buffer_root [lindex $bits $bit]] "$half $bit"
            dict set odb_pin "$half $bit" [eco_buffer_root [eco_macro_net $inst $bit]]
        }
    }

    set synth_tree [eco_synth_tree [lindex [dict get $synth_macro "$synth_prefix.sram_high.macro"] 40]]
    set ::tree_cells {}
    set ::tree_buffers {}
    set ::tree_leaves {}
    set parity_net [eco_macro_net $high 40]
    eco_odb_tree $parity_net
    set root_cell [[eco_driver [eco_buffer_root $parity_net]] getInst]
    if {$root_cell ni $::tree_cells} {
        utl::error FLW 1024 "eco_functional: bank $bank parity pin is not driven by an XOR tree"
    }
    foreach inst [concat $::tree_cells $::tree_buffers] {
        set out [eco_output_net $inst]
        if {$inst ne $root_cell && [eco_loads $out] != 1} {
            utl::error FLW 1025 "eco_functional: bank $bank tree net [$out getName] has [eco_loads $out] loads"
        }
    }

    # The injection term: the old tree's one leaf that is no data bit, with
    # its truth table against the resynthesised one
    set odb_data [dict create]
    dict for {pin net} $odb_pin {
        dict set odb_data $net $pin
    }
    set odb_terms {}
    foreach net $::tree_leaves {
        if {![dict exists $odb_data [eco_buffer_root $net]]} {
            lappend odb_terms $net
        }
    }
    set clearing_inst [$block findInst "$prefix.clearing\$_SDFF_PN1_"]
    set odb_term ""
    foreach net $odb_terms {
        set table [eco_truth_table eco_odb_value $net $clearing_inst]
        if {"" ni $table} {
            if {$odb_term ne ""} {
                utl::error FLW 1026 "eco_functional: bank $bank has two injection terms in its parity tree"
            }
            set odb_term $net
            set odb_table $table
        }
    }

    # Nodes of the resynthesised tree, children first
    set synth_terms 0
    set node_of [dict create]
    set order {}
    foreach tree [eco_nodes $synth_tree] {
        if {[lindex $tree 0] eq "leaf"} {
            set net [lindex $tree 1]
            if {[dict exists $synth_leaf $net]} {
                dict set node_of $tree [list leaf [dict get $odb_pin [dict get $synth_leaf $net]]]
            } else {
                incr synth_terms
                set synth_table [eco_truth_table eco_synth_value $net $bank]
                if {$odb_term eq "" || "" in $synth_table} {
                    utl::error FLW 1027 "eco_functional: bank $bank injection term $net not matched"
                }
                dict set node_of $tree [list leaf $odb_term]
            }
            continue
        }
        lappend order $tree
    }
    if {$synth_terms != 1 || [llength $order] != [dict size $synth_leaf]} {
        utl::error FLW 1028 "eco_functional: bank $bank resynthesised tree has [llength $order] cells and $synth_terms injection terms"
    }

    # A complemented injection term turns its parent's kind over
    set flip_parent ""
    if {$synth_table ne $odb_table} {
        if {[lmap value $synth_table {expr {!$value}}] ne $odb_table} {
            utl::error FLW 1029 "eco_functional: bank $bank injection term differs from the resynthesised one"
        }
        foreach tree $order {
            foreach child [lrange $tree 1 2] {
                if {[lindex $child 0] eq "leaf" && ![dict exists $synth_leaf [lindex $child 1]]} {
                    set flip_parent $tree
                }
            }
        }
    }

    # ------------------------------------------------------------------------
    # Cells for the nodes
    # ------------------------------------------------------------------------

    # Each node's place: first the middle of its children, then in a few
    # rounds the median of its children and its parent, with the root held
    # at the cell that drives the parity pin. The nodes then take the free
    # tree cells nearest their places, the nearest pairs first. A cell that
    # stands more than 5 um from its node's place is moved there, since the
    # cells were placed for the base's pairing: with cells left in place the
    # trees held twice the base's wire and extraction read -360 ps, and the
    # 5 um limit moves about 40 cells a bank and brings the longest path's
    # wire back to the base's.
    set root [lindex $order end]
    set parent_of [dict create]
    foreach tree $order {
        foreach child [lrange $tree 1 2] {
            dict set parent_of $child $tree
        }
    }
    array unset place
    dict for {tree entry} $node_of {
        set place($tree) [[[eco_driver [lindex $entry 1]] getInst] getLocation]
    }
    foreach tree $order {
        lassign [lrange $tree 1 2] left right
        set place($tree) [list [expr {([lindex $place($left) 0] + [lindex $place($right) 0]) / 2}] \
                               [expr {([lindex $place($left) 1] + [lindex $place($right) 1]) / 2}]]
    }
    set place($root) [$root_cell getLocation]
    for {set round 0} {$round < 8} {incr round} {
        foreach tree [lreverse [lrange $order 0 end-1]] {
            set points [list $place([lindex $tree 1]) $place([lindex $tree 2]) $place([dict get $parent_of $tree])]
            set place($tree) [list [lindex [lsort -integer [lmap point $points {lindex $point 0}]] 1] \
                                   [lindex [lsort -integer [lmap point $points {lindex $point 1}]] 1]]
        }
    }

    set slots [dict create]
    foreach inst $::tree_cells {
        dict set slots $inst [list [eco_slot $inst A] [eco_slot $inst B]]
    }
    set free [lsearch -all -inline -not -exact $::tree_cells $root_cell]
    set pairs {}
    foreach tree [lrange $order 0 end-1] {
        lassign $place($tree) x y
        foreach cell $free {
            lassign [$cell getLocation] cell_x cell_y
            lappend pairs [list [expr {abs($cell_x - $x) + abs($cell_y - $y)}] $tree $cell]
        }
    }
    dict set node_of $root [list cell $root_cell]
    set taken [dict create]
    set move_limit [expr {5 * $dbu}]
    set moved_here 0
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance tree cell
        if {[dict exists $node_of $tree] || [dict exists $taken $cell]} continue
        dict set node_of $tree [list cell $cell]
        dict set taken $cell 1
        if {$distance > $move_limit} {
            $cell setLocation {*}$place($tree)
            lappend ::moved_cells $cell
            incr moved_here
        }
    }
    set left_over {}
    foreach cell $free {
        if {![dict exists $taken $cell]} {
            lappend left_over $cell
        }
    }
    set free $left_over
    set added_cells 0
    foreach tree $order {
        if {[dict exists $node_of $tree]} continue
        set cell [eco_cell [lindex $tree 0]x2 "${prefix}.eco_parity_$added_cells" \
            [dict create Y [eco_net "${prefix}.parity_$added_cells"]]]
        $cell setLocation {*}$place($tree)
        dict set slots $cell [list [$cell findITerm A] [$cell findITerm B]]
        dict set node_of $tree [list cell $cell]
        incr added_cells
    }

    # Each cell takes its node's kind, the injection term's parent turned
    # over where that term is complemented
    set swapped 0
    foreach tree $order {
        set cell [lindex [dict get $node_of $tree] 1]
        set kind [lindex $tree 0]
        if {$tree eq $flip_parent} {
            set kind [expr {$kind eq "XOR2" ? "XNOR2" : "XOR2"}]
        }
        set master [[$cell getMaster] getName]
        if {![string match ${kind}x* $master]} {
            regsub {^X(N)?OR2} $master $kind swap_name
            set swap [$db findMaster $swap_name]
            if {$swap eq "NULL" || [$swap getWidth] != [[$cell getMaster] getWidth] || ![$cell swapMaster $swap]} {
                utl::error FLW 1030 "eco_functional: [$cell getName] cannot take $swap_name"
            }
            incr swapped
        }
    }

    # ------------------------------------------------------------------------
    # Wiring
    # ------------------------------------------------------------------------

    dict for {cell pins} $slots {
        foreach iterm $pins {
            $iterm disconnect
        }
    }
    foreach tree $order {
        set cell [lindex [dict get $node_of $tree] 1]
        foreach child [lrange $tree 1 2] iterm [dict get $slots $cell] {
            lassign [dict get $node_of $child] type object
            $iterm connect [expr {$type eq "leaf" ? $object : [eco_output_net $object]}]
        }
    }

    # Cells and nets left without a load, the old leaves' own gates among
    # them, are swept
    set queue [concat $free $::tree_buffers]
    foreach net $::tree_leaves {
        set driver [eco_driver $net]
        if {$driver ne ""} {
            lappend queue [$driver getInst]
        }
    }
    set removed {}
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        if {$inst in $removed || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set out [eco_output_net $inst]
        if {$out ne "" && [eco_loads $out]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} continue
            set driver [eco_driver $net]
            if {$driver ne ""} {
                lappend queue [$driver getInst]
            }
        }
        lappend removed $inst
        lappend parity_removed [$inst getName]
        odb::dbInst_destroy $inst
        if {$out ne "" && ![llength [$out getITerms]]} {
            odb::dbNet_destroy $out
        }
    }
    utl::info FLW 1031 [format "eco_functional: bank %d parity tree: %d cells wired again, %d moved, %d swapped, %d added, %d removed%s" \
        $bank [expr {[llength $order] - $added_cells}] $moved_here $swapped $added_cells [llength $removed] \
        [expr {$flip_parent ne "" ? ", injection term complemented" : ""}]]
}
foreach name $parity_removed {
    utl::info FLW 1032 "  removed $name"
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the mean place of the old cells on its nets,
# leaving out nets of more than 24 pins, and only new cells are legalised.
foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst in $new_cells} continue
            lassign [$other_inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 1012 "eco_functional: [$inst getName] has no placed neighbour"
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells || $inst in $moved_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ============================================================================
# Routing
# ============================================================================

set after [eco_net_state $block]
set dirty 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr dirty
}
utl::info FLW 1013 "eco_functional: $dirty nets to route"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_functional_drc.rpt -droute_end_iter 64 -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend arguments -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend arguments -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$arguments
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$arguments
}
if {[detailed_route_num_drvs] > 0} {
    utl::error FLW 1014 "eco_functional: [detailed_route_num_drvs] violations left after detailed routing"
}
if {![design_is_routed]} {
    utl::error FLW 1015 "eco_functional: nets left unrouted"
}
filler_placement $fillers
global_connect
check_placement

# ============================================================================
# Result
# ============================================================================

# The final stage may swap and buffer further, so the counts against the
# base are taken from its database (eco_report.tcl).
foreach insert $chain_inserts {
    lassign $insert bank after follower
    utl::info FLW 1016 "eco_functional: bank $bank head_first between $after and $follower in its chain"
}
utl::info FLW 1017 "eco_functional: [llength $new_cells] cells added, $dirty nets routed again"
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
