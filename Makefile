# ============================================================================
# Makefile   Dugite-RF build and sign-off
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD  ?= openroad

# Thread counts of the recorded runs, so that a rebuild repeats them: the
# placer, repair and router give other results at other counts.
PARTITION_CORES ?= 10
TOP_CORES       ?= 7

# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 has no scan twin, and the RVT cells are read only for the
# ports' driving cell. Synthesis also bars SLVT, which is for repair only.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

.PHONY: all synth floorplan place check early
all: place

synth:     partition-synth
floorplan: partition-floorplan
place:     partition-place
check:     partition-check
early:     partition-early

# ============================================================================
# rf_partition
# ============================================================================

PARTITION_BUILD   = $(CURDIR)/build/rf_partition
PARTITION_RESULTS = $(PARTITION_BUILD)/results/asap7/rf_partition/base
PARTITION_REPORTS = $(PARTITION_BUILD)/reports/asap7/rf_partition/base
PARTITION_LIB     = $(PARTITION_BUILD)/views/fakeregfile_64x64.lib

PARTITION_FLOW = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
                   DESIGN_CONFIG=$(CURDIR)/flow/rf_partition/config.mk \
                   WORK_HOME=$(PARTITION_BUILD) \
                   NUM_CORES=$(PARTITION_CORES)

.PHONY: partition-lib partition-synth partition-floorplan partition-place partition-cts
.PHONY: partition-grt partition-route partition-final partition-views
.PHONY: partition-check partition-timing partition-early partition-image partition-image-routed
.PHONY: partition-clean

# ----------------------------------------------------------------------------
# Macro view
# ----------------------------------------------------------------------------

partition-lib: $(PARTITION_LIB)

$(PARTITION_LIB): flow/common/strip_internal_power.tcl
	tclsh flow/common/strip_internal_power.tcl \
	    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $@
	touch -r flow/common/strip_internal_power.tcl $@

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

# Each stage is kept or redone by the content of its inputs
# (flow/rf_partition/stages.txt), since a fresh checkout postdates the results.
PARTITION_STAGES = @STAGE_SETTINGS="$(DONT_USE) / $(SYNTH_DONT_USE)" \
                     tclsh flow/common/stages.tcl flow/rf_partition/stages.txt $(PARTITION_RESULTS)

define partition_stage
	$(PARTITION_STAGES) prepare $(3)
	$(PARTITION_FLOW) DONT_USE_CELLS="$(1)" $(2)
	$(PARTITION_STAGES) record $(3)
endef

partition-synth: $(PARTITION_LIB)
	$(call partition_stage,$(SYNTH_DONT_USE),synth,synth)

partition-floorplan: partition-synth
	$(call partition_stage,$(DONT_USE),floorplan,floorplan)

partition-place: partition-floorplan
	$(call partition_stage,$(DONT_USE),place,place)

partition-cts: partition-place
	$(call partition_stage,$(DONT_USE),cts,cts)

partition-grt: partition-cts
	$(call partition_stage,$(DONT_USE),grt,grt)

partition-route: partition-grt
	$(call partition_stage,$(DONT_USE),route,route)

# The final stage swaps threshold voltage where extraction of the routed
# database shows setup or slew misses, repairs what is left with
# incremental routing and swaps again (flow/common/final_eco.tcl), then
# writes the final database, netlist, SPEF and GDS.
PARTITION_ECO = PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/common/final_eco.tcl \
                ECO_GRT_TCL=$(CURDIR)/flow/rf_partition/grt_layers.tcl

partition-final: partition-route
	$(call partition_stage,$(DONT_USE),finish $(PARTITION_ECO),final)

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# One session a corner, so that no view takes another corner's arcs
PARTITION_VIEWS = $(PARTITION_BUILD)/views

# Written again only when the routed database or the script has changed, so
# that the top's stages that read the views are kept.
PARTITION_VIEWS_STAMP = { cat $(PARTITION_RESULTS)/stamps/final && sha1sum < flow/common/write_views.tcl; }

partition-views: partition-final
	@if [ "$$($(PARTITION_VIEWS_STAMP))" = "$$(cat $(PARTITION_VIEWS)/stamp 2>/dev/null)" ]; then \
	    echo "partition views kept"; \
	else \
	    rm -rf $(PARTITION_VIEWS)/rf_partition* $(PARTITION_VIEWS)/stamp; \
	    for corner in slow typical fast; do \
	        $(PARTITION_FLOW) DONT_USE_CELLS="$(DONT_USE)" CORNERS=$$corner VIEW_DIR=$(PARTITION_VIEWS) \
	            RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner run \
	            || exit 1; \
	    done; \
	    $(PARTITION_VIEWS_STAMP) > $(PARTITION_VIEWS)/stamp; \
	fi

# Views of the partition after its clock tree, so that the top can be placed
# before the partition is routed: make top-place PARTITION_VIEWS=<this folder>
PARTITION_VIEWS_CTS = $(PARTITION_BUILD)/views_cts

.PHONY: partition-views-cts
partition-views-cts: partition-cts
	for corner in slow typical fast; do \
	    $(PARTITION_FLOW) DONT_USE_CELLS="$(DONT_USE)" CORNERS=$$corner VIEW_DIR=$(PARTITION_VIEWS_CTS) \
	        VIEW_SOURCE=$(PARTITION_RESULTS)/4_cts.odb \
	        RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=7_views_cts_$$corner run \
	        || exit 1; \
	done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

partition-check:
	CHECK_ODB=$(PARTITION_RESULTS)/3_place.odb CHECK_CONFIG=flow/rf_partition/config.mk \
	CHECK_SYNTH_STAT=$(PARTITION_REPORTS)/synth_stat.txt \
	    $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

partition-timing:
	$(PARTITION_FLOW) DONT_USE_CELLS="$(DONT_USE)" REPORT_STAGE=3_place \
	    RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=3_timing run

partition-early:
	signoff run signoff/rf_partition.toml --early $(PARTITION_RESULTS)/3_place.odb \
	    --out build/signoff_early_partition

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

partition-image:
	IMAGE_ODB=$(PARTITION_RESULTS)/3_place.odb IMAGE_PNG=$(PARTITION_BUILD)/rf_partition_placed.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/common/save_image.tcl

partition-image-routed:
	IMAGE_ODB=$(PARTITION_RESULTS)/6_final.odb IMAGE_PNG=$(PARTITION_BUILD)/rf_partition_routed.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/common/save_image.tcl

partition-clean:
	rm -rf $(PARTITION_BUILD)

# ============================================================================
# rf_top
# ============================================================================

include flow/rf_top/top.mk

# ============================================================================
# Functional ECO
# ============================================================================

include eco/eco.mk

# ============================================================================
# Continuous integration
# ============================================================================

include flow/ci.mk

# ============================================================================
# Pictures for runs/
# ============================================================================

# The committed pictures are these, reduced for the README and run records
.PHONY: run-images
run-images:
	IMAGE_ODB=$(PARTITION_RESULTS)/3_place.odb IMAGE_PNG=$(PARTITION_BUILD)/rf_partition_placed.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/common/save_image.tcl
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_PNG=$(TOP_BUILD)/rf_top_placed.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/common/save_image.tcl
	convert $(PARTITION_BUILD)/rf_partition_placed.png -resize 300x -colors 64 runs/rf_partition_placed.png
	convert $(TOP_BUILD)/rf_top_placed.png -resize 400x -colors 64 runs/rf_top_placed.png

# Both levels routed, once their final stages have run
.PHONY: run-images-routed
run-images-routed: partition-image-routed
	IMAGE_ODB=$(TOP_RESULTS)/6_final.odb IMAGE_PNG=$(TOP_BUILD)/rf_top_routed.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/common/save_image.tcl
	convert $(PARTITION_BUILD)/rf_partition_routed.png -resize 300x -colors 64 runs/rf_partition_routed.png
	convert $(TOP_BUILD)/rf_top_routed.png -resize 400x -colors 64 runs/rf_top_routed.png

# ============================================================================
# The project's own checks
# ============================================================================

include flow/checks/checks.mk

# ============================================================================
# Hand-off views
# ============================================================================

include flow/handoff.mk

# ============================================================================
# Sign-off
# ============================================================================

# Every level of both revisions from its sources to GDS, the hand-off views
# of both, the sign-off command on all four configurations, and the
# project's own checks on both revisions. Each part runs even if an earlier
# one fails, and the target fails if any did. The figures of the four runs
# go to runs/signoff.csv.
#
# Once the partition is routed, its ECO and sign-offs run beside the top's
# flow, and the top's sign-off and checks beside its ECO. The flows keep
# their own thread counts, so the databases are those of a serial run. No
# two --record runs overlap, since each rewrites runs/signoff.csv. Each
# part writes its log to build/make_signoff/.
SIGNOFF_CORES ?= 5
SIGNOFF_LOGS   = build/make_signoff
SIGNOFF_RUN    = signoff run -j $(SIGNOFF_CORES) --record
PARTITION_PINS = $(foreach revision,base eco,$(HANDOFF)/$(revision)/rf_partition/rf_partition_pins.txt)

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	status=0; \
	part() { name=$$1; shift; \
	    if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then \
	        echo "$$(date -u +%H:%M) make signoff: $$name passed"; \
	    else \
	        echo "$$(date -u +%H:%M) make signoff: $$name FAILED, see $(SIGNOFF_LOGS)/$$name.log"; return 1; \
	    fi; }; \
	part partition $(MAKE) --no-print-directory partition-views || status=1; \
	part partition-eco $(MAKE) --no-print-directory partition-eco-synth partition-views-eco & eco=$$!; \
	part top $(MAKE) --no-print-directory top-final & top=$$!; \
	wait $$eco || status=1; \
	part partition-pins-base $(MAKE) --no-print-directory $(word 1,$(PARTITION_PINS)) REVISION=base || status=1; \
	part partition-pins-eco $(MAKE) --no-print-directory $(word 2,$(PARTITION_PINS)) REVISION=eco || status=1; \
	part signoff-rf_partition $(SIGNOFF_RUN) signoff/rf_partition.toml || status=1; \
	part signoff-rf_partition_eco $(SIGNOFF_RUN) signoff/rf_partition_eco.toml || status=1; \
	wait $$top || status=1; \
	{ part handoff-base $(MAKE) --no-print-directory handoff-base && \
	  part signoff-rf_top $(SIGNOFF_RUN) signoff/rf_top.toml; } & base=$$!; \
	{ part top-eco $(MAKE) --no-print-directory top-eco && \
	  part handoff-eco $(MAKE) --no-print-directory handoff-eco; } & revision=$$!; \
	wait $$base || status=1; \
	part check-all $(MAKE) --no-print-directory check-all & checks=$$!; \
	wait $$revision || status=1; \
	part signoff-rf_top_eco $(SIGNOFF_RUN) signoff/rf_top_eco.toml || status=1; \
	part check-all-eco $(MAKE) --no-print-directory check-all-eco || status=1; \
	wait $$checks || status=1; \
	grep -h "^SIGNOFF \|^PASS \|^FAIL " $(SIGNOFF_LOGS)/*.log; \
	exit $$status

# A release: make signoff, then the release bars on all four
# configurations, which compare their figures with the record just
# written. The command takes --release and --record only in runs of their
# own. Each top runs after its partition, whose run its levels check
# reads, and the two revisions side by side.
RELEASE_RUN = signoff run -j $(SIGNOFF_CORES) --release

.PHONY: release
release: signoff
	@status=0; \
	release() { for config in "$$@"; do \
	    $(RELEASE_RUN) signoff/$$config.toml > $(SIGNOFF_LOGS)/release-$$config.log 2>&1 || return 1; \
	done; }; \
	release rf_partition rf_top & base=$$!; \
	release rf_partition_eco rf_top_eco & revision=$$!; \
	wait $$base || status=1; \
	wait $$revision || status=1; \
	tail -q -n 1 $(SIGNOFF_LOGS)/release-*.log; \
	exit $$status

# ============================================================================
# Protocol models (outside CI; needs the Debian package rumur)
# ============================================================================

.PHONY: model
model:
	sh model/run.sh
