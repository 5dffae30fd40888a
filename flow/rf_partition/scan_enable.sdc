# ============================================================================
# scan_enable.sdc   arrival of scan_en at the partition in shift
# ============================================================================

# Sign-off reads this file after rf_partition.sdc in shift mode, and so does
# the hand-off's shift SDC. The flow never reads shift mode, so this file is
# not a flow input.
#
# scan_en is reached later than the other scan ports. The tester drives it
# 4000 ps after the clock at the top's south edge, and the top's enable tree
# then takes it to the six partitions and to every scan flop and clock gate
# of the top's own. Flat, after the mean clock arrival at the registers, at
# SS, run 051 measured that tree at 453 to 538 ps to the six partitions'
# pins. The budget gives it 800 ps:
#
#   tester, at the top's port                  4000
#   top's enable tree to a partition's pin      800
#   scan_en at the partition                   4800
#
# This replaces the 4270 ps that rf_partition.sdc gives every scan port in
# shift. The minimum stays 0. The partition's own tree then has 10000 - 4800
# - 35 ps of uncertainty = 5165 ps less the setup of the SE pin or clock
# gate.

if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne "shift"} {
    error "scan_enable.sdc: read in shift mode only, after rf_partition.sdc"
}

set_input_delay {*}[at_mean_arrival clk] -max 4800 [get_ports scan_en]
