# ============================================================================
# handoff.mk   hand-off views of both levels, by revision
# ============================================================================

# make handoff-base, handoff-eco, or handoff for both. Each revision is built
# from its routed databases into build/handoff/REVISION/LEVEL/ and fails on
# a missing input.
REVISION      ?= base
HANDOFF_CORES ?= 4

HANDOFF        = $(CURDIR)/build/handoff
HANDOFF_OUT    = $(HANDOFF)/$(REVISION)
HANDOFF_WORK   = $(HANDOFF_OUT)/work
HANDOFF_LEVELS = rf_partition rf_top

# ----------------------------------------------------------------------------
# Inputs of a revision
# ----------------------------------------------------------------------------

HANDOFF_RESULTS_rf_partition = $(PARTITION_BUILD)/results/asap7/rf_partition/$(REVISION)
HANDOFF_RESULTS_rf_top       = $(TOP_BUILD)/results/asap7/rf_top/$(REVISION)

HANDOFF_VIEWS_base = $(PARTITION_BUILD)/views
HANDOFF_VIEWS_eco  = $(PARTITION_BUILD)/views_eco
HANDOFF_VIEWS      = $(HANDOFF_VIEWS_$(REVISION))

# The stamp whose content heads the views' own: the base's final stage, or
# the ECO's stamp
HANDOFF_STAGE_base = $(PARTITION_BUILD)/results/asap7/rf_partition/base/stamps/final
HANDOFF_STAGE_eco  = $(PARTITION_BUILD)/results/asap7/rf_partition/eco/stamp

HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS), \
                   $(addprefix $(HANDOFF_RESULTS_$(level))/6_final.,odb gds v spef)) \
                 $(HANDOFF_VIEWS)/rf_partition.lef \
                 $(foreach corner,slow typical fast, \
                   $(HANDOFF_VIEWS)/rf_partition_$(corner).lib \
                   $(HANDOFF_VIEWS)/rf_partition_$(corner)_latency.txt)

# ----------------------------------------------------------------------------
# Files handed off
# ----------------------------------------------------------------------------

HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift

# Read after a level's SDC in shift, as its sign-off configuration lists them
HANDOFF_SHIFT_SDC_rf_partition = flow/rf_partition/scan_enable.sdc
HANDOFF_SHIFT_SDC_rf_top       =

handoff_files = $(addprefix $(HANDOFF_OUT)/$(1)/$(1), \
                  .gds .lef .v _pins.txt \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_latency.txt _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

.PHONY: handoff handoff-base handoff-eco handoff-inputs handoff-files handoff-pins handoff-pins-same

# Both revisions, once the inputs of both exist
handoff:
	$(MAKE) --no-print-directory handoff-inputs REVISION=base
	$(MAKE) --no-print-directory handoff-inputs REVISION=eco
	$(MAKE) --no-print-directory handoff-base
	$(MAKE) --no-print-directory handoff-eco

handoff-base:
	$(MAKE) --no-print-directory handoff-inputs REVISION=base
	$(MAKE) -j 1 --no-print-directory handoff-files REVISION=base

# The ECO leaves every port and pin where it was, so its pin order must
# equal the committed one of the base revision.
handoff-eco:
	$(MAKE) --no-print-directory handoff-inputs REVISION=eco
	$(MAKE) -j 1 --no-print-directory handoff-files REVISION=eco
	$(MAKE) --no-print-directory handoff-pins-same REVISION=eco

handoff-files: $(HANDOFF_FILES)

# The partition's views are kept or written again by the content of its
# final stage or ECO, whose stamp heads the views' own (the views' rules),
# so a view whose stamp names another final stage belongs to another
# database. File dates do not tell, since a kept stage's results are dated
# anew.
handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	    if [ ! -f $$file ]; then \
	        echo "handoff: missing input $$file (revision $(REVISION))"; missing=1; \
	    fi; \
	done; \
	[ $$missing = 0 ] || exit 1; \
	final=$$(cat $(HANDOFF_STAGE_$(REVISION)) 2>/dev/null); \
	views=$$(head -n $$(cat $(HANDOFF_STAGE_$(REVISION)) 2>/dev/null | wc -l) $(HANDOFF_VIEWS)/stamp 2>/dev/null); \
	if [ -z "$$final" ] || [ "$$final" != "$$views" ]; then \
	    echo "handoff: the views in $(HANDOFF_VIEWS) are not stamped with $(HANDOFF_STAGE_$(REVISION)) (views '$$views', stage '$$final')"; \
	    exit 1; \
	fi; \
	echo "handoff: every input of revision $(REVISION) found"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# ORFS's run target with the level's configuration, reading the revision's
# routed results and writing its logs under build/handoff.
HANDOFF_FLOW_rf_partition = $(MAKE) -j 1 -C $(FLOW_HOME) --no-print-directory \
                              DESIGN_CONFIG=$(CURDIR)/flow/rf_partition/config.mk \
                              WORK_HOME=$(HANDOFF_WORK)/rf_partition \
                              RESULTS_DIR=$(HANDOFF_RESULTS_rf_partition) \
                              NUM_CORES=$(HANDOFF_CORES) DONT_USE_CELLS="$(DONT_USE)"

# The top's configuration has no typical corner, so its libraries are given
# here as in the partition's: the kit's TT cells and the partition's
# typical view.
HANDOFF_FLOW_rf_top = $(MAKE) -j 1 -C $(FLOW_HOME) --no-print-directory \
                        DESIGN_CONFIG=$(CURDIR)/flow/rf_top/config.mk \
                        WORK_HOME=$(HANDOFF_WORK)/rf_top \
                        RESULTS_DIR=$(HANDOFF_RESULTS_rf_top) \
                        TOP_BUILD=$(TOP_BUILD) PARTITION_VIEWS=$(HANDOFF_VIEWS) \
                        TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(HANDOFF_VIEWS)/rf_partition_typical.lib $$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz' \
                        NUM_CORES=$(HANDOFF_CORES) DONT_USE_CELLS="$(DONT_USE)"

# ----------------------------------------------------------------------------
# Rules common to both levels
# ----------------------------------------------------------------------------

define handoff_level

$(HANDOFF_OUT)/$(1)/$(1).gds: $(HANDOFF_RESULTS_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1).v: $(HANDOFF_RESULTS_$(1))/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1)_pins.txt: $(HANDOFF_RESULTS_$(1))/6_final.odb flow/handoff/pin_order.tcl
	mkdir -p $$(@D)
	PIN_ODB=$$< PIN_FILE=$$@ $(OPENROAD) -no_init -exit flow/handoff/pin_order.tcl

# One extraction, written once for each corner
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(corner).spef) &: \
        $(HANDOFF_RESULTS_$(1))/6_final.odb flow/handoff/extract.tcl
	mkdir -p $$(@D)
	$$(HANDOFF_FLOW_$(1)) HANDOFF_DIR=$$(@D) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	    RUN_SCRIPT=$(CURDIR)/flow/handoff/extract.tcl RUN_LOG_NAME_STEM=handoff_extract run

# One session a mode, reading the level's SDC and, in shift, the files that
# sign-off reads after it (HANDOFF_SHIFT_SDC_level)
$(HANDOFF_OUT)/$(1)/$(1)_%.sdc: $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_RESULTS_$(1))/6_final.spef \
        flow/$(1)/$(1).sdc $(HANDOFF_SHIFT_SDC_$(1)) flow/handoff/write_sdc.tcl
	mkdir -p $$(@D)
	$$(HANDOFF_FLOW_$(1)) SIGNOFF_MODE=$$* HANDOFF_SDC=$$@ \
	    HANDOFF_EXTRA_SDC="$$(if $$(filter shift,$$*),$$(addprefix $(CURDIR)/,$(HANDOFF_SHIFT_SDC_$(1))))" \
	    RUN_SCRIPT=$(CURDIR)/flow/handoff/write_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$* run

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The views that the flow wrote for the top, one session a corner, with
# their clock tree arcs taken from the latency files
$(HANDOFF_OUT)/rf_partition/rf_partition.lef: $(HANDOFF_VIEWS)/rf_partition.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/rf_partition/rf_partition_%.lib: $(HANDOFF_VIEWS)/rf_partition_%.lib \
        $(HANDOFF_VIEWS)/rf_partition_%_latency.txt flow/handoff/tree_arcs.tcl
	mkdir -p $(@D)
	tclsh flow/handoff/tree_arcs.tcl $< $@ $(HANDOFF_VIEWS)/rf_partition_$*_latency.txt

$(HANDOFF_OUT)/rf_partition/rf_partition_%_latency.txt: $(HANDOFF_VIEWS)/rf_partition_%_latency.txt
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# Written as the partition's are, one corner a session, on the revision's
# partition views. The session at the slow corner also writes the abstract.
# The clock tree arcs are then carried through the partitions to their own
# sinks.
HANDOFF_TOP_VIEWS = $(HANDOFF_WORK)/rf_top/views

$(HANDOFF_OUT)/rf_top/rf_top_%.lib $(HANDOFF_OUT)/rf_top/rf_top_%_latency.txt: \
        $(HANDOFF_RESULTS_rf_top)/6_final.odb $(HANDOFF_RESULTS_rf_top)/6_final.spef \
        $(HANDOFF_VIEWS)/rf_partition_%.lib $(HANDOFF_VIEWS)/rf_partition_%_latency.txt \
        flow/rf_top/rf_top.sdc flow/common/write_views.tcl flow/handoff/tree_arcs.tcl
	mkdir -p $(@D) $(HANDOFF_TOP_VIEWS)
	$(HANDOFF_FLOW_rf_top) CORNERS=$* VIEW_DIR=$(HANDOFF_TOP_VIEWS) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=handoff_views_$* run
	tclsh flow/handoff/tree_arcs.tcl $(HANDOFF_TOP_VIEWS)/rf_top_$*.lib $(@D)/rf_top_$*.lib \
	    $(HANDOFF_TOP_VIEWS)/rf_top_$*_latency.txt $(HANDOFF_VIEWS)/rf_partition_$*_latency.txt
	cp $(HANDOFF_TOP_VIEWS)/rf_top_$*_latency.txt $(@D)

$(HANDOFF_OUT)/rf_top/rf_top.lef: $(HANDOFF_OUT)/rf_top/rf_top_slow.lib
	cp $(HANDOFF_TOP_VIEWS)/rf_top.lef $@

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# The committed pin order of both levels, from the base revision
handoff-pins:
	$(MAKE) --no-print-directory $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/base/$(level)/$(level)_pins.txt) REVISION=base
	mkdir -p doc/pins
	$(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF)/base/$(level)/$(level)_pins.txt doc/pins/$(level)_pins.txt;)

handoff-pins-same:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	    if cmp -s $(HANDOFF_OUT)/$$level/$${level}_pins.txt doc/pins/$${level}_pins.txt; then \
	        echo "handoff: $$level pin order of revision $(REVISION) equals doc/pins/$${level}_pins.txt"; \
	    else \
	        echo "handoff: $$level pin order of revision $(REVISION) differs from doc/pins/$${level}_pins.txt"; \
	        diff $(HANDOFF_OUT)/$$level/$${level}_pins.txt doc/pins/$${level}_pins.txt | head -20; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
