# ============================================================================
# rf_partition_eco.draft.toml   sign-off of the partition's ECO revision
# ============================================================================

include = "signoff/rf_partition.limits.toml"
design  = "designs/rf_partition_eco.json"

# The equivalence reference is the patched RTL's own synthesis
# (make partition-eco-synth), and the layout is the ECO on the base's
# routed database (make partition-eco). The parity bit of each bank's macro
# write stays undecided in equiv; signoff/pending holds its row.
[files]
synth = "build/rf_partition_eco_synth/results/asap7/rf_partition/base/1_2_yosys.v"
odb   = "build/rf_partition/results/asap7/rf_partition/eco/6_final.odb"
gds   = "build/rf_partition/results/asap7/rf_partition/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# The four head_first registers are the ECO's new clock sinks, one a bank
# on the leaf that clocks the bank's stall flag.
[frozen]
start  = "build/rf_partition/results/asap7/rf_partition/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["banks[*].bank.head_first$_SDFF_PN0_"]
reason = "the ECO adds one head_first register a bank (Dugite-RF Design Specification, section 4.4) on the clock leaf of that bank's stall flag"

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
# Modes
# ----------------------------------------------------------------------------

# One SDC serves both modes; it reads SIGNOFF_MODE for the period and the
# case analysis on scan_en.
[[mode]]
name = "func"
sdc  = ["flow/rf_partition/rf_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rf_partition/rf_partition.sdc"]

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
name      = ["scan_*"]               # test controller, south edge of the top
modes     = ["shift"]
input_ns  = [0.0, 4.270]
output_ns = [0.0, 4.270]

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
