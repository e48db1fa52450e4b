# Top-level flow in OpenROAD-flow-scripts

PLF_TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(origin plf_orfs),undefined)
include $(PLF_TOP_ROOT)/flow/flow.mk
endif

# The partitions' views come from their build folders. Name others on the
# command line with PLF_SLICE_VIEWS and PLF_PRUNER_VIEWS.

.PHONY: synth-plf floorplan-plf place-plf report-place-plf

synth-plf:
	$(call plf_orfs,plf,synth) synth

floorplan-plf: synth-plf
	$(call plf_orfs,plf) floorplan
	$(call plf_report,plf,2_floorplan)

place-plf: floorplan-plf
	$(call plf_orfs,plf) place
	$(call plf_report,plf,3_place)
	$(MAKE) --no-print-directory -f $(PLF_TOP_ROOT)/flow/top.mk check-floorplan-plf PLF_CHECK_STAGE=3_place

report-place-plf:
	$(call plf_report,plf,3_place)

# Check a database of any level against the floorplan and scan targets
PLF_CHECK_STAGE ?= 3_place

check-floorplan-%:
	$(call plf_orfs,$*) run RUN_SCRIPT=$(PLF_TOP_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=$(PLF_CHECK_STAGE)_check_floorplan \
	  PLF_CHECK_LEVEL=$* PLF_CHECK_ODB=$(call plf_results,$*)/$(PLF_CHECK_STAGE).odb
