# ============================================================================
# config.mk   ORFS settings for rf_partition
# ============================================================================

PARTITION_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT   := $(abspath $(PARTITION_FLOW)/../..)
COMMON_FLOW    := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME     = rf_partition
export DESIGN_NICKNAME = rf_partition
export PLATFORM        = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
                         rf_partition.v rf_bank.v rf_write_buffer.v \
                         rf_sram.v rf_clock_gate.v rf_remap.v)
export SDC_FILE      = $(PARTITION_FLOW)/rf_partition.sdc
export RF_SDC_FILE   = $(PARTITION_FLOW)/rf_partition.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT gives the flops and clock buffers, SLVT is for repair only (the
# synthesis target bars it). The RVT buffer library is read for the ports'
# driving cell alone, and the top Makefile bars its cells.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_LIB          = $(PROJECT_ROOT)/build/rf_partition/views/fakeregfile_64x64.lib
PORT_DRIVER_SLOW   = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
PORT_DRIVER_FAST   = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
PORT_DRIVER_TYP    = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIB) $(PORT_DRIVER_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIB) $(PORT_DRIVER_FAST)

# The typical corner serves the timing views alone (write_views.tcl).
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB) $(PORT_DRIVER_TYP)

export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/set_rc.tcl

# The stock metrics report took five minutes a stage at this size; timing is
# reported by the project's own runs instead.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Mapped for delay without the kit's adder cells. The write buffer keeps its
# own module (keep_hierarchy in the RTL, which names the module after its
# parameter), so its load path from every result bus survives. The rest is
# flattened.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1176
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Synthesis at BUFFER_DEPTH 4 gave 5,488 um2 of cells and macros (3,653 +
# 8 x 229.3), so the core is 10,163 um2 at 54%. The block's east edge is 1.5
# times its north edge, with three partitions across and two up around the
# top's 30-um band, which makes a partition about 2.2 times as tall as it is
# wide. The core is 67.23 x 151.2 um (1,245 sites, 560 rows, a height of 70
# periods of 2.16 um for the macro slots), 53.99%, inside a margin of 1.08 um
# east and west and 2.16 um north and south. The die is 69.39 x 155.52 um,
# and the top that holds six of them is 230.688 x 346.032 um, with channels
# of 8.80 and 9.23 um between the columns.
export DIE_AREA  = 0 0 69.39 155.52
export CORE_AREA = 1.08 2.16 68.31 153.36

export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 2.16 1.08
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08

export PDN_TCL            = $(PARTITION_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_replace.tcl

# ----------------------------------------------------------------------------
# Pins and placement
# ----------------------------------------------------------------------------

export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PRE_IO_PLACEMENT_TCL = $(PARTITION_FLOW)/pins.tcl

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The partition's share of the clock budget is 300 ps of insertion and 50 ps
# of skew, macro clock pins included. Port budgets follow the built tree, so
# the tree step repairs nothing and the SDC is read again after it.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(COMMON_FLOW)/cts_macro_clocks.tcl
export POST_CTS_TCL           = $(COMMON_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

export PRE_GLOBAL_ROUTE_TCL  = $(PARTITION_FLOW)/grt_layers.tcl

export GDS_ALLOW_EMPTY = fakeregfile.*
