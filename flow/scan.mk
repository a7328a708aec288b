# Scan chains and the scan and reset tests

# Read after the main Makefile, whose ORFS call, stamp macro and FORCE it uses
SCAN_BUILD ?= build/scan
SCAN_INPUT ?= $(BUILD)/3_place.odb

# Stitching runs on one thread, and the Verilator build of the flush on
# four, so these runs take four threads, not the flow's eight
SCAN_THREADS := 4

.PHONY: scan scan-check scan-check-selftest scan-flush scan-flush-selftest reset-x reset-x-selftest scan-ci

scan: $(SCAN_BUILD)/3_scan.odb
scan-check: $(SCAN_BUILD)/3_scan_chains.rpt
scan-check-selftest: $(SCAN_BUILD)/scan_selftest.log
scan-flush: $(SCAN_BUILD)/flush.log
reset-x: $(SCAN_BUILD)/reset_x.log
scan-ci: scan-check scan-check-selftest scan-flush scan-flush-selftest reset-x reset-x-selftest

# Stitch the chains on the placed database
$(SCAN_BUILD)/3_scan.stamp: $(SCAN_INPUT) flow/setup.tcl flow/scan_stitch.tcl flow/config.mk $(SDC) FORCE
	$(stamp)

$(SCAN_BUILD)/3_scan.odb: $(SCAN_BUILD)/3_scan.stamp
	@rm -f $@ $(SCAN_BUILD)/3_scan.v $(SCAN_BUILD)/chains.tsv
	@start=$$(date +%s); \
	$(ORFS) NUM_CORES=$(SCAN_THREADS) FLOW_OUT=$(abspath $(SCAN_BUILD)) LOG_DIR=$(abspath $(SCAN_BUILD))/logs \
		SCAN_INPUT=$(abspath $(SCAN_INPUT)) \
		run RUN_SCRIPT=$(CURDIR)/flow/scan_stitch.tcl RUN_LOG_NAME_STEM=3_scan FLOW_STAGE=3_scan && \
	echo "3_scan: run took $$(( $$(date +%s) - start )) s" >> $(SCAN_BUILD)/notes.txt
	@test -f $@ && test -f $(SCAN_BUILD)/3_scan.v && test -f $(SCAN_BUILD)/chains.tsv

$(SCAN_BUILD)/3_scan.v $(SCAN_BUILD)/chains.tsv: $(SCAN_BUILD)/3_scan.odb
	@test -f $@

# Walk every chain of the stitched database, against the chains file
$(SCAN_BUILD)/3_scan_chains.stamp: $(SCAN_BUILD)/3_scan.odb $(SCAN_BUILD)/chains.tsv flow/setup.tcl \
		flow/scan_check.tcl flow/check_scan.tcl flow/config.mk FORCE
	$(stamp)

$(SCAN_BUILD)/3_scan_chains.rpt: $(SCAN_BUILD)/3_scan_chains.stamp
	@rm -f $@
	$(ORFS) NUM_CORES=$(SCAN_THREADS) FLOW_OUT=$(abspath $(SCAN_BUILD)) LOG_DIR=$(abspath $(SCAN_BUILD))/logs \
		SCAN_CHECK_INPUT=$(abspath $(SCAN_BUILD))/3_scan.odb SCAN_CHECK_STAGE=stitched \
		SCAN_CHECK_CHAINS=$(abspath $(SCAN_BUILD))/chains.tsv SCAN_CHECK_REPORT=$(abspath $@) \
		run RUN_SCRIPT=$(CURDIR)/flow/scan_check.tcl RUN_LOG_NAME_STEM=3_scan_chains FLOW_STAGE=3_scan_chains
	@test -f $@

# The walk must pass with buffers on the chains and fail on each broken chain
$(SCAN_BUILD)/scan_selftest.stamp: $(SCAN_BUILD)/3_scan.odb $(SCAN_BUILD)/chains.tsv flow/setup.tcl \
		flow/scan_selftest.tcl flow/check_scan.tcl flow/config.mk FORCE
	$(stamp)

$(SCAN_BUILD)/scan_selftest.log: $(SCAN_BUILD)/scan_selftest.stamp
	@rm -f $@
	$(ORFS) NUM_CORES=$(SCAN_THREADS) FLOW_OUT=$(abspath $(SCAN_BUILD)) LOG_DIR=$(abspath $(SCAN_BUILD))/logs \
		SCAN_CHECK_INPUT=$(abspath $(SCAN_BUILD))/3_scan.odb SCAN_CHECK_STAGE=stitched \
		SCAN_CHECK_CHAINS=$(abspath $(SCAN_BUILD))/chains.tsv \
		run RUN_SCRIPT=$(CURDIR)/flow/scan_selftest.tcl RUN_LOG_NAME_STEM=scan_selftest FLOW_STAGE=scan_selftest \
		| tee $@.part
	@mv $@.part $@

# Flush every chain of the stitched netlist
$(SCAN_BUILD)/flush.stamp: $(SCAN_BUILD)/3_scan.v $(SCAN_BUILD)/chains.tsv tests/scan/run.sh \
		tests/scan/flush_tb.sv tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_256x32.v \
		tb/models/fakeram_256x64.v FORCE
	$(stamp)

$(SCAN_BUILD)/flush.log: $(SCAN_BUILD)/flush.stamp
	@rm -f $@
	tests/scan/run.sh --netlist $(SCAN_BUILD)/3_scan.v --chains $(SCAN_BUILD)/chains.tsv \
		--threads $(SCAN_THREADS) --build $(SCAN_BUILD)/flush 2>&1 | tee $@.part
	@mv $@.part $@

# The flush that passed must fail on a chain that skips one flop
scan-flush-selftest: $(SCAN_BUILD)/flush.log
	@status=0; tests/scan/run.sh --break --netlist $(SCAN_BUILD)/3_scan.v --chains $(SCAN_BUILD)/chains.tsv \
		--threads $(SCAN_THREADS) --build $(SCAN_BUILD)/flush_break || status=$$?; \
	if [ $$status = 1 ]; then echo "scan flush selftest: the broken chain failed, as it must"; \
	else echo "scan flush selftest: expected a mismatch (exit 1), got exit $$status"; exit 1; fi

# Four-state reset test of the RTL
$(SCAN_BUILD)/reset_x.stamp: $(RTL) tests/reset_x/run.sh tests/reset_x/reset_x_tb.sv tb/models/ICGx1_ASAP7_75t_L.v \
		tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v FORCE
	$(stamp)

$(SCAN_BUILD)/reset_x.log: $(SCAN_BUILD)/reset_x.stamp
	@rm -f $@
	tests/reset_x/run.sh --build $(SCAN_BUILD)/reset_x 2>&1 | tee $@.part
	@mv $@.part $@

# The reset test that passed must fail on a copy of the RTL with one reset removed
reset-x-selftest: $(SCAN_BUILD)/reset_x.log
	@status=0; tests/reset_x/run.sh --break --build $(SCAN_BUILD)/reset_x_break || status=$$?; \
	if [ $$status = 1 ]; then echo "reset test selftest: the broken RTL failed, as it must"; \
	else echo "reset test selftest: expected an unknown output (exit 1), got exit $$status"; exit 1; fi
