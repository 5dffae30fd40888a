# ============================================================================
# config.mk   ORFS settings for rf_top
# ============================================================================

TOP_FLOW     := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME     = rf_top
export DESIGN_NICKNAME = rf_top
export PLATFORM        = asap7

# The partition is read as its abstract and timing views, so of the RTL only
# the top's own modules are synthesized here.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
                         rf_top.v rf_frame.v rf_predicates.v rf_destination.v \
                         rf_remap.v rf_stall.v rf_apb.v rf_debug.v rf_sync.v \
                         rf_reset_sync.v)
export SDC_FILE      = $(TOP_FLOW)/rf_top.sdc
export RF_SDC_FILE   = $(TOP_FLOW)/rf_top.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# As in the partition: LVT flops and clock buffers, SLVT for repair only,
# and the RVT buffer library for the ports' driving cell alone.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The partition's views come from its own run (top.mk passes the folder).
PARTITION_VIEWS  ?= $(PROJECT_ROOT)/build/rf_partition/views
PORT_DRIVER_SLOW  = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
PORT_DRIVER_FAST  = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

PARTITION_SLOW    = $(PARTITION_VIEWS)/rf_partition_slow.lib
PARTITION_FAST    = $(PARTITION_VIEWS)/rf_partition_fast.lib

export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/rf_partition.lef
export ADDITIONAL_LIBS = $(PARTITION_SLOW)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW) $(PORT_DRIVER_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST) $(PORT_DRIVER_FAST)

export LAYER_PARASITICS_FILE = $(TOP_FLOW)/set_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1176
export SYNTH_HIERARCHICAL      = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA, which outline.tcl derives from the partition's LEF
TOP_BUILD ?= $(PROJECT_ROOT)/build/rf_top
-include $(TOP_BUILD)/outline.mk

export IO_CONSTRAINTS      = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/partitions.tcl
export TAPCELL_TCL         = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/pdn_release.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/scan_replace.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Cells go in the band only, about 4,000 um2 of rows across the die, with the
# rest of the die fixed. Pulled towards ports up to 180 um away, and with its
# timing- and routability-driven passes, the placer diverged in so thin a
# band (overflow stuck at 0.2 to 0.65, cells up to 148 um out). It now
# leaves the ports out of the wirelength (-skip_io), so the band's cells
# follow the partition pins along its edges, and places by wirelength at a
# density of 0.7 (at 0.45 it diverged outright).
export PLACE_DENSITY          = 0.70
# At 0.7 without padding the placer packed the predicate and destination
# logic to 45% of a 24 x 30 um stretch of the band, against 25% over the
# whole band, and 1,373 of the detailed router's 1,593 violations after five
# passes lay there (run 021). Four sites of padding a side in global
# placement, and two in legalisation, hold every 10 x 10 um bin of the band
# under 45%. Two and one left bins at 61% and 38 global-route overflows
# (run 025), four and two none (run 026).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 4
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 2
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS  = -skip_io
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(TOP_FLOW)/port_buffers.tcl

# A port's buffer sits in the band and drives up to 240 um of wire to the
# partitions' pins or to its pin on the die edge (about 3 kohm and 45 fF on
# M6). BUFx6f keeps that slew near 190 ps. The default BUFx2 gave up to
# 360 ps, and the buffers that repair hung on the wire over the partitions
# were legalised back into the band.
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx6f_ASAP7_75t_L

# Repair before routing works on estimated wires, and the routed slews came
# out higher: in run 032 the scan enable of the frame's copy registers
# reached 308 ps at SS and 337 ps at FF (the fast Liberty's pin capacitance
# is a fifth higher), against the Liberty's 320, and a partition pin 82 ps
# against its 80. Repair aims 20% under the limit.
export SLEW_MARGIN            = 20
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/supplies.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The builder builds the tree of the top's registers alone. The partitions'
# clock pins are driven from the clock root by buffers of their own, and the
# register tree is then delayed to the pins' arrival plus the latency inside
# a partition, which the hooks read beside the partition's views. Port
# budgets follow the built tree, so the tree step repairs nothing and the
# SDC is read again before repair.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_balance.tcl
export HOLD_SLACK_MARGIN      = 10

# The layer values of set_rc.tcl are fitted means. On the nets longer than
# 40 um of run 045, one in ten had 16% more capacitance extracted than the
# fit gives, and the worst core-reset path still read 19 ps worse extracted
# than estimated (record 046), so repair before routing keeps 15 ps.
export SETUP_SLACK_MARGIN     = 15
export PARTITION_VIEWS

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The top routes M2 to M7, and over the partitions only M6 and M7.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/grt_layers.tcl

# The result and operand buses cross up to 220 um of the die. With the
# global route's parasitics, res_data reached the partitions 281 ps late at
# SS, against 19 ps on placement estimates (run 016). Layer assignment is
# weighed by wire resistance, so that long nets take the upper layers.
export ENABLE_RESISTANCE_AWARE = 1

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The partition's own GDS is merged in, with its empty register-file cells.
export ADDITIONAL_GDS  = $(PROJECT_ROOT)/build/rf_partition/results/asap7/rf_partition/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*

# The platform gives M8 and M9 no resistance, so the flow's own drop analysis
# stops on the top's mesh (PSM-0021). The drop is judged by sign-off, with
# the bumps as its sources.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
