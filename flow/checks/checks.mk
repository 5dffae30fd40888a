# ============================================================================
# checks.mk   the project's own checks, included by the Makefile
# ============================================================================

# Each check prints one PASS or FAIL line and fails on a missing input.
# Every tool runs on one thread.
CHECK_BUILD             = $(CURDIR)/build/checks
CHECK_PARTITION_RESULTS = $(CURDIR)/build/rf_partition/results/asap7/rf_partition/base
CHECK_TOP_RESULTS       = $(CURDIR)/build/rf_top/results/asap7/rf_top/base
CHECK                   = tclsh flow/checks/run.tcl

.PHONY: check-all check-scan check-reset check-flat check-clock check-usage check-depth
.PHONY: check-scan-partition check-scan-top
.PHONY: check-reset-rtl check-reset-partition check-reset-top

# Every check runs, and any fail fails the target
check-all:
	@status=0; \
	for target in check-scan check-reset check-flat check-clock check-usage check-depth; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

check-scan: check-scan-partition check-scan-top

check-scan-partition:
	$(CHECK) scan -results $(CHECK_PARTITION_RESULTS) -top rf_partition -chains 4 \
	    -work $(CHECK_BUILD)/scan_partition

check-scan-top:
	$(CHECK) scan -results "$(CHECK_TOP_RESULTS) $(CHECK_PARTITION_RESULTS)" -top rf_top -chains 27 \
	    -clocks "clk apb_pclk" -work $(CHECK_BUILD)/scan_top

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

check-reset: check-reset-rtl check-reset-partition check-reset-top

check-reset-rtl:
	$(CHECK) reset -work $(CHECK_BUILD)/reset_rtl

# the partition's netlist inside the RTL top
check-reset-partition:
	$(CHECK) reset -results $(CHECK_PARTITION_RESULTS) -work $(CHECK_BUILD)/reset_partition

check-reset-top:
	$(CHECK) reset -results "$(CHECK_TOP_RESULTS) $(CHECK_PARTITION_RESULTS)" \
	    -work $(CHECK_BUILD)/reset_top

# ----------------------------------------------------------------------------
# Timing and clocks through the hierarchy
# ----------------------------------------------------------------------------

check-flat:
	$(CHECK) flat -work $(CHECK_BUILD)/flat

check-clock:
	$(CHECK) clock -work $(CHECK_BUILD)/clock

# ----------------------------------------------------------------------------
# Threshold-voltage share, utilization and channels
# ----------------------------------------------------------------------------

check-usage:
	$(CHECK) usage -work $(CHECK_BUILD)/usage

# ----------------------------------------------------------------------------
# Sustained rates at every accepted buffer depth
# ----------------------------------------------------------------------------

# The workload run at depths 4, 8 and 12, in the base sources and in the
# ECO revision's patched copy
check-depth: eco-sources
	$(CHECK) depth -work $(CHECK_BUILD)/depth
