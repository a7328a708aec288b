# Back end: clock tree, routing and the final views
#
# Included from the Makefile, whose RTL, SDC, NUM_CORES, FLOW_HOME and stamp
# it uses.

BACKEND       ?= build/backend
# The placed database that the clock tree starts from, and the bit-slice
# sites written with it
BACKEND_INPUT ?= build/issue3/3_place_first.odb
BACKEND_SITES ?= build/flow/slice_sites.tsv

# Sign-off's corners
SIGNOFF_CORNERS = slow fast typical

BACKEND_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(abspath $(BACKEND))/orfs \
	LOG_DIR=$(abspath $(BACKEND))/logs \
	REPORTS_DIR=$(abspath $(BACKEND))/reports \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL))" \
	SDC_FILE=$(abspath $(SDC)) \
	'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	FLOW_OUT=$(abspath $(BACKEND))

.PHONY: cts clock-check clock-check-selftest global-route detail-route eco finish gds backend final-flush views \
	final-clock final-check-slvt final-check-slice final-scan-check

cts: $(BACKEND)/4_cts.odb
clock-check: $(BACKEND)/4_cts_clock_slow.rpt $(BACKEND)/4_cts_clock_fast.rpt
global-route: $(BACKEND)/5_1_grt.odb
detail-route: $(BACKEND)/5_2_route.odb
eco: $(BACKEND)/5_3_eco.odb
finish: $(BACKEND)/6_final.odb
gds: $(BACKEND)/6_final.gds
backend: finish gds $(BACKEND)/6_final.png

# Run one OpenROAD script of the back end: script, then make variables for it
define backend_stage
@rm -f $@
@start=$$(date +%s); \
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1) RUN_LOG_NAME_STEM=$(basename $(@F)) \
		FLOW_STAGE=$(basename $(@F)) $(2) && \
	echo "$(basename $(@F)): run took $$(( $$(date +%s) - start )) s" >> $(BACKEND)/notes.txt
@test -f $@
endef

# Clock tree, timing repair and legalisation
$(BACKEND)/4_cts.stamp: $(BACKEND_INPUT) $(BACKEND_SITES) flow/setup.tcl flow/cts.tcl flow/scan_reorder.tcl flow/slice_check.tcl \
		flow/config.mk $(SDC) FORCE
	$(stamp)
$(BACKEND)/4_cts.odb: $(BACKEND)/4_cts.stamp
	@[ $(BACKEND_SITES) -ef $(BACKEND)/slice_sites.tsv ] || cp $(BACKEND_SITES) $(BACKEND)/slice_sites.tsv
	$(call backend_stage,cts.tcl,CTS_INPUT=$(abspath $(BACKEND_INPUT)))

# Insertion, skew and port registers at each corner, one corner a session
$(BACKEND)/4_cts_clock_%.rpt: $(BACKEND)/4_cts.odb flow/setup.tcl flow/clock_check.tcl
	$(call backend_stage,clock_check.tcl,CORNERS=$* CLOCK_CHECK_INPUT=$(abspath $<) CLOCK_CHECK_REPORT=$(abspath $@))

# The check must fail on the same tree with a skew limit 10 ps below the
# skew that it measured
clock-check-selftest: $(BACKEND)/4_cts_clock_slow.rpt
	@rm -f $(BACKEND)/clock_selftest.rpt
	@limit=$$(awk '/^skew_ps/ { print $$2 - 10 }' $<); status=0; \
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_check.tcl RUN_LOG_NAME_STEM=clock_selftest \
		FLOW_STAGE=clock_selftest CORNERS=slow CLOCK_CHECK_INPUT=$(abspath $(BACKEND))/4_cts.odb \
		CLOCK_CHECK_REPORT=$(abspath $(BACKEND))/clock_selftest.rpt CLOCK_MAX_SKEW=$$limit > /dev/null || status=$$?; \
	if [ $$status != 0 ] && [ ! -f $(BACKEND)/clock_selftest.rpt ]; then \
		echo "clock check selftest: failed with a skew limit of $$limit ps, as it must"; \
	else echo "clock check selftest: passed with a skew limit of $$limit ps"; exit 1; fi

# Global route and antenna repair
$(BACKEND)/5_1_grt.stamp: $(BACKEND)/4_cts.odb flow/setup.tcl flow/global_route.tcl flow/slice_check.tcl \
		flow/config.mk $(SDC) FORCE
	$(stamp)
$(BACKEND)/5_1_grt.odb: $(BACKEND)/5_1_grt.stamp
	$(call backend_stage,global_route.tcl)

# Detailed route
$(BACKEND)/5_2_route.stamp: $(BACKEND)/5_1_grt.odb flow/setup.tcl flow/detail_route.tcl flow/config.mk $(SDC) FORCE
	$(stamp)
$(BACKEND)/5_2_route.odb: $(BACKEND)/5_2_route.stamp
	$(call backend_stage,detail_route.tcl)

# Post-route ECO: repair on extracted parasitics, then route the changed nets
$(BACKEND)/5_3_eco.stamp: $(BACKEND)/5_2_route.odb flow/setup.tcl flow/eco.tcl flow/slice_check.tcl \
		flow/config.mk $(SDC) FORCE
	$(stamp)
$(BACKEND)/5_3_eco.odb: $(BACKEND)/5_3_eco.stamp
	$(call backend_stage,eco.tcl)

# Fill, final database, DEF, netlist, extracted parasitics and a picture
$(BACKEND)/6_final.stamp: $(BACKEND)/5_3_eco.odb flow/setup.tcl flow/finish.tcl flow/config.mk $(SDC) FORCE
	$(stamp)
$(BACKEND)/6_final.odb: $(BACKEND)/6_final.stamp
	$(call backend_stage,finish.tcl)
$(BACKEND)/6_final.def $(BACKEND)/6_final.v $(BACKEND)/6_final.spef: $(BACKEND)/6_final.odb

# Insertion, skew and port registers of the routed tree, extracted
final-clock: $(foreach corner,$(SIGNOFF_CORNERS),$(BACKEND)/6_final_clock_$(corner).rpt)
$(BACKEND)/6_final_clock_%.rpt: $(BACKEND)/6_final.odb $(BACKEND)/6_final.spef flow/setup.tcl flow/clock_check.tcl
	$(call backend_stage,clock_check.tcl,CORNERS=$* CLOCK_CHECK_INPUT=$(abspath $<) \
		CLOCK_CHECK_SPEF=$(abspath $(BACKEND))/6_final.spef CLOCK_CHECK_REPORT=$(abspath $@))

# GDS by the ORFS merge: the platform's layer map, standard cells from the
# platform's GDS, SRAM abstracts left empty as the platform allows. The DEF
# stays in the results folder, from which the .lyt's LEF paths count.
$(BACKEND)/6_final.gds: $(BACKEND)/6_final.def
	@rm -f $@
	@start=$$(date +%s); \
	$(BACKEND_ORFS) do-klayout_tech do-klayout do-gds-merged \
		RESULTS_DIR=$(abspath $(BACKEND)) OBJECTS_DIR=$(abspath $(BACKEND))/objects && \
	echo "6_final.gds: run took $$(( $$(date +%s) - start )) s" >> $(BACKEND)/notes.txt
	mv $(BACKEND)/6_1_merged.gds $@

# Flush every chain of the final netlist, hold buffers and clock tree included
$(BACKEND)/4_cts_chains.tsv: $(BACKEND)/4_cts.odb
	@test -f $@

$(BACKEND)/6_final_flush.log: $(BACKEND)/6_final.v $(BACKEND)/4_cts_chains.tsv tests/scan/run.sh tests/scan/flush_tb.sv \
		tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v
	@rm -f $@
	tests/scan/run.sh --netlist $(BACKEND)/6_final.v --chains $(BACKEND)/4_cts_chains.tsv \
		--threads $(SCAN_THREADS) --build $(BACKEND)/final_flush 2>&1 | tee $@.part
	@mv $@.part $@
final-flush: $(BACKEND)/6_final_flush.log

# Walk every chain of the final database, through the hold and port
# buffers on it, against the chains file of the final flush
final-scan-check: $(BACKEND)/6_final_chains.rpt
$(BACKEND)/6_final_chains.stamp: $(BACKEND)/6_final.odb $(BACKEND)/4_cts_chains.tsv flow/setup.tcl \
		flow/scan_check.tcl flow/check_scan.tcl flow/config.mk FORCE
	$(stamp)
$(BACKEND)/6_final_chains.rpt: $(BACKEND)/6_final_chains.stamp
	@rm -f $@
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_check.tcl RUN_LOG_NAME_STEM=6_final_chains \
		FLOW_STAGE=6_final_chains SCAN_CHECK_INPUT=$(abspath $(BACKEND))/6_final.odb SCAN_CHECK_STAGE=stitched \
		SCAN_CHECK_CHAINS=$(abspath $(BACKEND))/4_cts_chains.tsv SCAN_CHECK_REPORT=$(abspath $@)
	@test -f $@

# Hand-off views: GDS, abstract, netlist, the SDC of each mode, and the late
# and early timing models and parasitics at each corner, one corner a session
VIEWS = $(BACKEND)/views
views: $(VIEWS)/neuron_engine.gds $(VIEWS)/neuron_engine.lef $(VIEWS)/neuron_engine.v \
	$(VIEWS)/neuron_engine.def $(VIEWS)/neuron_engine_slice_sites.tsv \
	$(VIEWS)/neuron_engine_func.sdc $(VIEWS)/neuron_engine_shift.sdc \
	$(foreach corner,$(SIGNOFF_CORNERS),$(VIEWS)/neuron_engine_$(corner).lib \
		$(VIEWS)/neuron_engine_$(corner)_early.lib $(VIEWS)/neuron_engine_$(corner).spef)

# OpenSTA's model and the port times, then the models with the derates.
# Keep OpenSTA's model, which make would delete as an intermediate.
.PRECIOUS: $(VIEWS)/model_%.lib
$(VIEWS)/model_%.lib: $(BACKEND)/6_final.odb flow/setup.tcl flow/views.tcl $(SDC)
	@mkdir -p $(@D)
	$(call backend_stage,views.tcl,CORNERS=$* VIEWS_DIR=$(abspath $(VIEWS)))
$(VIEWS)/neuron_engine_%.lib: $(VIEWS)/model_%.lib flow/views_liberty.py
	python3 flow/views_liberty.py $< $(VIEWS)/model_$*.tsv $@.part $(VIEWS)/neuron_engine_$*_early.lib
	@mv $@.part $@
$(VIEWS)/neuron_engine_%_early.lib: $(VIEWS)/neuron_engine_%.lib
	@test -f $@
$(VIEWS)/neuron_engine_%.spef: $(VIEWS)/model_%.lib
	@test -f $@
$(VIEWS)/neuron_engine.lef: $(VIEWS)/model_slow.lib
	@test -f $@

$(VIEWS)/neuron_engine.def: $(BACKEND)/6_final.def
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/neuron_engine_slice_sites.tsv: $(BACKEND)/slice_sites.tsv
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/neuron_engine.gds: $(BACKEND)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/neuron_engine.v: $(BACKEND)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/neuron_engine_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# SLVT share and bit-slice sites of the final database
final-check-slvt: $(BACKEND)/6_final.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_check.tcl RUN_LOG_NAME_STEM=final_check_slvt \
		FLOW_STAGE=final_check FINAL_CHECK=slvt
final-check-slice: $(BACKEND)/6_final.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_check.tcl RUN_LOG_NAME_STEM=final_check_slice \
		FLOW_STAGE=final_check FINAL_CHECK=slice

# Bit-slice sites of a DEF handed back after integration's own ECOs
SLICE_DEF   ?= $(VIEWS)/neuron_engine.def
SLICE_SITES ?= $(VIEWS)/neuron_engine_slice_sites.tsv
.PHONY: slice-check-def slice-check-def-selftest
slice-check-def:
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_check.tcl RUN_LOG_NAME_STEM=slice_check_def \
		FLOW_STAGE=slice_check_def FINAL_CHECK=slice FINAL_CHECK_DEF=$(abspath $(SLICE_DEF)) \
		SLICE_SITES=$(abspath $(SLICE_SITES))

# The same check must fail on a copy of the DEF with one scripted flop 3 um east
slice-check-def-selftest: $(SLICE_DEF) $(SLICE_SITES)
	@mkdir -p $(BACKEND)/slice_break
	@name=$$(awk -F'\t' '!/^#/ { print $$1; exit }' $(SLICE_SITES)); \
	awk -v name="$$name" '$$1 == "-" && $$2 == name && /PLACED|FIXED/ { \
		for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 3000; moved = 1; break } } \
		{ print } END { if (!moved) exit 1 }' $(SLICE_DEF) > $(BACKEND)/slice_break/moved.def || \
		{ echo "slice check selftest: $$name not found in $(SLICE_DEF)"; exit 1; }; \
	if $(MAKE) --no-print-directory slice-check-def SLICE_DEF=$(BACKEND)/slice_break/moved.def \
		> $(BACKEND)/slice_break/check.log 2>&1; then \
		echo "slice check selftest: passed with $$name moved 3 um, so the check is broken"; exit 1; \
	elif grep -q "FLW-0072" $(BACKEND)/slice_break/check.log; then \
		echo "slice check selftest: failed with $$name moved 3 um, as it must"; \
	else echo "slice check selftest: failed for another reason ($(BACKEND)/slice_break/check.log)"; exit 1; fi

# Hold cells by class, and hold slack at the register inputs, of one stage
# at one corner: a measurement (flow/report_hold.tcl). The final database is
# read with its extracted parasitics, the others with placement estimates.
# It reads the stage's database as it stands and builds nothing, so that
# it can measure a finished build in another folder.
HOLD_STAGE  ?= 6_final
HOLD_CORNER ?= fast
.PHONY: hold-report
hold-report:
	@test -f $(BACKEND)/$(HOLD_STAGE).odb || { echo "hold report: no $(BACKEND)/$(HOLD_STAGE).odb"; exit 1; }
	@mkdir -p $(BACKEND)/reports
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_hold.tcl \
		RUN_LOG_NAME_STEM=hold_$(HOLD_STAGE)_$(HOLD_CORNER) FLOW_STAGE=hold_report CORNERS=$(HOLD_CORNER) \
		HOLD_REPORT_INPUT=$(abspath $(BACKEND))/$(HOLD_STAGE).odb \
		HOLD_REPORT_SPEF=$(if $(filter 6_final,$(HOLD_STAGE)),$(abspath $(BACKEND))/6_final.spef) \
		HOLD_REPORT=$(abspath $(BACKEND))/reports/hold_$(HOLD_STAGE)_$(HOLD_CORNER)
