# ============================================================================
# rf_top.limits.toml   register file top-level limits
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 20000                    # twice the estimated 10,000 top-level cells

[limits]
ir_drop_pct = 2.5                # top share of the 3% rail budget

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "apb_pclk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ----------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the port registers
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["req_*"]            # issue, north edge
modes     = ["func", "shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["pred_*"]           # predicates to issue, north edge
modes     = ["func", "shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["res_*"]            # result buses, east edge
modes     = ["func", "shift"]
input_ns  = [0.0, 0.590]

[[timing.port]]
name      = ["opr_*"]            # operands, east edge
modes     = ["func", "shift"]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["br_*"]             # branch unit, west edge
modes     = ["func", "shift"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name      = ["apb_*"]            # APB, south edge
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_*"]           # scan shift from the test controller
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two rows of three partitions at 54% utilization, channels under 10 um and
# the band between the rows, east edge 1.5 times the north edge:
# 230.688 x 346.032 um (79,825.4 um2)
[[goal]]
figure = "die_area_um2"
max    = 79826.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_reads_per_cycle"
min    = 6.0

[[goal]]
figure = "bench_writes_per_cycle"
min    = 3.0
