# ============================================================================
# rf_partition_eco.toml   sign-off of the functional ECO revision
# ============================================================================

include = "signoff/rf_partition.limits.toml"
design  = "designs/rf_partition_eco.json"

# The equivalence reference is the patched RTL's own synthesis with the
# base's settings (make partition-eco-synth), and the layout is the ECO on
# the base's routed database (make partition-eco).
[files]
synth = "build/rf_partition_eco_synth/results/asap7/rf_partition/base/1_2_yosys.v"
odb   = "build/rf_partition/results/asap7/rf_partition/eco/6_final.odb"
gds   = "build/rf_partition/results/asap7/rf_partition/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Macro
# ----------------------------------------------------------------------------

# The Liberty is the run-time copy without internal power, so the locked
# 2 mW a macro is its whole power. It has a typical view only.
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = "build/rf_partition/views/fakeregfile_64x64.lib"
model = ["tb/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Bench of the partition alone
# ----------------------------------------------------------------------------

# The debug read port holds its word and parity flag from the capture to the
# next debug read. The top samples them only in the capture cycle, and the
# top's bench may not look inside the design, so this rule is checked at the
# partition's own ports.
[[extra_bench]]
top       = "rf_partition_tb"
files     = ["build/eco/src/tb/rf_partition_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2", "+seed=3"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The partition's SDC serves both modes. It reads SIGNOFF_MODE for the
# period and for scan_en, held low in func and timed from its port in shift.
# In shift scan_enable.sdc follows it and sets scan_en's arrival, 4800 ps,
# later than the other scan ports' 4270 ps by the top's enable tree.
[[mode]]
name = "func"
sdc  = ["flow/rf_partition/rf_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rf_partition/rf_partition.sdc", "flow/rf_partition/scan_enable.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Derived from the top's budgets and wires in the partition's SDC, against
# the mean clock arrival at the partition's registers.

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name     = ["req_*"]                 # read requests over the top
input_ns = [0.0, 0.760]

[[timing.port]]
name     = ["rst_n", "bof*", "sof*", "sor*", "rrb_gr*", "rrb_fr*", "res_debug",
            "debug_read", "debug_index*", "debug_word*", "inject_parity"]
input_ns = [0.0, 0.180]              # registers in the top's band

[[timing.port]]
name     = ["res_*"]                 # result buses over the top
input_ns = [0.0, 0.845]

[[timing.port]]
name      = ["opr_valid", "opr_data*", "opr_parity_error"]
output_ns = [0.0, 0.820]             # operands over the top

[[timing.port]]
name      = ["opr_index*", "overflow*", "init_busy", "quiet", "debug_data*",
             "debug_parity_error"]
output_ns = [0.0, 0.120]             # registers in the top's band

[[timing.port]]
name      = ["bank_stall*"]          # to the top's OR of 24 flags
output_ns = [0.0, 0.991]

[[timing.port]]
name     = ["stall"]                 # back from the OR
input_ns = [0.0, 0.420]

[[timing.port]]
name      = ["scan_in*", "scan_out*"] # test controller, south edge of the top
modes     = ["shift"]
input_ns  = [0.0, 4.270]
output_ns = [0.0, 4.270]

[[timing.port]]
name     = ["scan_en"]               # through the top's enable tree
modes    = ["shift"]
input_ns = [0.0, 4.800]

[[timing.port]]
name      = ["scan_*"]               # the shift budget's share of the period
modes     = ["func"]
input_ns  = [0.0, 0.502]
output_ns = [0.0, 0.502]

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["sor[0]", "sor[1]", "sor[2]"]
reason = "the rotating size is a multiple of eight, so the remap reads only sor[6:3]"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The committed pin order against the one written from the routed database
[[rebuilt]]
committed = "doc/pins/rf_partition_pins.txt"
built     = "build/handoff/eco/rf_partition/rf_partition_pins.txt"

# ----------------------------------------------------------------------------
# Frozen base layout and the ECO's own target
# ----------------------------------------------------------------------------

# Macros, the clock tree and the base placement stay. The ECO adds one
# head_first scan flop a bank on the clock leaf of the bank's stall flag.
# Each bank's parity tree is wired again in the resynthesised pairing, for
# which 156 of its cells are moved (legalised alone) and bank 3's two OA211
# leaves and the 12 gates that fed only them are removed. The list below is
# written from the ECO report (6_eco_report.txt, cells moved and removed).
[frozen]
start  = "build/rf_partition/results/asap7/rf_partition/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["banks[*].bank.head_first$_SDFF_PN0_",
          "_12515_", "_12519_", "_12525_", "_12529_", "_12534_", "_12535_", "_12536_",
          "_12537_", "_12538_", "_12542_", "_12543_", "_12544_", "_12545_", "_12546_",
          "_12547_", "_12548_", "_12549_", "_12550_", "_12551_", "_12552_", "_12553_",
          "_12554_", "_12557_", "_12558_", "_12559_", "_12560_", "_12561_", "_12562_",
          "_12563_", "_12564_", "_12565_", "_12566_", "_12567_", "_12568_", "_12569_",
          "_12570_", "_12572_", "_12583_", "_12607_", "_12608_", "_12609_", "_12610_",
          "_12611_", "_12612_", "_12613_", "_12615_", "_12616_", "_12617_", "_12618_",
          "_12619_", "_12622_", "_12623_", "_12626_", "_12627_", "_12629_", "_12630_",
          "_12631_", "_12632_", "_12633_", "_12635_", "_12636_", "_12637_", "_12638_",
          "_12639_", "_12640_", "_12642_", "_12643_", "_12646_", "_12647_", "_12648_",
          "_12653_", "_12655_", "_12671_", "_12672_", "_12674_", "_12678_", "_12705_",
          "_12706_", "_12707_", "_12708_", "_12709_", "_12710_", "_12711_", "_12713_",
          "_12714_", "_12715_", "_12716_", "_12717_", "_12718_", "_12719_", "_12720_",
          "_12721_", "_12725_", "_12726_", "_12727_", "_12728_", "_12729_", "_12730_",
          "_12734_", "_12737_", "_12738_", "_12740_", "_12741_", "_12742_", "_12743_",
          "_12745_", "_12749_", "_12750_", "_12754_", "_12762_", "_12772_", "_12796_",
          "_12797_", "_12798_", "_12800_", "_12801_", "_12803_", "_12804_", "_12805_",
          "_12806_", "_12807_", "_12808_", "_12809_", "_12810_", "_12811_", "_12812_",
          "_12813_", "_12814_", "_12815_", "_12816_", "_12817_", "_12818_", "_12819_",
          "_12820_", "_12821_", "_12825_", "_12826_", "_12827_", "_12831_", "_12839_",
          "_12840_", "_12844_", "_12847_", "_12848_", "_12849_", "_12851_", "_12854_",
          "_12860_", "_12861_", "_12862_", "_12863_", "_12864_", "_12865_", "_12866_",
          "_12868_", "_12872_", "_12873_", "_12874_", "_12875_", "_12876_", "_12877_",
          "_12878_", "_12879_", "_12880_", "_12881_", "_12882_", "_12883_", "_12884_",
          "_12885_", "_12887_"]
reason = "the head_first flops are the ECO's new clock sinks (Dugite-RF Design Specification, section 4.4 Functional ECO); the parity trees take the resynthesised pairing, so 156 of their cells move to their new places and the 14 gates of bank 3 that fed only its old tree are removed"

# At most 400 cells added or moved
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400.0
