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

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------

# The same checks on the ECO partition and the top that stands on it, read
# through the ECO sign-off configurations. The sustained rates of both
# revisions are check-depth's.
CHECK_ECO_PARTITION_RESULTS = $(CURDIR)/build/rf_partition/results/asap7/rf_partition/eco
CHECK_ECO_TOP_RESULTS       = $(CURDIR)/build/rf_top/results/asap7/rf_top/eco
CHECK_ECO_CONFIGS           = -top_config signoff/rf_top_eco.toml -partition_config signoff/rf_partition_eco.toml

.PHONY: check-all-eco check-scan-eco check-reset-eco check-flat-eco check-clock-eco check-usage-eco

check-all-eco:
	@status=0; \
	for target in check-scan-eco check-reset-eco check-flat-eco check-clock-eco check-usage-eco check-depth; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

check-scan-eco:
	@status=0; \
	$(CHECK) scan -results $(CHECK_ECO_PARTITION_RESULTS) -top rf_partition -chains 4 \
	    -work $(CHECK_BUILD)/eco/scan_partition || status=1; \
	$(CHECK) scan -results "$(CHECK_ECO_TOP_RESULTS) $(CHECK_ECO_PARTITION_RESULTS)" -top rf_top -chains 27 \
	    -clocks "clk apb_pclk" -work $(CHECK_BUILD)/eco/scan_top || status=1; \
	exit $$status

# On the patched RTL, and with the ECO netlists inside it
check-reset-eco: eco-sources
	@status=0; \
	rtl="$$(ls $(ECO_SOURCES)/rtl/*.v)"; \
	$(CHECK) reset -rtl "$$rtl" -work $(CHECK_BUILD)/eco/reset_rtl || status=1; \
	$(CHECK) reset -rtl "$$rtl" -results $(CHECK_ECO_PARTITION_RESULTS) \
	    -work $(CHECK_BUILD)/eco/reset_partition || status=1; \
	$(CHECK) reset -rtl "$$rtl" -results "$(CHECK_ECO_TOP_RESULTS) $(CHECK_ECO_PARTITION_RESULTS)" \
	    -work $(CHECK_BUILD)/eco/reset_top || status=1; \
	exit $$status

check-flat-eco:
	$(CHECK) flat $(CHECK_ECO_CONFIGS) -top_signoff build/signoff/rf_top_eco \
	    -partition_signoff build/signoff/rf_partition_eco -work $(CHECK_BUILD)/eco/flat

check-clock-eco:
	$(CHECK) clock $(CHECK_ECO_CONFIGS) -partition_views build/rf_partition/views_eco \
	    -handoff build/handoff/eco -work $(CHECK_BUILD)/eco/clock

check-usage-eco:
	$(CHECK) usage $(CHECK_ECO_CONFIGS) -start_results $(CHECK_PARTITION_RESULTS) -work $(CHECK_BUILD)/eco/usage
