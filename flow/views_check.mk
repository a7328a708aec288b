# Liberty model check of the hand-off views
#
# Included from the Makefile after flow/backend.mk, whose BACKEND_ORFS and
# FORCE it uses

# The build folder with 6_final.odb and views/, and the corners to check
VIEWS_CHECK_BUILD   ?= build/flow
VIEWS_CHECK_CORNERS ?= slow fast typical
# Other runs share the machine
VIEWS_CHECK_THREADS ?= 4

VIEWS_CHECK_OUT = $(abspath $(VIEWS_CHECK_BUILD))
VIEWS_CHECK_RUN = $(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/liberty_check.tcl \
	FLOW_OUT=$(VIEWS_CHECK_OUT) LOG_DIR=$(VIEWS_CHECK_OUT)/logs REPORTS_DIR=$(VIEWS_CHECK_OUT)/reports \
	WORK_HOME=$(VIEWS_CHECK_OUT)/orfs NUM_CORES=$(VIEWS_CHECK_THREADS) \
	LIBERTY_CHECK_VIEWS=$(VIEWS_CHECK_OUT)/views LIBERTY_CHECK_ODB=$(VIEWS_CHECK_OUT)/6_final.odb

.PHONY: views-check views-check-selftest views-driver
views-check: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK_BUILD)/liberty_check_$(corner).rpt)

# Flat figures of the routed block, one corner a session
$(VIEWS_CHECK_BUILD)/liberty_check_%_flat.tsv: flow/setup.tcl flow/liberty_check.tcl FORCE
	@rm -f $@
	$(VIEWS_CHECK_RUN) RUN_LOG_NAME_STEM=liberty_check_$*_flat FLOW_STAGE=liberty_check_$* \
		CORNERS=$* LIBERTY_CHECK_STEP=flat LIBERTY_CHECK_FIGURES=$(VIEWS_CHECK_OUT)/$(@F)
	@test -f $@

# The late and early models against them, in a session of their own
$(VIEWS_CHECK_BUILD)/liberty_check_%.rpt: $(VIEWS_CHECK_BUILD)/liberty_check_%_flat.tsv
	@rm -f $@
	$(VIEWS_CHECK_RUN) RUN_LOG_NAME_STEM=liberty_check_$* FLOW_STAGE=liberty_check_$* \
		CORNERS=$* LIBERTY_CHECK_STEP=model LIBERTY_CHECK_FIGURES=$(VIEWS_CHECK_OUT)/$(<F) \
		LIBERTY_CHECK_LIB=$(VIEWS_CHECK_OUT)/views/neuron_engine_$*.lib \
		LIBERTY_CHECK_EARLY_LIB=$(VIEWS_CHECK_OUT)/views/neuron_engine_$*_early.lib \
		LIBERTY_CHECK_REPORT=$(VIEWS_CHECK_OUT)/$(@F)
	@test -f $@

# The check must pass on the slow models as written and fail on copies with
# ts_done's clock-to-output scaled by 1.05, both at the check's tolerance
VIEWS_CHECK_BAD = $(VIEWS_CHECK_BUILD)/liberty_check_bad
VIEWS_CHECK_SLOW_RUN = $(VIEWS_CHECK_RUN) CORNERS=slow LIBERTY_CHECK_STEP=model \
	LIBERTY_CHECK_FIGURES=$(VIEWS_CHECK_OUT)/liberty_check_slow_flat.tsv
views-check-selftest: $(VIEWS_CHECK_BUILD)/liberty_check_slow_flat.tsv
	@mkdir -p $(VIEWS_CHECK_BAD)
	@for model in neuron_engine_slow neuron_engine_slow_early; do \
		awk '/pin\("ts_done"\)/ { inside = 1 } /pin\("ts_start"\)/ { inside = 0 } \
			inside && /cell_(rise|fall)\(/ { table = 1 } inside && /_transition\(/ { table = 0 } \
			inside && table && /^ *values\(/ { split($$0, part, "\""); n = split(part[2], value, ","); line = ""; \
				for (i = 1; i <= n; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", value[i] * 1.05); \
				sub(/"[^"]*"/, "\"" line "\""); scaled++ } \
			{ print } END { if (scaled != 2) exit 1 }' $(VIEWS_CHECK_BUILD)/views/$$model.lib > $(VIEWS_CHECK_BAD)/$$model.lib || \
			{ echo "liberty check selftest: ts_done's tables not found in $$model.lib"; exit 1; }; \
	done
	@echo "liberty check selftest: checking the slow models as written"
	@$(VIEWS_CHECK_SLOW_RUN) RUN_LOG_NAME_STEM=liberty_check_good FLOW_STAGE=liberty_check_good \
		LIBERTY_CHECK_LIB=$(VIEWS_CHECK_OUT)/views/neuron_engine_slow.lib \
		LIBERTY_CHECK_EARLY_LIB=$(VIEWS_CHECK_OUT)/views/neuron_engine_slow_early.lib \
		LIBERTY_CHECK_REPORT=$(abspath $(VIEWS_CHECK_BAD))/good.rpt > $(VIEWS_CHECK_BAD)/good.log 2>&1 || \
		{ echo "liberty check selftest: the models as written failed ($(VIEWS_CHECK_BAD)/good.log)"; exit 1; }
	@echo "liberty check selftest: checking the copies with ts_done scaled by 1.05"
	@if $(VIEWS_CHECK_SLOW_RUN) RUN_LOG_NAME_STEM=liberty_check_bad FLOW_STAGE=liberty_check_bad \
		LIBERTY_CHECK_LIB=$(abspath $(VIEWS_CHECK_BAD))/neuron_engine_slow.lib \
		LIBERTY_CHECK_EARLY_LIB=$(abspath $(VIEWS_CHECK_BAD))/neuron_engine_slow_early.lib \
		LIBERTY_CHECK_REPORT=$(abspath $(VIEWS_CHECK_BAD))/check.rpt > $(VIEWS_CHECK_BAD)/check.log 2>&1; then \
		echo "liberty check selftest: passed with ts_done scaled by 1.05, so the check is broken"; exit 1; \
	elif grep -Eq "FLW-0153.*ts_done max" $(VIEWS_CHECK_BAD)/check.log && \
		grep -Eq "FLW-0153.*ts_done min" $(VIEWS_CHECK_BAD)/check.log; then \
		echo "liberty check selftest: the models as written passed, and failed on ts_done's max and min when scaled by 1.05, as they must"; \
	else echo "liberty check selftest: failed for another reason ($(VIEWS_CHECK_BAD)/check.log)"; exit 1; fi

# The same comparison at SS with a BUFx4 driving every input, clk included,
# on both sides. The models have no slew axis, so this measures their error
# at the top; the integration notes' port margin comes from it, and it
# fails only beyond that margin.
VIEWS_DRIVER           ?= BUFx4_ASAP7_75t_R
VIEWS_DRIVER_TOLERANCE ?= 10.0
views-driver: $(VIEWS_CHECK_BUILD)/liberty_driver_slow.rpt
$(VIEWS_CHECK_BUILD)/liberty_driver_%_flat.tsv: flow/setup.tcl flow/liberty_check.tcl FORCE
	@rm -f $@
	$(VIEWS_CHECK_RUN) RUN_LOG_NAME_STEM=liberty_driver_$*_flat FLOW_STAGE=liberty_driver_$* \
		CORNERS=$* LIBERTY_CHECK_STEP=flat LIBERTY_CHECK_DRIVER=$(VIEWS_DRIVER) \
		LIBERTY_CHECK_FIGURES=$(VIEWS_CHECK_OUT)/$(@F)
	@test -f $@
$(VIEWS_CHECK_BUILD)/liberty_driver_%.rpt: $(VIEWS_CHECK_BUILD)/liberty_driver_%_flat.tsv
	@rm -f $@
	$(VIEWS_CHECK_RUN) RUN_LOG_NAME_STEM=liberty_driver_$* FLOW_STAGE=liberty_driver_$* \
		CORNERS=$* LIBERTY_CHECK_STEP=model LIBERTY_CHECK_DRIVER=$(VIEWS_DRIVER) \
		LIBERTY_CHECK_FIGURES=$(VIEWS_CHECK_OUT)/$(<F) LIBERTY_CHECK_TOLERANCE=$(VIEWS_DRIVER_TOLERANCE) \
		LIBERTY_CHECK_LIB=$(VIEWS_CHECK_OUT)/views/neuron_engine_$*.lib \
		LIBERTY_CHECK_EARLY_LIB=$(VIEWS_CHECK_OUT)/views/neuron_engine_$*_early.lib \
		LIBERTY_CHECK_REPORT=$(VIEWS_CHECK_OUT)/$(@F)
	@test -f $@
