# ============================================================================
# eco.mk   patched sources of the ECO revision
# ============================================================================

ECO_BUILD   = $(CURDIR)/build/eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch $(sort $(wildcard eco/tb*.patch))
ECO_CORES   ?= 6

.PHONY: eco-sources eco-clean

# ----------------------------------------------------------------------------
# Patched copy of rtl/ and tb/
# ----------------------------------------------------------------------------

# The copy is kept while the sums of the sources and patches match its input
# stamp and the copy still matches its own sums. File dates are not used,
# since a fresh checkout postdates the copy. The copy is made beside the old
# one and moved into place, so a failed patch leaves no copy behind.
eco-sources:
	@set -e; \
	inputs="$$(find rtl tb -type f | LC_ALL=C sort | xargs sha1sum; sha1sum $(ECO_PATCHES))"; \
	if [ -d $(ECO_SOURCES) ] && [ "$$inputs" = "$$(cat $(ECO_BUILD)/inputs.sha1 2>/dev/null)" ] && \
	   (cd $(ECO_SOURCES) && sha1sum --check --quiet --strict $(ECO_BUILD)/copy.sha1 >/dev/null 2>&1); then \
	    echo "eco sources kept"; \
	else \
	    rm -rf $(ECO_SOURCES) $(ECO_SOURCES).new $(ECO_BUILD)/inputs.sha1 $(ECO_BUILD)/copy.sha1; \
	    mkdir -p $(ECO_SOURCES).new; \
	    cp -R rtl tb $(ECO_SOURCES).new/; \
	    for file in $(ECO_PATCHES); do \
	        echo "applying $$file"; \
	        patch -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
	            -d $(ECO_SOURCES).new -i $(CURDIR)/$$file \
	            || { rm -rf $(ECO_SOURCES).new; echo "eco sources: $$file does not apply"; exit 1; }; \
	    done; \
	    (cd $(ECO_SOURCES).new && find rtl tb -type f | LC_ALL=C sort | xargs sha1sum) > $(ECO_BUILD)/copy.sha1; \
	    mv $(ECO_SOURCES).new $(ECO_SOURCES); \
	    echo "$$inputs" > $(ECO_BUILD)/inputs.sha1; \
	    echo "eco sources written to $(ECO_SOURCES)"; \
	fi

eco-clean:
	rm -rf $(ECO_BUILD)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The base's synthesis settings on the patched copy, in a work folder of its
# own, so that the base's stages and their hashes are left as they are. The
# netlist is the equivalence reference of the ECO database.
ECO_SYNTH_BUILD   = $(CURDIR)/build/rf_partition_eco_synth
ECO_SYNTH_RESULTS = $(ECO_SYNTH_BUILD)/results/asap7/rf_partition/base
ECO_SYNTH_FILES   = $(addprefix $(ECO_SOURCES)/rtl/, \
                      rf_partition.v rf_bank.v rf_write_buffer.v \
                      rf_sram.v rf_clock_gate.v rf_remap.v)

.PHONY: partition-eco-synth
partition-eco-synth: eco-sources $(PARTITION_LIB)
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	    DESIGN_CONFIG=$(CURDIR)/flow/rf_partition/config.mk \
	    WORK_HOME=$(ECO_SYNTH_BUILD) NUM_CORES=$(ECO_CORES) \
	    VERILOG_FILES="$(ECO_SYNTH_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

# ----------------------------------------------------------------------------
# ECO on the base's routed database
# ----------------------------------------------------------------------------

# The edit runs on the base's 6_final.odb and writes 6_1_fill.odb of the
# eco variant with the base's constraints; the flow's final stage (the same
# threshold-voltage swap and repair as the base's) then writes the final
# database, netlist, SPEF and GDS. Nothing of the base variant is written.
ECO_RESULTS = $(PARTITION_BUILD)/results/asap7/rf_partition/eco
ECO_FLOW    = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
                DESIGN_CONFIG=$(CURDIR)/flow/rf_partition/config.mk \
                WORK_HOME=$(PARTITION_BUILD) FLOW_VARIANT=eco \
                NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: partition-eco
partition-eco:
	@test -f $(PARTITION_RESULTS)/6_final.odb || { echo "partition-eco: no base database $(PARTITION_RESULTS)/6_final.odb"; exit 1; }
	rm -rf $(ECO_RESULTS)
	$(ECO_FLOW) ECO_BASE_ODB=$(PARTITION_RESULTS)/6_final.odb \
	    ECO_GRT_TCL=$(CURDIR)/flow/rf_partition/grt_layers.tcl \
	    RUN_SCRIPT=$(CURDIR)/flow/rf_partition/eco_functional.tcl RUN_LOG_NAME_STEM=6_eco_functional run
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(PARTITION_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(PARTITION_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) $(PARTITION_ECO) do-6_report do-gds
	$(MAKE) --no-print-directory partition-eco-report

# Cells added, removed, resized and moved against the base, and the chains
.PHONY: partition-eco-report
partition-eco-report:
	rm -f $(PARTITION_BUILD)/reports/asap7/rf_partition/eco/6_eco_report.txt
	$(ECO_FLOW) ECO_BASE_ODB=$(PARTITION_RESULTS)/6_final.odb \
	    RUN_SCRIPT=$(CURDIR)/flow/rf_partition/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_report run
	test -f $(PARTITION_BUILD)/reports/asap7/rf_partition/eco/6_eco_report.txt

# ----------------------------------------------------------------------------
# Checks of the ECO database
# ----------------------------------------------------------------------------

.PHONY: check-scan-partition-eco
check-scan-partition-eco:
	$(CHECK) scan -results $(ECO_RESULTS) -top rf_partition -chains 4 \
	    -work $(CHECK_BUILD)/scan_partition_eco
