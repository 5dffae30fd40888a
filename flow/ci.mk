# ============================================================================
# ci.mk   continuous-integration targets, included by the Makefile
# ============================================================================

# CI builds in its own folders and never reads a result of the full flow.
CI_BUILD     = $(CURDIR)/build/ci
CI_PARTITION = $(CI_BUILD)/rf_partition
CI_RESULTS   = $(CI_PARTITION)/results/asap7/rf_partition/base
CI_VIEWS     = $(CI_PARTITION)/views
CI_TOP       = $(CI_BUILD)/rf_top
CI_PLACE_ODB = $(CI_RESULTS)/3_place.odb

# The flow's own makefile runs its stages in order: under a parent's -j it
# asks for a constraints file before the stage that writes it has ended.
CI_PARTITION_FLOW = $(MAKE) -j 1 -C $(FLOW_HOME) --no-print-directory \
                      DESIGN_CONFIG=$(CURDIR)/flow/rf_partition/config.mk \
                      WORK_HOME=$(CI_PARTITION) \
                      NUM_CORES=$(NUM_CORES)

.PHONY: ci ci-bench-top ci-bench-partition ci-place ci-views ci-top-synth
.PHONY: ci-bench-top-eco ci-bench-partition-eco
.PHONY: ci-check ci-early-partition ci-early-top

# Benches of both revisions and the partition's flow side by side, then the
# checks in turn
ci:
	rm -rf $(CI_BUILD)
	mkdir -p $(CI_BUILD)
	$(MAKE) -j 5 --no-print-directory ci-bench-top ci-bench-partition \
	    ci-bench-top-eco ci-bench-partition-eco ci-place
	$(MAKE) --no-print-directory ci-check ci-early-partition ci-views
	$(MAKE) --no-print-directory ci-top-synth ci-early-top
	@echo "CI PASS"

# ----------------------------------------------------------------------------
# Benches, mutants and coverage
# ----------------------------------------------------------------------------

ci-bench-top:
	signoff run signoff/rf_top.toml --only lock,design,bench,mutants,coverage \
	    --out build/ci/signoff_bench_top

ci-bench-partition:
	signoff run signoff/rf_partition.toml --only lock,design,bench,mutants,coverage \
	    --out build/ci/signoff_bench_partition

# The ECO revision on its patched copy of rtl/ and tb/
ci-bench-top-eco: eco-sources
	signoff run signoff/rf_top_eco.toml --only lock,design,bench,mutants,coverage \
	    --out build/ci/signoff_bench_top_eco

ci-bench-partition-eco: eco-sources
	signoff run signoff/rf_partition_eco.toml --only lock,design,bench,mutants,coverage \
	    --out build/ci/signoff_bench_partition_eco

# ----------------------------------------------------------------------------
# Partition through placement
# ----------------------------------------------------------------------------

ci-place: $(PARTITION_LIB)
	$(CI_PARTITION_FLOW) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	$(CI_PARTITION_FLOW) DONT_USE_CELLS="$(DONT_USE)" floorplan
	$(CI_PARTITION_FLOW) DONT_USE_CELLS="$(DONT_USE)" place

ci-check:
	CHECK_ODB=$(CI_PLACE_ODB) CHECK_CONFIG=flow/rf_partition/config.mk \
	CHECK_SYNTH_STAT=$(CI_PARTITION)/reports/asap7/rf_partition/base/synth_stat.txt \
	    $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

ci-early-partition:
	signoff run signoff/rf_partition.toml --early $(CI_PLACE_ODB) \
	    --out build/ci/early_partition

# ----------------------------------------------------------------------------
# Top on views of the placed partition
# ----------------------------------------------------------------------------

# One session a corner, as for the routed views
ci-views:
	for corner in slow typical fast; do \
	    $(CI_PARTITION_FLOW) DONT_USE_CELLS="$(DONT_USE)" CORNERS=$$corner \
	        VIEW_DIR=$(CI_VIEWS) VIEW_SOURCE=$(CI_PLACE_ODB) \
	        RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=ci_views_$$corner run \
	        || exit 1; \
	done

ci-top-synth:
	$(MAKE) --no-print-directory top-synth TOP_BUILD=$(CI_TOP) PARTITION_VIEWS=$(CI_VIEWS)

ci-early-top:
	signoff run signoff/rf_top.toml --early $(CI_TOP)/results/asap7/rf_top/base/1_2_yosys.v \
	    -D partition=build/ci/rf_partition/views --out build/ci/early_top
