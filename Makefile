# Neuron engine physical flow

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/flow
SDC       ?= constraints/func.sdc
RTL       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Runs must repeat exactly, so the thread count is fixed
override NUM_CORES := 8

# Yosys's abc hangs with a long TMPDIR
export TMPDIR := /tmp

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Synthesis runs in the ORFS Makefile, and so does each OpenROAD stage, by its
# "run" target: the platform's and flow/config.mk's settings then reach the
# stage scripts as environment variables. It runs one target at a time even
# under make -j, since do-yosys reads what do-yosys-canonicalize writes
# without naming it as a prerequisite.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(abspath $(BUILD))/orfs \
	LOG_DIR=$(abspath $(BUILD))/logs \
	REPORTS_DIR=$(abspath $(BUILD))/reports \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL))" \
	SDC_FILE=$(abspath $(SDC)) \
	FLOW_OUT=$(abspath $(BUILD))

SYNTH_RESULT = $(BUILD)/orfs/results/asap7/neuron_engine/base/1_2_yosys.v

.PHONY: synth floorplan place flow-ci picture clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_scan.odb
place: $(BUILD)/3_place.odb
picture: $(BUILD)/3_place.png $(BUILD)/6_final.png

# Rewrite a stamp only when the hash of its inputs changes: a stage then
# reruns on new content, never on a new date alone. STAMP_VARIABLES names
# any further setting that a stage's result depends on; folders and inputs
# given on make's command line are not such settings.
STAMP_VARIABLES :=
define stamp
@mkdir -p $(@D)
@{ echo '$(NUM_CORES) $(RTL) $(SDC) $(FLOW_HOME) $(STAMP_VARIABLES)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Run one OpenROAD stage script
define run_stage
@rm -f $@
@start=$$(date +%s); \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1) RUN_LOG_NAME_STEM=$(basename $(@F)) FLOW_STAGE=$(basename $(@F)) && \
	echo "$(basename $(@F)): run took $$(( $$(date +%s) - start )) s" >> $(BUILD)/notes.txt
@test -f $@
endef

# Synthesis
$(BUILD)/1_synth.stamp: $(RTL) $(SDC) flow/config.mk FORCE
	@test -n "$(RTL)" || { echo "no RTL files: design.json missing or without a file list"; exit 1; }
	$(stamp)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@rm -f $@ $(SYNTH_RESULT)
	@start=$$(date +%s); \
	$(ORFS) do-yosys-canonicalize do-yosys && \
	echo "1_synth: run took $$(( $$(date +%s) - start )) s" >> $(BUILD)/notes.txt
	cp $(SYNTH_RESULT) $@
	@grep -E "Chip area for module|cells$$" $(BUILD)/reports/synth_stat.txt | tail -2 | sed 's/^ */1_synth: /' >> $(BUILD)/notes.txt

# Floorplan
$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/pins.tcl \
		flow/macros.tcl flow/check_macros.tcl flow/config.mk $(SDC) FORCE
	$(stamp)
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(call run_stage,floorplan.tcl)

# Power grid
$(BUILD)/2_pdn.stamp: $(BUILD)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl flow/check_power.tcl flow/config.mk $(SDC) FORCE
	$(stamp)
$(BUILD)/2_pdn.odb: $(BUILD)/2_pdn.stamp
	$(call run_stage,pdn.tcl)

# Scan flops
$(BUILD)/2_scan.stamp: $(BUILD)/2_pdn.odb flow/setup.tcl flow/scan_swap.tcl flow/config.mk $(SDC) FORCE
	$(stamp)
$(BUILD)/2_scan.odb: $(BUILD)/2_scan.stamp
	$(call run_stage,scan_swap.tcl)

# Bit-slice placement
$(BUILD)/3_1_slice.stamp: $(BUILD)/2_scan.odb flow/setup.tcl flow/slice_place.tcl flow/strip_place.tcl flow/slice_check.tcl \
		flow/config.mk $(SDC) FORCE
	$(stamp)
$(BUILD)/3_1_slice.odb: $(BUILD)/3_1_slice.stamp
	$(call run_stage,slice_place.tcl)

# Global placement
$(BUILD)/3_2_global.stamp: $(BUILD)/3_1_slice.odb flow/setup.tcl flow/global_place.tcl flow/slice_check.tcl \
		flow/config.mk $(SDC) FORCE
	$(stamp)
$(BUILD)/3_2_global.odb: $(BUILD)/3_2_global.stamp
	$(call run_stage,global_place.tcl)

# Repair
$(BUILD)/3_3_repair.stamp: $(BUILD)/3_2_global.odb flow/setup.tcl flow/repair.tcl flow/slice_check.tcl \
		flow/config.mk $(SDC) FORCE
	$(stamp)
$(BUILD)/3_3_repair.odb: $(BUILD)/3_3_repair.stamp
	$(call run_stage,repair.tcl)

# Detailed placement
$(BUILD)/3_place.stamp: $(BUILD)/3_3_repair.odb flow/setup.tcl flow/detail_place.tcl flow/slice_check.tcl \
		flow/config.mk $(SDC) FORCE
	$(stamp)
$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	$(call run_stage,detail_place.tcl)

# Worst paths and cell counts of the placed block
.PHONY: report-place
report-place: $(BUILD)/3_place.odb flow/report_place.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place FLOW_STAGE=report_place

# Cell density of each lane's band after placement and after the tree
.PHONY: density
density: $(BUILD)/reports/density_3_place.rpt $(BUILD)/reports/density_4_cts.rpt
$(BUILD)/reports/density_%.rpt: $(BUILD)/%.odb flow/setup.tcl flow/report_density.tcl
	@mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_density.tcl RUN_LOG_NAME_STEM=density_$* FLOW_STAGE=density_$* \
		DENSITY_INPUT=$(abspath $<) DENSITY_REPORT=$(abspath $@)

# Checks through global placement, then the same checks seen failing on broken copies
flow-ci: $(BUILD)/3_2_global.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check FLOW_STAGE=ci_check
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_selftest.tcl RUN_LOG_NAME_STEM=ci_selftest FLOW_STAGE=ci_selftest

# Picture of the placed block
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl flow/picture.py
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_$* FLOW_STAGE=picture PICTURE_STAGE=$*
	klayout -zz -r flow/picture.py -rd boxes=$(BUILD)/$*.boxes -rd png=$@ -rd width=960

# Continuous integration: the test command of the README
.PHONY: ci test-model function early

ci: test-model function reset-x reset-x-selftest flow-ci early

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	python3 model/make_cases.py --check

function:
	signoff run signoff/neuron_engine.toml --only lock,design,bench,coverage,mutants -j 4 \
		--out build/signoff/function

early: $(BUILD)/3_2_global.odb
	signoff run signoff/neuron_engine.toml --early $(BUILD)/3_2_global.odb -j $(NUM_CORES) \
		--out build/signoff/early

clean:
	rm -rf $(BUILD)

# Whole sign-off: every stage to GDS, the hand-off views, the command, then
# the project's own checks. An own check that fails must stand in
# signoff/pending under its key, a row each, as the command's misses do.
OWN_CHECKS = floorplan:flow-ci \
	scan_chains:scan-check,final-scan-check,scan-check-selftest \
	scan_flush:final-flush,scan-flush-selftest \
	reset_x:reset-x,reset-x-selftest \
	clock_tree:final-clock,clock-check-selftest \
	slvt_share:final-check-slvt \
	slice_check:final-check-slice

.PHONY: signoff own-checks
signoff:
	$(MAKE) backend views density
	signoff run signoff/neuron_engine.toml -j $(NUM_CORES) --record
	$(MAKE) own-checks

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
		key=$${check%%:*}; targets=$${check#*:}; \
		listed=0; grep -q "^$$key[[:space:]]" signoff/pending 2>/dev/null && listed=1; \
		echo "own check $$key: make $${targets//,/ }"; \
		if $(MAKE) --no-print-directory $${targets//,/ } > $(BUILD)/own_$$key.log 2>&1; then \
			if [ $$listed = 1 ]; then echo "own check $$key: PASS, but still listed in signoff/pending"; status=1; \
			else echo "own check $$key: PASS"; fi; \
		elif [ $$listed = 1 ]; then echo "own check $$key: OPEN, listed in signoff/pending ($(BUILD)/own_$$key.log)"; \
		else echo "own check $$key: FAIL ($(BUILD)/own_$$key.log)"; status=1; fi; \
	done; exit $$status

FORCE:

# Scan chains, the scan flush and the four-state reset test
SCAN_BUILD := $(BUILD)
include flow/scan.mk

# Clock tree, routing and the final views, on the stitched database
BACKEND := $(BUILD)
BACKEND_INPUT := $(BUILD)/3_scan.odb
BACKEND_SITES := $(BUILD)/slice_sites.tsv
include flow/backend.mk

# Static drop at the workload's activity
include flow/ir.mk

# Liberty views against the flat analysis of the final database
include flow/views_check.mk
