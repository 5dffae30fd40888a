# ============================================================================
# rf_partition.limits.toml   read-port partition limits
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 40000                    # twice the estimated 20,000 cells

[limits]
ir_drop_pct = 0.5                # partition share of the 3% rail budget

[routing]
top_layer = "M5"

[power.macro_mw]
fakeregfile_64x64 = 2.0          # each macro at full access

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

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cells and macros at 54% utilization: core 67.23 x 151.2 um inside margins
# of 1.08 and 2.16 um, die 69.39 x 155.52 um (10,791.5 um2)
[[goal]]
figure = "die_area_um2"
max    = 10792.0
