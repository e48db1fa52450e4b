# Partition flows in OpenROAD-flow-scripts

PLF_FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PLF_PARTITIONS = plf_slice plf_pruner
FLOW_HOME ?= /opt/orfs/flow

# The platform sets its own DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin. SDF cells are allowed,
# so that repair can resize the scan flops that the flow swaps in.
PLF_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Run ORFS on one level, in build/LEVEL
plf_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PLF_FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(PLF_FLOW_ROOT)/build/$(1) \
  FLOW_VARIANT=base \
  DONT_USE_CELLS='$(PLF_DONT_USE)' \
  PLF_SDC_MODE=flow

plf_results = $(PLF_FLOW_ROOT)/build/$(1)/results/asap7/$(1)/base

# Report a stage's database in both modes
plf_report = for mode in func shift; do \
  $(call plf_orfs,$(1)) run RUN_SCRIPT=$(PLF_FLOW_ROOT)/flow/common/report_stage.tcl \
    RUN_LOG_NAME_STEM=$(2)_report_$$mode SIGNOFF_MODE=$$mode \
    PLF_REPORT_ODB=$(call plf_results,$(1))/$(2).odb || exit 1; \
  done

define plf_partition_targets
.PHONY: synth-$(1) floorplan-$(1) place-$(1) report-place-$(1) ci-place-$(1)

synth-$(1):
	$(call plf_orfs,$(1)) synth

floorplan-$(1): synth-$(1)
	$(call plf_orfs,$(1)) floorplan
	$$(call plf_report,$(1),2_floorplan)

place-$(1): synth-$(1)
	$(call plf_orfs,$(1)) place
	$$(call plf_report,$(1),3_place)

report-place-$(1):
	$$(call plf_report,$(1),3_place)

ci-place-$(1): synth-$(1)
	$(call plf_orfs,$(1)) 3_3_place_gp
	for mode in func shift; do \
	  $(call plf_orfs,$(1)) run RUN_SCRIPT=$(PLF_FLOW_ROOT)/flow/common/check_placed.tcl \
	    RUN_LOG_NAME_STEM=3_check_$$$$mode SIGNOFF_MODE=$$$$mode \
	    PLF_CHECK_ODB=$(call plf_results,$(1))/3_3_place_gp.odb || exit 1; \
	done
endef

$(foreach partition,$(PLF_PARTITIONS),$(eval $(call plf_partition_targets,$(partition))))
