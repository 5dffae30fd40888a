# ============================================================================
# top.mk   rf_top flow targets, included by the Makefile
# ============================================================================

TOP_BUILD   ?= $(CURDIR)/build/rf_top
TOP_RESULTS  = $(TOP_BUILD)/results/asap7/rf_top/base

# The partition's abstract (rf_partition.lef) and timing views
# (rf_partition_slow.lib, rf_partition_fast.lib) from its own run
PARTITION_VIEWS ?= $(CURDIR)/build/rf_partition/views

TOP_FLOW = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
             DESIGN_CONFIG=$(CURDIR)/flow/rf_top/config.mk \
             WORK_HOME=$(TOP_BUILD) \
             TOP_BUILD=$(TOP_BUILD) \
             PARTITION_VIEWS=$(PARTITION_VIEWS) \
             NUM_CORES=$(TOP_CORES)

.PHONY: top-outline top-bumps top-synth top-floorplan top-place top-cts top-grt top-route top-final
.PHONY: top-early top-clean

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die and core from the partition's LEF, in one place for every later step
$(TOP_BUILD)/outline.mk: $(PARTITION_VIEWS)/rf_partition.lef flow/rf_top/plan.tcl flow/rf_top/outline.tcl
	mkdir -p $(TOP_BUILD)
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	SC_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	PARTITION_LEF=$(PARTITION_VIEWS)/rf_partition.lef \
	PLACE_SITE=asap7sc7p5t OUTLINE_MK=$@ \
	    $(OPENROAD) -no_init -exit flow/rf_top/outline.tcl > $(TOP_BUILD)/outline.log 2>&1 \
	    || { cat $(TOP_BUILD)/outline.log; rm -f $@; exit 1; }
	cat $(TOP_BUILD)/outline.log

top-outline: $(TOP_BUILD)/outline.mk

# Feed points of the bump array, written into the sign-off configuration
top-bumps: $(TOP_BUILD)/outline.mk
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	SC_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	PARTITION_LEF=$(PARTITION_VIEWS)/rf_partition.lef \
	PLACE_SITE=asap7sc7p5t SIGNOFF_TOML=signoff/rf_top.toml \
	    $(OPENROAD) -no_init -exit flow/rf_top/bumps.tcl

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

# Each stage is kept or redone by the content of its inputs
# (flow/rf_top/stages.txt), the partition's views among them.
TOP_STAGES = @PARTITION_VIEWS=$(PARTITION_VIEWS) STAGE_SETTINGS="$(DONT_USE) / $(SYNTH_DONT_USE)" \
               tclsh flow/common/stages.tcl flow/rf_top/stages.txt $(TOP_RESULTS)

define top_stage
	$(TOP_STAGES) prepare $(3)
	$(TOP_FLOW) DONT_USE_CELLS="$(1)" $(2)
	$(TOP_STAGES) record $(3)
endef

top-synth:
	$(call top_stage,$(SYNTH_DONT_USE),synth,synth)

top-floorplan: top-synth $(TOP_BUILD)/outline.mk
	$(call top_stage,$(DONT_USE),floorplan,floorplan)

top-place: top-floorplan
	$(call top_stage,$(DONT_USE),place,place)

top-cts: top-place
	$(call top_stage,$(DONT_USE),cts,cts)

top-grt: top-cts
	$(call top_stage,$(DONT_USE),grt,grt)

top-route: top-grt
	$(call top_stage,$(DONT_USE),route,route)

# As in the partition, the final stage swaps threshold voltage where
# extraction of the routed database shows setup or slew misses, and then
# repairs what is left with incremental routing (flow/common/final_eco.tcl).
# The top's repair first buffers partition inputs over the slew limit at
# the pin (flow/rf_top/eco_pin_buffers.tcl).
TOP_ECO = PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/common/final_eco.tcl \
          ECO_GRT_TCL=$(CURDIR)/flow/rf_top/grt_layers.tcl \
          ECO_PIN_BUFFERS_TCL=$(CURDIR)/flow/rf_top/eco_pin_buffers.tcl

top-final: top-route
	$(call top_stage,$(DONT_USE),finish $(TOP_ECO),final)

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------

# The top of the ECO revision starts from the base's final database, timed
# on the ECO partition's views. Its wiring and placement stay: the
# threshold-voltage swap of the final stage (eco_vt_swap.tcl) alone mends
# what the new views miss, and the GDS is merged with the ECO partition's.
# On run 048 the ECO views took the core reset into u_partition_0 to -7.6
# ps at SS, since the partition's rst_n takes 27.8 ps more setup. Kept while
# the base's final stage, the ECO partition's files and the swap script are
# the same.
TOP_ECO_RESULTS   = $(TOP_BUILD)/results/asap7/rf_top/eco
TOP_ECO_VIEWS     = $(CURDIR)/build/rf_partition/views_eco
TOP_ECO_PARTITION = $(CURDIR)/build/rf_partition/results/asap7/rf_partition/eco/6_final.gds
TOP_ECO_STAMP     = { cat $(TOP_RESULTS)/stamps/final && sha1sum < $(TOP_ECO_PARTITION) \
                      && cat $(TOP_ECO_VIEWS)/rf_partition.lef $(TOP_ECO_VIEWS)/rf_partition_*.lib | sha1sum \
                      && grep -v '^[[:space:]]*\#' flow/common/eco_vt_swap.tcl | sha1sum; }

.PHONY: top-eco
top-eco:
	@for file in $(addprefix $(TOP_RESULTS)/,stamps/final 1_2_yosys.v 6_final.odb 6_final.sdc) \
	             $(TOP_ECO_PARTITION) $(TOP_ECO_VIEWS)/rf_partition.lef; do \
	    test -f $$file || { echo "top-eco: $$file missing"; exit 1; }; \
	done
	@if [ "$$($(TOP_ECO_STAMP))" = "$$(cat $(TOP_ECO_RESULTS)/stamp 2>/dev/null)" ]; then \
	    echo "top eco kept"; \
	else \
	    rm -rf $(TOP_ECO_RESULTS) $(TOP_BUILD)/logs/asap7/rf_top/eco $(TOP_BUILD)/reports/asap7/rf_top/eco && \
	    mkdir -p $(TOP_ECO_RESULTS) && \
	    cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/ && \
	    cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_1_fill.odb && \
	    cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc && \
	    cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc && \
	    $(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/flow/rf_top/config.mk \
	        WORK_HOME=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD) PARTITION_VIEWS=$(TOP_ECO_VIEWS) \
	        FLOW_VARIANT=eco ADDITIONAL_GDS=$(TOP_ECO_PARTITION) NUM_CORES=$(TOP_CORES) \
	        DONT_USE_CELLS="$(DONT_USE)" PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/common/eco_vt_swap.tcl \
	        do-6_report do-gds && \
	    test -f $(TOP_ECO_RESULTS)/6_final.gds && \
	    $(TOP_ECO_STAMP) > $(TOP_ECO_RESULTS)/stamp; \
	fi

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Layer values for set_rc.tcl, fitted to the extraction of the routed
# database before the final ECO (printed, not written into the flow)
.PHONY: top-fit-rc
top-fit-rc:
	FIT_ODB=$(TOP_RESULTS)/6_1_fill.odb FIT_OUT=$(TOP_BUILD)/fit_rc_lengths.txt \
	FIT_SPEF=$(TOP_BUILD)/fit_rc.spef FIT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(OPENROAD) -no_init -exit flow/rf_top/fit_rc.tcl
	/usr/bin/python3 flow/rf_top/fit_rc.py $(TOP_BUILD)/fit_rc_lengths.txt $(TOP_BUILD)/fit_rc.spef

top-early:
	signoff run signoff/rf_top.toml --early $(TOP_RESULTS)/3_place.odb \
	    --out build/signoff_early_top

top-clean:
	rm -rf $(TOP_BUILD)
