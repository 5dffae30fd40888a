# ============================================================================
# rf_top.toml   sign-off of the register file top level
# ============================================================================

include  = "signoff/rf_top.limits.toml"
design   = "design.json"
patience = 3

# The top's results and the partition's views, each from its own run
[vars]
top       = "build/rf_top/results/asap7/rf_top/base"
partition = "build/rf_partition/views"

[files]
synth = "$top/1_2_yosys.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The register-file macro sits inside every partition, and the top's RTL
# simulates it through its model. Its Liberty is the run-time copy without
# internal power, with a typical view only.
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = "build/rf_partition/views/fakeregfile_64x64.lib"
model = ["tb/fakeregfile_64x64.v"]

# The hardened partition, six times
[[macro]]
name = "rf_partition"
lef  = "$partition/rf_partition.lef"
gds  = "build/rf_partition/results/asap7/rf_partition/base/6_final.gds"
lib  = { slow = "$partition/rf_partition_slow.lib", fast = "$partition/rf_partition_fast.lib", typical = "$partition/rf_partition_typical.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# One SDC serves both modes. It reads SIGNOFF_MODE for the core period, the
# case analysis on test_mode, and scan_en, held low in func and timed from
# its port in shift.
[[mode]]
name = "func"
sdc  = ["flow/rf_top/rf_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rf_top/rf_top.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Outside shift the scan ports keep the shift budget's share of the core
# period (4 of 10 ns of 1.176 ns), so their hold is still repaired.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# In shift, test_mode takes both raw resets past their synchronizers.
[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "test_mode selects the raw reset in shift; the tester holds it while it shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_debug.ack*", "u_debug.busy", "u_debug.read_data", "u_debug.read_parity_error",
          "rows_busy", "log_valid", "log_partition", "log_index", "overflow_flags"]
reason = "core to APB: the handshake is synchronized, and the read data and status words are loaded a core cycle before the bit that qualifies them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.debug_request", "u_apb.debug_operation", "u_apb.debug_index",
          "u_apb.debug_partition", "u_apb.debug_word", "u_apb.debug_wdata", "u_apb.inject"]
reason = "APB to core: the request is synchronized, and its fields are loaded a cycle before it rises and held until the core is idle again"

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["pred_value[0]"]
reason = "PR0 is the constant predicate, read as 1 and never written"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB registers are words, so the byte offset in the address is ignored"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan, and the top's chains 24 to 26 are stitched after global placement"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The committed pin order against the one written from the routed database
[[rebuilt]]
committed = "doc/pins/rf_top_pins.txt"
built     = "build/handoff/base/rf_top/rf_top_pins.txt"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points on the M9 straps under the bumps: each net has a column every
# 40 um and a bump every 40 um along it (flow/rf_top/plan.tcl), so the bumps
# of one net stand at 40 um, VSS offset 20 um from VDD both ways.
[power]
# Written by flow/rf_top/bumps.tcl from the outline
sources.VDD = [
  ["M9", 2.844, 34.950], ["M9", 2.844, 38.950], ["M9", 2.844, 42.950], ["M9", 2.844, 46.950], ["M9", 2.844, 50.950], ["M9", 7.844, 34.950], ["M9", 7.844, 38.950], ["M9", 7.844, 42.950], ["M9", 7.844, 46.950], ["M9", 7.844, 50.950],
  ["M9", 2.844, 74.950], ["M9", 2.844, 78.950], ["M9", 2.844, 82.950], ["M9", 2.844, 86.950], ["M9", 2.844, 90.950], ["M9", 7.844, 74.950], ["M9", 7.844, 78.950], ["M9", 7.844, 82.950], ["M9", 7.844, 86.950], ["M9", 7.844, 90.950],
  ["M9", 2.844, 114.950], ["M9", 2.844, 118.950], ["M9", 2.844, 122.950], ["M9", 2.844, 126.950], ["M9", 2.844, 130.950], ["M9", 7.844, 114.950], ["M9", 7.844, 118.950], ["M9", 7.844, 122.950], ["M9", 7.844, 126.950], ["M9", 7.844, 130.950],
  ["M9", 2.844, 154.950], ["M9", 2.844, 158.950], ["M9", 2.844, 162.950], ["M9", 2.844, 166.950], ["M9", 2.844, 170.950], ["M9", 7.844, 154.950], ["M9", 7.844, 158.950], ["M9", 7.844, 162.950], ["M9", 7.844, 166.950], ["M9", 7.844, 170.950],
  ["M9", 2.844, 194.950], ["M9", 2.844, 198.950], ["M9", 2.844, 202.950], ["M9", 2.844, 206.950], ["M9", 2.844, 210.950], ["M9", 7.844, 194.950], ["M9", 7.844, 198.950], ["M9", 7.844, 202.950], ["M9", 7.844, 206.950], ["M9", 7.844, 210.950],
  ["M9", 2.844, 234.950], ["M9", 2.844, 238.950], ["M9", 2.844, 242.950], ["M9", 2.844, 246.950], ["M9", 2.844, 250.950], ["M9", 7.844, 234.950], ["M9", 7.844, 238.950], ["M9", 7.844, 242.950], ["M9", 7.844, 246.950], ["M9", 7.844, 250.950],
  ["M9", 2.844, 274.950], ["M9", 2.844, 278.950], ["M9", 2.844, 282.950], ["M9", 2.844, 286.950], ["M9", 2.844, 290.950], ["M9", 7.844, 274.950], ["M9", 7.844, 278.950], ["M9", 7.844, 282.950], ["M9", 7.844, 286.950], ["M9", 7.844, 290.950],
  ["M9", 2.844, 314.950], ["M9", 2.844, 318.950], ["M9", 2.844, 322.950], ["M9", 2.844, 326.950], ["M9", 2.844, 330.950], ["M9", 7.844, 314.950], ["M9", 7.844, 318.950], ["M9", 7.844, 322.950], ["M9", 7.844, 326.950], ["M9", 7.844, 330.950],
  ["M9", 42.844, 34.950], ["M9", 42.844, 38.950], ["M9", 42.844, 42.950], ["M9", 42.844, 46.950], ["M9", 42.844, 50.950], ["M9", 47.844, 34.950], ["M9", 47.844, 38.950], ["M9", 47.844, 42.950], ["M9", 47.844, 46.950], ["M9", 47.844, 50.950],
  ["M9", 42.844, 74.950], ["M9", 42.844, 78.950], ["M9", 42.844, 82.950], ["M9", 42.844, 86.950], ["M9", 42.844, 90.950], ["M9", 47.844, 74.950], ["M9", 47.844, 78.950], ["M9", 47.844, 82.950], ["M9", 47.844, 86.950], ["M9", 47.844, 90.950],
  ["M9", 42.844, 114.950], ["M9", 42.844, 118.950], ["M9", 42.844, 122.950], ["M9", 42.844, 126.950], ["M9", 42.844, 130.950], ["M9", 47.844, 114.950], ["M9", 47.844, 118.950], ["M9", 47.844, 122.950], ["M9", 47.844, 126.950], ["M9", 47.844, 130.950],
  ["M9", 42.844, 154.950], ["M9", 42.844, 158.950], ["M9", 42.844, 162.950], ["M9", 42.844, 166.950], ["M9", 42.844, 170.950], ["M9", 47.844, 154.950], ["M9", 47.844, 158.950], ["M9", 47.844, 162.950], ["M9", 47.844, 166.950], ["M9", 47.844, 170.950],
  ["M9", 42.844, 194.950], ["M9", 42.844, 198.950], ["M9", 42.844, 202.950], ["M9", 42.844, 206.950], ["M9", 42.844, 210.950], ["M9", 47.844, 194.950], ["M9", 47.844, 198.950], ["M9", 47.844, 202.950], ["M9", 47.844, 206.950], ["M9", 47.844, 210.950],
  ["M9", 42.844, 234.950], ["M9", 42.844, 238.950], ["M9", 42.844, 242.950], ["M9", 42.844, 246.950], ["M9", 42.844, 250.950], ["M9", 47.844, 234.950], ["M9", 47.844, 238.950], ["M9", 47.844, 242.950], ["M9", 47.844, 246.950], ["M9", 47.844, 250.950],
  ["M9", 42.844, 274.950], ["M9", 42.844, 278.950], ["M9", 42.844, 282.950], ["M9", 42.844, 286.950], ["M9", 42.844, 290.950], ["M9", 47.844, 274.950], ["M9", 47.844, 278.950], ["M9", 47.844, 282.950], ["M9", 47.844, 286.950], ["M9", 47.844, 290.950],
  ["M9", 42.844, 314.950], ["M9", 42.844, 318.950], ["M9", 42.844, 322.950], ["M9", 42.844, 326.950], ["M9", 42.844, 330.950], ["M9", 47.844, 314.950], ["M9", 47.844, 318.950], ["M9", 47.844, 322.950], ["M9", 47.844, 326.950], ["M9", 47.844, 330.950],
  ["M9", 82.844, 34.950], ["M9", 82.844, 38.950], ["M9", 82.844, 42.950], ["M9", 82.844, 46.950], ["M9", 82.844, 50.950], ["M9", 87.844, 34.950], ["M9", 87.844, 38.950], ["M9", 87.844, 42.950], ["M9", 87.844, 46.950], ["M9", 87.844, 50.950],
  ["M9", 82.844, 74.950], ["M9", 82.844, 78.950], ["M9", 82.844, 82.950], ["M9", 82.844, 86.950], ["M9", 82.844, 90.950], ["M9", 87.844, 74.950], ["M9", 87.844, 78.950], ["M9", 87.844, 82.950], ["M9", 87.844, 86.950], ["M9", 87.844, 90.950],
  ["M9", 82.844, 114.950], ["M9", 82.844, 118.950], ["M9", 82.844, 122.950], ["M9", 82.844, 126.950], ["M9", 82.844, 130.950], ["M9", 87.844, 114.950], ["M9", 87.844, 118.950], ["M9", 87.844, 122.950], ["M9", 87.844, 126.950], ["M9", 87.844, 130.950],
  ["M9", 82.844, 154.950], ["M9", 82.844, 158.950], ["M9", 82.844, 162.950], ["M9", 82.844, 166.950], ["M9", 82.844, 170.950], ["M9", 87.844, 154.950], ["M9", 87.844, 158.950], ["M9", 87.844, 162.950], ["M9", 87.844, 166.950], ["M9", 87.844, 170.950],
  ["M9", 82.844, 194.950], ["M9", 82.844, 198.950], ["M9", 82.844, 202.950], ["M9", 82.844, 206.950], ["M9", 82.844, 210.950], ["M9", 87.844, 194.950], ["M9", 87.844, 198.950], ["M9", 87.844, 202.950], ["M9", 87.844, 206.950], ["M9", 87.844, 210.950],
  ["M9", 82.844, 234.950], ["M9", 82.844, 238.950], ["M9", 82.844, 242.950], ["M9", 82.844, 246.950], ["M9", 82.844, 250.950], ["M9", 87.844, 234.950], ["M9", 87.844, 238.950], ["M9", 87.844, 242.950], ["M9", 87.844, 246.950], ["M9", 87.844, 250.950],
  ["M9", 82.844, 274.950], ["M9", 82.844, 278.950], ["M9", 82.844, 282.950], ["M9", 82.844, 286.950], ["M9", 82.844, 290.950], ["M9", 87.844, 274.950], ["M9", 87.844, 278.950], ["M9", 87.844, 282.950], ["M9", 87.844, 286.950], ["M9", 87.844, 290.950],
  ["M9", 82.844, 314.950], ["M9", 82.844, 318.950], ["M9", 82.844, 322.950], ["M9", 82.844, 326.950], ["M9", 82.844, 330.950], ["M9", 87.844, 314.950], ["M9", 87.844, 318.950], ["M9", 87.844, 322.950], ["M9", 87.844, 326.950], ["M9", 87.844, 330.950],
  ["M9", 122.844, 34.950], ["M9", 122.844, 38.950], ["M9", 122.844, 42.950], ["M9", 122.844, 46.950], ["M9", 122.844, 50.950], ["M9", 127.844, 34.950], ["M9", 127.844, 38.950], ["M9", 127.844, 42.950], ["M9", 127.844, 46.950], ["M9", 127.844, 50.950],
  ["M9", 122.844, 74.950], ["M9", 122.844, 78.950], ["M9", 122.844, 82.950], ["M9", 122.844, 86.950], ["M9", 122.844, 90.950], ["M9", 127.844, 74.950], ["M9", 127.844, 78.950], ["M9", 127.844, 82.950], ["M9", 127.844, 86.950], ["M9", 127.844, 90.950],
  ["M9", 122.844, 114.950], ["M9", 122.844, 118.950], ["M9", 122.844, 122.950], ["M9", 122.844, 126.950], ["M9", 122.844, 130.950], ["M9", 127.844, 114.950], ["M9", 127.844, 118.950], ["M9", 127.844, 122.950], ["M9", 127.844, 126.950], ["M9", 127.844, 130.950],
  ["M9", 122.844, 154.950], ["M9", 122.844, 158.950], ["M9", 122.844, 162.950], ["M9", 122.844, 166.950], ["M9", 122.844, 170.950], ["M9", 127.844, 154.950], ["M9", 127.844, 158.950], ["M9", 127.844, 162.950], ["M9", 127.844, 166.950], ["M9", 127.844, 170.950],
  ["M9", 122.844, 194.950], ["M9", 122.844, 198.950], ["M9", 122.844, 202.950], ["M9", 122.844, 206.950], ["M9", 122.844, 210.950], ["M9", 127.844, 194.950], ["M9", 127.844, 198.950], ["M9", 127.844, 202.950], ["M9", 127.844, 206.950], ["M9", 127.844, 210.950],
  ["M9", 122.844, 234.950], ["M9", 122.844, 238.950], ["M9", 122.844, 242.950], ["M9", 122.844, 246.950], ["M9", 122.844, 250.950], ["M9", 127.844, 234.950], ["M9", 127.844, 238.950], ["M9", 127.844, 242.950], ["M9", 127.844, 246.950], ["M9", 127.844, 250.950],
  ["M9", 122.844, 274.950], ["M9", 122.844, 278.950], ["M9", 122.844, 282.950], ["M9", 122.844, 286.950], ["M9", 122.844, 290.950], ["M9", 127.844, 274.950], ["M9", 127.844, 278.950], ["M9", 127.844, 282.950], ["M9", 127.844, 286.950], ["M9", 127.844, 290.950],
  ["M9", 122.844, 314.950], ["M9", 122.844, 318.950], ["M9", 122.844, 322.950], ["M9", 122.844, 326.950], ["M9", 122.844, 330.950], ["M9", 127.844, 314.950], ["M9", 127.844, 318.950], ["M9", 127.844, 322.950], ["M9", 127.844, 326.950], ["M9", 127.844, 330.950],
  ["M9", 162.844, 34.950], ["M9", 162.844, 38.950], ["M9", 162.844, 42.950], ["M9", 162.844, 46.950], ["M9", 162.844, 50.950], ["M9", 167.844, 34.950], ["M9", 167.844, 38.950], ["M9", 167.844, 42.950], ["M9", 167.844, 46.950], ["M9", 167.844, 50.950],
  ["M9", 162.844, 74.950], ["M9", 162.844, 78.950], ["M9", 162.844, 82.950], ["M9", 162.844, 86.950], ["M9", 162.844, 90.950], ["M9", 167.844, 74.950], ["M9", 167.844, 78.950], ["M9", 167.844, 82.950], ["M9", 167.844, 86.950], ["M9", 167.844, 90.950],
  ["M9", 162.844, 114.950], ["M9", 162.844, 118.950], ["M9", 162.844, 122.950], ["M9", 162.844, 126.950], ["M9", 162.844, 130.950], ["M9", 167.844, 114.950], ["M9", 167.844, 118.950], ["M9", 167.844, 122.950], ["M9", 167.844, 126.950], ["M9", 167.844, 130.950],
  ["M9", 162.844, 154.950], ["M9", 162.844, 158.950], ["M9", 162.844, 162.950], ["M9", 162.844, 166.950], ["M9", 162.844, 170.950], ["M9", 167.844, 154.950], ["M9", 167.844, 158.950], ["M9", 167.844, 162.950], ["M9", 167.844, 166.950], ["M9", 167.844, 170.950],
  ["M9", 162.844, 194.950], ["M9", 162.844, 198.950], ["M9", 162.844, 202.950], ["M9", 162.844, 206.950], ["M9", 162.844, 210.950], ["M9", 167.844, 194.950], ["M9", 167.844, 198.950], ["M9", 167.844, 202.950], ["M9", 167.844, 206.950], ["M9", 167.844, 210.950],
  ["M9", 162.844, 234.950], ["M9", 162.844, 238.950], ["M9", 162.844, 242.950], ["M9", 162.844, 246.950], ["M9", 162.844, 250.950], ["M9", 167.844, 234.950], ["M9", 167.844, 238.950], ["M9", 167.844, 242.950], ["M9", 167.844, 246.950], ["M9", 167.844, 250.950],
  ["M9", 162.844, 274.950], ["M9", 162.844, 278.950], ["M9", 162.844, 282.950], ["M9", 162.844, 286.950], ["M9", 162.844, 290.950], ["M9", 167.844, 274.950], ["M9", 167.844, 278.950], ["M9", 167.844, 282.950], ["M9", 167.844, 286.950], ["M9", 167.844, 290.950],
  ["M9", 162.844, 314.950], ["M9", 162.844, 318.950], ["M9", 162.844, 322.950], ["M9", 162.844, 326.950], ["M9", 162.844, 330.950], ["M9", 167.844, 314.950], ["M9", 167.844, 318.950], ["M9", 167.844, 322.950], ["M9", 167.844, 326.950], ["M9", 167.844, 330.950],
  ["M9", 202.844, 34.950], ["M9", 202.844, 38.950], ["M9", 202.844, 42.950], ["M9", 202.844, 46.950], ["M9", 202.844, 50.950], ["M9", 207.844, 34.950], ["M9", 207.844, 38.950], ["M9", 207.844, 42.950], ["M9", 207.844, 46.950], ["M9", 207.844, 50.950],
  ["M9", 202.844, 74.950], ["M9", 202.844, 78.950], ["M9", 202.844, 82.950], ["M9", 202.844, 86.950], ["M9", 202.844, 90.950], ["M9", 207.844, 74.950], ["M9", 207.844, 78.950], ["M9", 207.844, 82.950], ["M9", 207.844, 86.950], ["M9", 207.844, 90.950],
  ["M9", 202.844, 114.950], ["M9", 202.844, 118.950], ["M9", 202.844, 122.950], ["M9", 202.844, 126.950], ["M9", 202.844, 130.950], ["M9", 207.844, 114.950], ["M9", 207.844, 118.950], ["M9", 207.844, 122.950], ["M9", 207.844, 126.950], ["M9", 207.844, 130.950],
  ["M9", 202.844, 154.950], ["M9", 202.844, 158.950], ["M9", 202.844, 162.950], ["M9", 202.844, 166.950], ["M9", 202.844, 170.950], ["M9", 207.844, 154.950], ["M9", 207.844, 158.950], ["M9", 207.844, 162.950], ["M9", 207.844, 166.950], ["M9", 207.844, 170.950],
  ["M9", 202.844, 194.950], ["M9", 202.844, 198.950], ["M9", 202.844, 202.950], ["M9", 202.844, 206.950], ["M9", 202.844, 210.950], ["M9", 207.844, 194.950], ["M9", 207.844, 198.950], ["M9", 207.844, 202.950], ["M9", 207.844, 206.950], ["M9", 207.844, 210.950],
  ["M9", 202.844, 234.950], ["M9", 202.844, 238.950], ["M9", 202.844, 242.950], ["M9", 202.844, 246.950], ["M9", 202.844, 250.950], ["M9", 207.844, 234.950], ["M9", 207.844, 238.950], ["M9", 207.844, 242.950], ["M9", 207.844, 246.950], ["M9", 207.844, 250.950],
  ["M9", 202.844, 274.950], ["M9", 202.844, 278.950], ["M9", 202.844, 282.950], ["M9", 202.844, 286.950], ["M9", 202.844, 290.950], ["M9", 207.844, 274.950], ["M9", 207.844, 278.950], ["M9", 207.844, 282.950], ["M9", 207.844, 286.950], ["M9", 207.844, 290.950],
  ["M9", 202.844, 314.950], ["M9", 202.844, 318.950], ["M9", 202.844, 322.950], ["M9", 202.844, 326.950], ["M9", 202.844, 330.950], ["M9", 207.844, 314.950], ["M9", 207.844, 318.950], ["M9", 207.844, 322.950], ["M9", 207.844, 326.950], ["M9", 207.844, 330.950],
]
sources.VSS = [
  ["M9", 22.844, 14.950], ["M9", 22.844, 18.950], ["M9", 22.844, 22.950], ["M9", 22.844, 26.950], ["M9", 22.844, 30.950], ["M9", 27.844, 14.950], ["M9", 27.844, 18.950], ["M9", 27.844, 22.950], ["M9", 27.844, 26.950], ["M9", 27.844, 30.950],
  ["M9", 22.844, 54.950], ["M9", 22.844, 58.950], ["M9", 22.844, 62.950], ["M9", 22.844, 66.950], ["M9", 22.844, 70.950], ["M9", 27.844, 54.950], ["M9", 27.844, 58.950], ["M9", 27.844, 62.950], ["M9", 27.844, 66.950], ["M9", 27.844, 70.950],
  ["M9", 22.844, 94.950], ["M9", 22.844, 98.950], ["M9", 22.844, 102.950], ["M9", 22.844, 106.950], ["M9", 22.844, 110.950], ["M9", 27.844, 94.950], ["M9", 27.844, 98.950], ["M9", 27.844, 102.950], ["M9", 27.844, 106.950], ["M9", 27.844, 110.950],
  ["M9", 22.844, 134.950], ["M9", 22.844, 138.950], ["M9", 22.844, 142.950], ["M9", 22.844, 146.950], ["M9", 22.844, 150.950], ["M9", 27.844, 134.950], ["M9", 27.844, 138.950], ["M9", 27.844, 142.950], ["M9", 27.844, 146.950], ["M9", 27.844, 150.950],
  ["M9", 22.844, 174.950], ["M9", 22.844, 178.950], ["M9", 22.844, 182.950], ["M9", 22.844, 186.950], ["M9", 22.844, 190.950], ["M9", 27.844, 174.950], ["M9", 27.844, 178.950], ["M9", 27.844, 182.950], ["M9", 27.844, 186.950], ["M9", 27.844, 190.950],
  ["M9", 22.844, 214.950], ["M9", 22.844, 218.950], ["M9", 22.844, 222.950], ["M9", 22.844, 226.950], ["M9", 22.844, 230.950], ["M9", 27.844, 214.950], ["M9", 27.844, 218.950], ["M9", 27.844, 222.950], ["M9", 27.844, 226.950], ["M9", 27.844, 230.950],
  ["M9", 22.844, 254.950], ["M9", 22.844, 258.950], ["M9", 22.844, 262.950], ["M9", 22.844, 266.950], ["M9", 22.844, 270.950], ["M9", 27.844, 254.950], ["M9", 27.844, 258.950], ["M9", 27.844, 262.950], ["M9", 27.844, 266.950], ["M9", 27.844, 270.950],
  ["M9", 22.844, 294.950], ["M9", 22.844, 298.950], ["M9", 22.844, 302.950], ["M9", 22.844, 306.950], ["M9", 22.844, 310.950], ["M9", 27.844, 294.950], ["M9", 27.844, 298.950], ["M9", 27.844, 302.950], ["M9", 27.844, 306.950], ["M9", 27.844, 310.950],
  ["M9", 62.844, 14.950], ["M9", 62.844, 18.950], ["M9", 62.844, 22.950], ["M9", 62.844, 26.950], ["M9", 62.844, 30.950], ["M9", 67.844, 14.950], ["M9", 67.844, 18.950], ["M9", 67.844, 22.950], ["M9", 67.844, 26.950], ["M9", 67.844, 30.950],
  ["M9", 62.844, 54.950], ["M9", 62.844, 58.950], ["M9", 62.844, 62.950], ["M9", 62.844, 66.950], ["M9", 62.844, 70.950], ["M9", 67.844, 54.950], ["M9", 67.844, 58.950], ["M9", 67.844, 62.950], ["M9", 67.844, 66.950], ["M9", 67.844, 70.950],
  ["M9", 62.844, 94.950], ["M9", 62.844, 98.950], ["M9", 62.844, 102.950], ["M9", 62.844, 106.950], ["M9", 62.844, 110.950], ["M9", 67.844, 94.950], ["M9", 67.844, 98.950], ["M9", 67.844, 102.950], ["M9", 67.844, 106.950], ["M9", 67.844, 110.950],
  ["M9", 62.844, 134.950], ["M9", 62.844, 138.950], ["M9", 62.844, 142.950], ["M9", 62.844, 146.950], ["M9", 62.844, 150.950], ["M9", 67.844, 134.950], ["M9", 67.844, 138.950], ["M9", 67.844, 142.950], ["M9", 67.844, 146.950], ["M9", 67.844, 150.950],
  ["M9", 62.844, 174.950], ["M9", 62.844, 178.950], ["M9", 62.844, 182.950], ["M9", 62.844, 186.950], ["M9", 62.844, 190.950], ["M9", 67.844, 174.950], ["M9", 67.844, 178.950], ["M9", 67.844, 182.950], ["M9", 67.844, 186.950], ["M9", 67.844, 190.950],
  ["M9", 62.844, 214.950], ["M9", 62.844, 218.950], ["M9", 62.844, 222.950], ["M9", 62.844, 226.950], ["M9", 62.844, 230.950], ["M9", 67.844, 214.950], ["M9", 67.844, 218.950], ["M9", 67.844, 222.950], ["M9", 67.844, 226.950], ["M9", 67.844, 230.950],
  ["M9", 62.844, 254.950], ["M9", 62.844, 258.950], ["M9", 62.844, 262.950], ["M9", 62.844, 266.950], ["M9", 62.844, 270.950], ["M9", 67.844, 254.950], ["M9", 67.844, 258.950], ["M9", 67.844, 262.950], ["M9", 67.844, 266.950], ["M9", 67.844, 270.950],
  ["M9", 62.844, 294.950], ["M9", 62.844, 298.950], ["M9", 62.844, 302.950], ["M9", 62.844, 306.950], ["M9", 62.844, 310.950], ["M9", 67.844, 294.950], ["M9", 67.844, 298.950], ["M9", 67.844, 302.950], ["M9", 67.844, 306.950], ["M9", 67.844, 310.950],
  ["M9", 102.844, 14.950], ["M9", 102.844, 18.950], ["M9", 102.844, 22.950], ["M9", 102.844, 26.950], ["M9", 102.844, 30.950], ["M9", 107.844, 14.950], ["M9", 107.844, 18.950], ["M9", 107.844, 22.950], ["M9", 107.844, 26.950], ["M9", 107.844, 30.950],
  ["M9", 102.844, 54.950], ["M9", 102.844, 58.950], ["M9", 102.844, 62.950], ["M9", 102.844, 66.950], ["M9", 102.844, 70.950], ["M9", 107.844, 54.950], ["M9", 107.844, 58.950], ["M9", 107.844, 62.950], ["M9", 107.844, 66.950], ["M9", 107.844, 70.950],
  ["M9", 102.844, 94.950], ["M9", 102.844, 98.950], ["M9", 102.844, 102.950], ["M9", 102.844, 106.950], ["M9", 102.844, 110.950], ["M9", 107.844, 94.950], ["M9", 107.844, 98.950], ["M9", 107.844, 102.950], ["M9", 107.844, 106.950], ["M9", 107.844, 110.950],
  ["M9", 102.844, 134.950], ["M9", 102.844, 138.950], ["M9", 102.844, 142.950], ["M9", 102.844, 146.950], ["M9", 102.844, 150.950], ["M9", 107.844, 134.950], ["M9", 107.844, 138.950], ["M9", 107.844, 142.950], ["M9", 107.844, 146.950], ["M9", 107.844, 150.950],
  ["M9", 102.844, 174.950], ["M9", 102.844, 178.950], ["M9", 102.844, 182.950], ["M9", 102.844, 186.950], ["M9", 102.844, 190.950], ["M9", 107.844, 174.950], ["M9", 107.844, 178.950], ["M9", 107.844, 182.950], ["M9", 107.844, 186.950], ["M9", 107.844, 190.950],
  ["M9", 102.844, 214.950], ["M9", 102.844, 218.950], ["M9", 102.844, 222.950], ["M9", 102.844, 226.950], ["M9", 102.844, 230.950], ["M9", 107.844, 214.950], ["M9", 107.844, 218.950], ["M9", 107.844, 222.950], ["M9", 107.844, 226.950], ["M9", 107.844, 230.950],
  ["M9", 102.844, 254.950], ["M9", 102.844, 258.950], ["M9", 102.844, 262.950], ["M9", 102.844, 266.950], ["M9", 102.844, 270.950], ["M9", 107.844, 254.950], ["M9", 107.844, 258.950], ["M9", 107.844, 262.950], ["M9", 107.844, 266.950], ["M9", 107.844, 270.950],
  ["M9", 102.844, 294.950], ["M9", 102.844, 298.950], ["M9", 102.844, 302.950], ["M9", 102.844, 306.950], ["M9", 102.844, 310.950], ["M9", 107.844, 294.950], ["M9", 107.844, 298.950], ["M9", 107.844, 302.950], ["M9", 107.844, 306.950], ["M9", 107.844, 310.950],
  ["M9", 142.844, 14.950], ["M9", 142.844, 18.950], ["M9", 142.844, 22.950], ["M9", 142.844, 26.950], ["M9", 142.844, 30.950], ["M9", 147.844, 14.950], ["M9", 147.844, 18.950], ["M9", 147.844, 22.950], ["M9", 147.844, 26.950], ["M9", 147.844, 30.950],
  ["M9", 142.844, 54.950], ["M9", 142.844, 58.950], ["M9", 142.844, 62.950], ["M9", 142.844, 66.950], ["M9", 142.844, 70.950], ["M9", 147.844, 54.950], ["M9", 147.844, 58.950], ["M9", 147.844, 62.950], ["M9", 147.844, 66.950], ["M9", 147.844, 70.950],
  ["M9", 142.844, 94.950], ["M9", 142.844, 98.950], ["M9", 142.844, 102.950], ["M9", 142.844, 106.950], ["M9", 142.844, 110.950], ["M9", 147.844, 94.950], ["M9", 147.844, 98.950], ["M9", 147.844, 102.950], ["M9", 147.844, 106.950], ["M9", 147.844, 110.950],
  ["M9", 142.844, 134.950], ["M9", 142.844, 138.950], ["M9", 142.844, 142.950], ["M9", 142.844, 146.950], ["M9", 142.844, 150.950], ["M9", 147.844, 134.950], ["M9", 147.844, 138.950], ["M9", 147.844, 142.950], ["M9", 147.844, 146.950], ["M9", 147.844, 150.950],
  ["M9", 142.844, 174.950], ["M9", 142.844, 178.950], ["M9", 142.844, 182.950], ["M9", 142.844, 186.950], ["M9", 142.844, 190.950], ["M9", 147.844, 174.950], ["M9", 147.844, 178.950], ["M9", 147.844, 182.950], ["M9", 147.844, 186.950], ["M9", 147.844, 190.950],
  ["M9", 142.844, 214.950], ["M9", 142.844, 218.950], ["M9", 142.844, 222.950], ["M9", 142.844, 226.950], ["M9", 142.844, 230.950], ["M9", 147.844, 214.950], ["M9", 147.844, 218.950], ["M9", 147.844, 222.950], ["M9", 147.844, 226.950], ["M9", 147.844, 230.950],
  ["M9", 142.844, 254.950], ["M9", 142.844, 258.950], ["M9", 142.844, 262.950], ["M9", 142.844, 266.950], ["M9", 142.844, 270.950], ["M9", 147.844, 254.950], ["M9", 147.844, 258.950], ["M9", 147.844, 262.950], ["M9", 147.844, 266.950], ["M9", 147.844, 270.950],
  ["M9", 142.844, 294.950], ["M9", 142.844, 298.950], ["M9", 142.844, 302.950], ["M9", 142.844, 306.950], ["M9", 142.844, 310.950], ["M9", 147.844, 294.950], ["M9", 147.844, 298.950], ["M9", 147.844, 302.950], ["M9", 147.844, 306.950], ["M9", 147.844, 310.950],
  ["M9", 182.844, 14.950], ["M9", 182.844, 18.950], ["M9", 182.844, 22.950], ["M9", 182.844, 26.950], ["M9", 182.844, 30.950], ["M9", 187.844, 14.950], ["M9", 187.844, 18.950], ["M9", 187.844, 22.950], ["M9", 187.844, 26.950], ["M9", 187.844, 30.950],
  ["M9", 182.844, 54.950], ["M9", 182.844, 58.950], ["M9", 182.844, 62.950], ["M9", 182.844, 66.950], ["M9", 182.844, 70.950], ["M9", 187.844, 54.950], ["M9", 187.844, 58.950], ["M9", 187.844, 62.950], ["M9", 187.844, 66.950], ["M9", 187.844, 70.950],
  ["M9", 182.844, 94.950], ["M9", 182.844, 98.950], ["M9", 182.844, 102.950], ["M9", 182.844, 106.950], ["M9", 182.844, 110.950], ["M9", 187.844, 94.950], ["M9", 187.844, 98.950], ["M9", 187.844, 102.950], ["M9", 187.844, 106.950], ["M9", 187.844, 110.950],
  ["M9", 182.844, 134.950], ["M9", 182.844, 138.950], ["M9", 182.844, 142.950], ["M9", 182.844, 146.950], ["M9", 182.844, 150.950], ["M9", 187.844, 134.950], ["M9", 187.844, 138.950], ["M9", 187.844, 142.950], ["M9", 187.844, 146.950], ["M9", 187.844, 150.950],
  ["M9", 182.844, 174.950], ["M9", 182.844, 178.950], ["M9", 182.844, 182.950], ["M9", 182.844, 186.950], ["M9", 182.844, 190.950], ["M9", 187.844, 174.950], ["M9", 187.844, 178.950], ["M9", 187.844, 182.950], ["M9", 187.844, 186.950], ["M9", 187.844, 190.950],
  ["M9", 182.844, 214.950], ["M9", 182.844, 218.950], ["M9", 182.844, 222.950], ["M9", 182.844, 226.950], ["M9", 182.844, 230.950], ["M9", 187.844, 214.950], ["M9", 187.844, 218.950], ["M9", 187.844, 222.950], ["M9", 187.844, 226.950], ["M9", 187.844, 230.950],
  ["M9", 182.844, 254.950], ["M9", 182.844, 258.950], ["M9", 182.844, 262.950], ["M9", 182.844, 266.950], ["M9", 182.844, 270.950], ["M9", 187.844, 254.950], ["M9", 187.844, 258.950], ["M9", 187.844, 262.950], ["M9", 187.844, 266.950], ["M9", 187.844, 270.950],
  ["M9", 182.844, 294.950], ["M9", 182.844, 298.950], ["M9", 182.844, 302.950], ["M9", 182.844, 306.950], ["M9", 182.844, 310.950], ["M9", 187.844, 294.950], ["M9", 187.844, 298.950], ["M9", 187.844, 302.950], ["M9", 187.844, 306.950], ["M9", 187.844, 310.950],
  ["M9", 222.844, 14.950], ["M9", 222.844, 18.950], ["M9", 222.844, 22.950], ["M9", 222.844, 26.950], ["M9", 222.844, 30.950], ["M9", 227.844, 14.950], ["M9", 227.844, 18.950], ["M9", 227.844, 22.950], ["M9", 227.844, 26.950], ["M9", 227.844, 30.950],
  ["M9", 222.844, 54.950], ["M9", 222.844, 58.950], ["M9", 222.844, 62.950], ["M9", 222.844, 66.950], ["M9", 222.844, 70.950], ["M9", 227.844, 54.950], ["M9", 227.844, 58.950], ["M9", 227.844, 62.950], ["M9", 227.844, 66.950], ["M9", 227.844, 70.950],
  ["M9", 222.844, 94.950], ["M9", 222.844, 98.950], ["M9", 222.844, 102.950], ["M9", 222.844, 106.950], ["M9", 222.844, 110.950], ["M9", 227.844, 94.950], ["M9", 227.844, 98.950], ["M9", 227.844, 102.950], ["M9", 227.844, 106.950], ["M9", 227.844, 110.950],
  ["M9", 222.844, 134.950], ["M9", 222.844, 138.950], ["M9", 222.844, 142.950], ["M9", 222.844, 146.950], ["M9", 222.844, 150.950], ["M9", 227.844, 134.950], ["M9", 227.844, 138.950], ["M9", 227.844, 142.950], ["M9", 227.844, 146.950], ["M9", 227.844, 150.950],
  ["M9", 222.844, 174.950], ["M9", 222.844, 178.950], ["M9", 222.844, 182.950], ["M9", 222.844, 186.950], ["M9", 222.844, 190.950], ["M9", 227.844, 174.950], ["M9", 227.844, 178.950], ["M9", 227.844, 182.950], ["M9", 227.844, 186.950], ["M9", 227.844, 190.950],
  ["M9", 222.844, 214.950], ["M9", 222.844, 218.950], ["M9", 222.844, 222.950], ["M9", 222.844, 226.950], ["M9", 222.844, 230.950], ["M9", 227.844, 214.950], ["M9", 227.844, 218.950], ["M9", 227.844, 222.950], ["M9", 227.844, 226.950], ["M9", 227.844, 230.950],
  ["M9", 222.844, 254.950], ["M9", 222.844, 258.950], ["M9", 222.844, 262.950], ["M9", 222.844, 266.950], ["M9", 222.844, 270.950], ["M9", 227.844, 254.950], ["M9", 227.844, 258.950], ["M9", 227.844, 262.950], ["M9", 227.844, 266.950], ["M9", 227.844, 270.950],
  ["M9", 222.844, 294.950], ["M9", 222.844, 298.950], ["M9", 222.844, 302.950], ["M9", 222.844, 306.950], ["M9", 222.844, 310.950], ["M9", 227.844, 294.950], ["M9", 227.844, 298.950], ["M9", 227.844, 302.950], ["M9", 227.844, 306.950], ["M9", 227.844, 310.950],
]
