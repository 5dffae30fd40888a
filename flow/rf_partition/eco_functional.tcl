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
    if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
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
