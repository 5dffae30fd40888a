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
# The edit reads the resynthesised netlist for the parity trees' pairing.
ECO_RESULTS = $(PARTITION_BUILD)/results/asap7/rf_partition/eco
ECO_NETLIST = $(ECO_SYNTH_RESULTS)/1_2_yosys.v
ECO_FLOW    = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
                DESIGN_CONFIG=$(CURDIR)/flow/rf_partition/config.mk \
                WORK_HOME=$(PARTITION_BUILD) FLOW_VARIANT=eco \
                NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(DONT_USE)"

# The results are kept while the base's final stamp, the scripts (comment
# lines left out), the RTL patch, the patched RTL's sums and the
# resynthesised netlist are the same as at the last run. The bench patches
# are left out, since no bench file reaches the database.
ECO_SCRIPTS = flow/rf_partition/config.mk flow/rf_partition/grt_layers.tcl \
              flow/rf_partition/eco_functional.tcl flow/rf_partition/eco_report.tcl \
              flow/common/final_eco.tcl flow/common/eco_route.tcl flow/common/eco_vt_swap.tcl
ECO_STAMP   = $(ECO_RESULTS)/stamp
ECO_INPUTS  = { cat $(PARTITION_RESULTS)/stamps/final; \
                for file in $(ECO_SCRIPTS); do \
                    echo "$$(grep -v '^[[:space:]]*\#' $$file | sha1sum | cut -c1-40)  $$file"; \
                done; \
                grep ' rtl/' $(ECO_BUILD)/copy.sha1; \
                sha1sum eco/rtl.patch $(ECO_NETLIST) | sed "s| $(CURDIR)/| |"; }
ECO_OUTPUTS = $(addprefix $(ECO_RESULTS)/, 6_final.odb 6_final.v 6_final.sdc 6_final.spef 6_final.gds) \
              $(PARTITION_BUILD)/reports/asap7/rf_partition/eco/6_eco_report.txt

.PHONY: partition-eco partition-eco-run
partition-eco:
	@test -f $(PARTITION_RESULTS)/stamps/final || { echo "partition-eco: no recorded base stage $(PARTITION_RESULTS)/stamps/final"; exit 1; }
	@test -f $(ECO_NETLIST) || { echo "partition-eco: no $(ECO_NETLIST) (make partition-eco-synth)"; exit 1; }
	@if [ "$$($(ECO_INPUTS))" = "$$(cat $(ECO_STAMP) 2>/dev/null)" ] && ls $(ECO_OUTPUTS) >/dev/null 2>&1; then \
	    echo "partition eco kept"; \
	else \
	    echo "partition eco redone: its inputs differ from $(ECO_STAMP)"; \
	    $(MAKE) --no-print-directory partition-eco-run; \
	fi

partition-eco-run:
	@test -f $(PARTITION_RESULTS)/6_final.odb || { echo "partition-eco: no base database $(PARTITION_RESULTS)/6_final.odb"; exit 1; }
	rm -rf $(ECO_RESULTS)
	$(ECO_FLOW) ECO_BASE_ODB=$(PARTITION_RESULTS)/6_final.odb ECO_SYNTH_NETLIST=$(ECO_NETLIST) \
	    ECO_GRT_TCL=$(CURDIR)/flow/rf_partition/grt_layers.tcl \
	    RUN_SCRIPT=$(CURDIR)/flow/rf_partition/eco_functional.tcl RUN_LOG_NAME_STEM=6_eco_functional run
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(PARTITION_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(PARTITION_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) $(PARTITION_ECO) do-6_report do-gds
	$(MAKE) --no-print-directory partition-eco-report
	@$(ECO_INPUTS) > $(ECO_STAMP)

# Cells added, removed, resized and moved against the base, and the chains
.PHONY: partition-eco-report
partition-eco-report:
	rm -f $(PARTITION_BUILD)/reports/asap7/rf_partition/eco/6_eco_report.txt
	$(ECO_FLOW) ECO_BASE_ODB=$(PARTITION_RESULTS)/6_final.odb \
	    RUN_SCRIPT=$(CURDIR)/flow/rf_partition/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_report run
	test -f $(PARTITION_BUILD)/reports/asap7/rf_partition/eco/6_eco_report.txt

# ----------------------------------------------------------------------------
# Views of the ECO database
# ----------------------------------------------------------------------------

# One session a corner, as for the base's views, from the eco variant's
# 6_final.odb and SPEF. Kept while the ECO's stamp and the script match.
ECO_VIEWS       = $(PARTITION_BUILD)/views_eco
ECO_VIEWS_STAMP = { cat $(ECO_STAMP) && sha1sum < flow/common/write_views.tcl; }

.PHONY: partition-views-eco
partition-views-eco: partition-eco
	@if [ "$$($(ECO_VIEWS_STAMP))" = "$$(cat $(ECO_VIEWS)/stamp 2>/dev/null)" ]; then \
	    echo "partition eco views kept"; \
	else \
	    rm -rf $(ECO_VIEWS)/rf_partition* $(ECO_VIEWS)/stamp; \
	    for corner in slow typical fast; do \
	        $(ECO_FLOW) CORNERS=$$corner VIEW_DIR=$(ECO_VIEWS) \
	            RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner run \
	            || exit 1; \
	    done; \
	    $(ECO_VIEWS_STAMP) > $(ECO_VIEWS)/stamp; \
	fi

# ----------------------------------------------------------------------------
# Checks of the ECO database
# ----------------------------------------------------------------------------

.PHONY: check-scan-partition-eco
check-scan-partition-eco:
	$(CHECK) scan -results $(ECO_RESULTS) -top rf_partition -chains 4 \
	    -work $(CHECK_BUILD)/scan_partition_eco
