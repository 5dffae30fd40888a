# ============================================================================
# set_rc.tcl   rf_top layer parasitics, fitted to its extraction
# ============================================================================

source [file join [file dirname [info script]] .. common set_rc.tcl]

# Fitted layer values
# The platform's values are a mean over small blocks. At the top the buses
# run side by side over the partitions, so M4 and M6 carry more coupling
# and M7 less, and global routing read setup 67 ps better than extraction
# of the routed database on the core reset (run 045). These are least-squares
# fits of run 045's extraction (SPEF of 6_1_fill.odb) against the routed
# length on each layer and the vias of the 2,854 signal nets longer than 40 um,
# written by flow/rf_top/fit_rc.tcl and fit_rc.py (record 046).
set_layer_rc -layer M2 -resistance 2.973E-02 -capacitance 1.928E-01
set_layer_rc -layer M3 -resistance 3.130E-02 -capacitance 1.369E-01
set_layer_rc -layer M4 -resistance 1.804E-02 -capacitance 2.281E-01
set_layer_rc -layer M5 -resistance 1.899E-02 -capacitance 1.909E-01
set_layer_rc -layer M6 -resistance 1.188E-02 -capacitance 2.218E-01
set_layer_rc -layer M7 -resistance 1.251E-02 -capacitance 1.111E-01
set_layer_rc -via V1 -resistance 1.75E-02
set_layer_rc -via V2 -resistance 1.77E-02
set_layer_rc -via V3 -resistance 1.77E-02
set_layer_rc -via V4 -resistance 1.22E-02
set_layer_rc -via V5 -resistance 1.22E-02
set_layer_rc -via V6 -resistance 8.57E-03

# Wire estimates
# Most of the top's wire length runs over the partitions on M6 and M7, from
# the die edges to the band and along it (12 ohm/um), not at the platform's
# 32 ohm/um mean of M2 to M7, which had repair hang about 950 buffers over
# the partitions, where no row can take them.
set_wire_rc -signal -layer M6
set_wire_rc -clock -layer M5
