# ============================================================================
# rf_partition.toml   sign-off of the read-port partition
# ============================================================================

include = "signoff/rf_partition.limits.toml"
design  = "designs/rf_partition.json"

[files]
synth = "build/rf_partition/results/asap7/rf_partition/base/1_2_yosys.v"
odb   = "build/rf_partition/results/asap7/rf_partition/base/6_final.odb"
gds   = "build/rf_partition/results/asap7/rf_partition/base/6_final.gds"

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
files     = ["tb/rf_partition_tb.sv"]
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
built     = "build/handoff/base/rf_partition/rf_partition_pins.txt"
