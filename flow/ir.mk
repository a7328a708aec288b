# Static drop at the workload's activity
#
# Included from the Makefile after flow/backend.mk, whose BACKEND and
# backend_stage it uses. Until then: make -f Makefile -f flow/ir.mk ir-drop

# The routed block, its parasitics, and the activity that sign-off's power
# check wrote from the workload bench (IR_ACTIVITY=default: the tool's own)
IR_INPUT    ?= $(BACKEND)/6_final.odb
IR_SPEF     ?= $(BACKEND)/6_final.spef
IR_ACTIVITY ?= build/signoff/neuron_engine/activity/activity.tcl
IR_CORNER   ?= slow
# The specification's power of each SRAM in the drop analysis
IR_SRAM_MW  ?= 2.5
# Other runs share the machine
IR_THREADS  ?= 4

.PHONY: ir-drop
ir-drop: $(BACKEND)/ir_workload_$(IR_CORNER).txt

# A missing activity file is left to the script, which says where it comes from
$(BACKEND)/ir_workload_%.txt: $(IR_INPUT) $(IR_SPEF) $(wildcard $(IR_ACTIVITY)) flow/setup.tcl flow/ir_workload.tcl
	$(call backend_stage,ir_workload.tcl,CORNERS=$* NUM_CORES=$(IR_THREADS) \
		IR_INPUT=$(abspath $(IR_INPUT)) IR_SPEF=$(abspath $(IR_SPEF)) IR_ACTIVITY=$(if $(filter default,$(IR_ACTIVITY)),default,$(abspath $(IR_ACTIVITY))) \
		IR_SRAM_MW=$(IR_SRAM_MW) IR_REPORT=$(abspath $@))
