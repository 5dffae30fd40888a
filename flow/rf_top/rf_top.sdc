# ============================================================================
# rf_top.sdc   register file top-level constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# Sign-off reads this file once for each mode (func, shift). The flow reads it
# without a mode and leaves scan_en free, so that the enable tree and the
# hold of the chains are repaired at the functional clock.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core clock at 850 MHz, scan shift at 100 MHz
set core_period 1176
if {$mode eq "shift"} {
    set core_period 10000
}

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 10000        [get_ports apb_pclk]

set_clock_uncertainty -setup 35 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk apb_pclk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register-file macro inside the partitions has a typical view only, so
# it takes 10% wherever its view is read (the flow does not read it here).
foreach macro {fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early -cell_delay 0.90 $cells
        set_timing_derate -late  -cell_delay 1.10 $cells
    }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The edge that the block gives its neighbours at each output is held to the
# cells' own limit, 320 ps. Without a limit on the ports, repair left the
# long port nets to their buffers' drive alone: in run 046 opr_data[20]
# reached its pin with a 1,036-ps edge, behind 380 um of wire and 227 vias
# from its buffer, and missed setup by 30.1 ps.
set_max_transition 320 [all_outputs]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan_en low, so every flop loads D and every clock gate
# follows its enable. test_mode low puts both reset synchronizers in the path.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Shift mode: test_mode high takes the raw resets past the synchronizers.
# scan_en is free and timed from its port at the shift budget (scan ports,
# below), so that its tree to the SE pin of every scan flop and the test
# enable of every clock gate, in the top and in the six partitions, is
# signed off for setup and hold.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}

# The flow times the functional paths of the reset synchronizers only.
if {$mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Core ports
# ----------------------------------------------------------------------------

# Every budget counts from the mean clock arrival at the top's registers,
# the point to which the requesting and executing neighbours balance.
set core [at_mean_arrival clk]

# requests and stall, north edge
set_input_delay  {*}$core -max 530 [get_ports req_* -filter "direction == input"]
set_input_delay  {*}$core -min 0   [get_ports req_* -filter "direction == input"]
set_output_delay {*}$core -max 530 [get_ports req_stall]
set_output_delay {*}$core -min 0   [get_ports req_stall]

# predicates, north edge
set_output_delay {*}$core -max 470 [get_ports pred_*]
set_output_delay {*}$core -min 0   [get_ports pred_*]

# result buses in and operands out, east edge
set_input_delay  {*}$core -max 590 [get_ports res_*]
set_input_delay  {*}$core -min 0   [get_ports res_*]
set_output_delay {*}$core -max 590 [get_ports opr_*]
set_output_delay {*}$core -min 0   [get_ports opr_*]

# branch unit, west edge
set_input_delay  {*}$core -max 640 [get_ports br_* -filter "direction == input"]
set_input_delay  {*}$core -min 0   [get_ports br_* -filter "direction == input"]
set_output_delay {*}$core -max 640 [get_ports br_* -filter "direction == output"]
set_output_delay {*}$core -min 0   [get_ports br_* -filter "direction == output"]

# ----------------------------------------------------------------------------
# APB ports
# ----------------------------------------------------------------------------

set apb [at_mean_arrival apb_pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 [get_ports apb_p* -filter "direction == output"]
set_output_delay {*}$apb -min 0    [get_ports apb_p* -filter "direction == output"]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# In shift the tester's budget is 4 ns of the 10-ns shift clock. Outside
# shift scan_in and scan_out take the same share of the functional period
# (4000 of 10000 ps of 1176, so 470 ps), which keeps their hold repaired.
set scan_delay 470
if {$mode eq "shift"} {
    set scan_delay 4000
}

# Chain 26 holds the apb_pclk registers, so its ports count from that clock.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 26} {incr chain} {
    lappend core_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max $scan_delay $core_scan_inputs
set_input_delay  {*}$core -min 0           $core_scan_inputs
set_output_delay {*}$core -max $scan_delay $core_scan_outputs
set_output_delay {*}$core -min 0           $core_scan_outputs
set_input_delay  {*}$apb  -max $scan_delay [get_ports {scan_in[26]}]
set_input_delay  {*}$apb  -min 0           [get_ports {scan_in[26]}]
set_output_delay {*}$apb  -max $scan_delay [get_ports {scan_out[26]}]
set_output_delay {*}$apb  -min 0           [get_ports {scan_out[26]}]

# scan_en changes only while both clocks run at the shift period, and the
# tester holds it low in func. In shift and in the flow it has the tester's
# budget of 4000 ps from the mean arrival of each clock whose registers it
# enables: clk (chains 0 to 25 and every clock gate) and apb_pclk (chain 26).
# The bound on the port gives each path the 10,000-ps shift period, as in
# shift, where the flow's core period is 1176 ps: so the tree from the port
# to the last SE pin may take 10000 - 4000 - 35 ps of uncertainty = 5965 ps
# less the flop's setup, at both levels. A bound on the port, not a
# multicycle, because the crossing bounds between the clocks outrank a
# multicycle and would hold scan_en into the other clock's registers to one
# core period; the crossings' false hold paths leave each register's hold to
# the launch from its own clock. Hold is checked at the same edge. In func
# scan_en keeps the budget's share of the core period (470 ps), which its
# case analysis leaves unused.
if {$mode eq "func"} {
    set_input_delay {*}$core -max 470 [get_ports scan_en]
    set_input_delay {*}$core -min 0   [get_ports scan_en]
} else {
    set_input_delay {*}$core -max 4000 [get_ports scan_en]
    set_input_delay {*}$core -min 0    [get_ports scan_en]
    set_input_delay {*}$apb  -max 4000 -add_delay [get_ports scan_en]
    set_input_delay {*}$apb  -min 0    -add_delay [get_ports scan_en]
    set_max_delay 10000 -from [get_ports scan_en]
}

# In func the chains are still, and the tester reads scan_out only while it
# shifts, so the last flop of each chain has no functional path to the pin.
if {$mode eq "func"} {
    set_false_path -to [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and apb_presetn are asserted asynchronously and reach the registers
# only through the reset synchronizers (and, in test, their bypass). Each is
# bounded by one period of the clock it is released into, and its hold is
# not checked.

# core reset into the clk synchronizer and the APB status synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# core reset asserts without a clock, so it has no hold
set_false_path -hold -from [get_ports rst_n]

# The release of the core reset cannot change req_stall. Every bank flag is
# set through the reset and stays set through the row clear, so the stall is
# already high when the synchronizer's last stage rises, and this path from
# its clock is never seen at the pin. The bench checks req_stall high in every
# cycle from the rise of rst_n to the end of the row clear, in every run with
# a reset. Assertion is asynchronous, bounded from rst_n above. The flat
# netlist keeps the brackets in the register's name, which an escaped
# pattern does not match, so each bracket is matched by '?'.
set_false_path -from [get_cells {u_core_reset.release_stage?1?*}] -to [get_ports req_stall]

# APB reset into the apb_pclk synchronizer
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_presetn]
# APB reset asserts without a clock, so it has no hold
set_false_path -hold -from [get_ports apb_presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and apb_pclk
# ----------------------------------------------------------------------------

# Every crossing enters the first stage of a two-flop synchronizer. Held
# fields and data cross beside their request or acknowledge, which is
# synchronized itself, so each word is stable for two destination cycles
# before it is used. The bound of one core period keeps the bits of a word
# within one destination cycle of each other. The bounds name the clocks, not
# the synchronizer cells, because the flow replaces those cells by scan flops
# after this file is read, and a bound on deleted cells would cover every path
# of the clock.

# acknowledge, read data and status words into the APB synchronizers
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks apb_pclk]
# no hold across the asynchronous boundary into the APB synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# request, fields and parity injection into the core synchronizers
set_max_delay -ignore_clock_latency 1176 -from [get_clocks apb_pclk] -to [get_clocks clk]
# no hold across the asynchronous boundary into the core synchronizers
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
