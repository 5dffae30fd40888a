# ============================================================================
# rf_partition.sdc   read-port partition constraints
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
# Clock
# ----------------------------------------------------------------------------

# 850 MHz functional clock; scan shift at 100 MHz
set period 1176
if {$mode eq "shift"} {
    set period 10000
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register-file macro has a typical view only, so it takes 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the tester holds scan_en low, so every flop loads D and
# every clock gate follows its enable.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode: scan_en is free and timed from its port at the shift budget
# (scan ports, below), so that its tree to the SE pin of every scan flop and
# the test enable of every clock gate is signed off for setup and hold.

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every budget counts from the mean clock arrival at the partition's
# registers, which the top balances to its own registers. The top's wires are
# taken at 0.95 ps/um: a BUFx4 stage every 60 um of M6 took 54.4 ps at SS
# (LVT), plus the 5% late derate. The longest routes are about 220 um: from
# the north edge over a partition (156 um) and the band (20 um) and 45 um
# along the row, or from the east edge to the farthest partition's result
# pins. Band registers launch 85 ps after their clock (DFFHQNx1, SS, 5 fF)
# and need 25 ps of setup, a band wire is one 55-ps stage, and 40 ps is left
# for skew between the top and the partition.
#
#   group                 derivation                                 ps
#   req_ in               530 + port buffer 20 + 220 um (210)        760
#   res_ in               590 + buffer 20 + 220 um (210) + bus-0
#                         debug mux 25                               845
#   opr_ out              590 + 220 um (210) + port buffer 20        820
#   from band registers   clock-to-output 85 + wire 55 + skew 40     180
#   to band registers     wire 55 + setup 25 + skew 40               120
#   bank_stall out        150 ps inside: 1176 - 35 - 150             991
#   stall in              flag 150 + wire 55 + OR of 24 flags 75
#                         + spread to six partitions 100 + skew 40   420
#   scan_ in and out      4000 + south-edge buffer 20 + 260 um (250) 4270
#   scan_en in shift      4000 + the top's enable tree 800
#                         (scan_enable.sdc)                          4800
#
# The minimum delays are the top's minimum budget of zero; the top's wires
# only add margin to hold.
set outside [at_mean_arrival clk]

set request_inputs [get_ports {req_valid req_file req_reg[*]}]
set result_inputs  [get_ports {res_valid[*] res_index[*] res_data[*]}]
set band_inputs    [get_ports {rst_n bof[*] sof[*] sor[*] rrb_gr[*] rrb_fr[*]
                               res_debug debug_read debug_index[*] debug_word[*]
                               inject_parity}]
set operand_outputs [get_ports {opr_valid opr_data[*] opr_parity_error}]
set band_outputs    [get_ports {opr_index[*] overflow[*] init_busy quiet
                                debug_data[*] debug_parity_error}]

# read requests, north edge of the top
set_input_delay {*}$outside -max 760 $request_inputs
set_input_delay {*}$outside -min 0   $request_inputs

# result buses in, operands out, east edge of the top
set_input_delay  {*}$outside -max 845 $result_inputs
set_input_delay  {*}$outside -min 0   $result_inputs
set_output_delay {*}$outside -max 820 $operand_outputs
set_output_delay {*}$outside -min 0   $operand_outputs

# base copies, core reset and debug access, registers in the top's band
set_input_delay  {*}$outside -max 180 $band_inputs
set_input_delay  {*}$outside -min 0   $band_inputs
set_output_delay {*}$outside -max 120 $band_outputs
set_output_delay {*}$outside -min 0   $band_outputs

# stall loop through the top's OR of the 24 bank flags
set_output_delay {*}$outside -max 991 [get_ports {bank_stall[*]}]
set_output_delay {*}$outside -min 0   [get_ports {bank_stall[*]}]
set_input_delay  {*}$outside -max 420 [get_ports stall]
set_input_delay  {*}$outside -min 0   [get_ports stall]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# In shift the scan ports are reached 4270 ps after the clock (the table
# above). scan_en is reached at 4800 ps: sign-off reads scan_enable.sdc after
# this file in shift, and it sets that arrival. Outside shift the scan ports
# take the shift budget's share of the functional period (4270 of 10000 ps,
# so 502 ps). For scan_en in the flow that is tighter than its own share
# (4800 of 10000 ps, 564 ps), and its case analysis leaves it unused in func.
set scan_delay 502
if {$mode eq "shift"} {
    set scan_delay 4270
}

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max $scan_delay $scan_inputs
set_input_delay  {*}$outside -min 0           $scan_inputs
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0           [get_ports {scan_out[*]}]
