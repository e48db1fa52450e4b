# Top-level flow in OpenROAD-flow-scripts

PLF_TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(origin plf_orfs),undefined)
include $(PLF_TOP_ROOT)/flow/flow.mk
endif

# The partitions' views come from their build folders. Name others on the
# command line with PLF_SLICE_VIEWS and PLF_PRUNER_VIEWS.

.PHONY: synth-plf floorplan-plf place-plf report-place-plf

synth-plf:
	$(call plf_stamped,plf,synth)

floorplan-plf: synth-plf
	$(call plf_stamped,plf,floorplan)
	$(call plf_report,plf,2_floorplan)

place-plf: floorplan-plf
	$(call plf_stamped,plf,place)
	$(call plf_report,plf,3_place)
	$(MAKE) --no-print-directory -f $(PLF_TOP_ROOT)/flow/top.mk check-floorplan-plf PLF_CHECK_STAGE=3_place

report-place-plf:
	$(call plf_report,plf,3_place)

# Clock tree, routing and the layout with the partitions merged, each
# stage made again when the content of its inputs changes
.PHONY: cts-plf route-plf final-plf

cts-plf:
	$(call plf_stamped,plf,cts)
	$(call plf_report_stale,plf,4_cts)

route-plf: cts-plf
	$(call plf_stamped,plf,route)

final-plf: route-plf
	$(call plf_stamped,plf,finish)
	$(call plf_report_stale,plf,6_final)

# Bump map of the sign-off drop analysis, read from the top's M9 straps
.PHONY: bumps-plf

bumps-plf:
	$(call plf_orfs,plf) run RUN_SCRIPT=$(PLF_TOP_ROOT)/flow/plf/bumps.tcl RUN_LOG_NAME_STEM=6_bumps \
	  PLF_BUMPS_ODB=$(call plf_results,plf)/6_final.odb PLF_BUMPS_TOML=$(PLF_TOP_ROOT)/signoff/plf_bumps.toml

# Check a database of any level against the floorplan and scan targets
PLF_CHECK_STAGE ?= 3_place

check-floorplan-%:
	$(call plf_orfs,$*) run RUN_SCRIPT=$(PLF_TOP_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=$(PLF_CHECK_STAGE)_check_floorplan \
	  PLF_CHECK_LEVEL=$* PLF_CHECK_ODB=$(call plf_results,$*)/$(PLF_CHECK_STAGE).odb

# Top synthesis for CI. A clean checkout has no partition views, so the
# partitions are read from their RTL as black boxes instead of from their
# Liberty views, and the SRAMs inside them are known by their own Liberty
# views as in the partition flows. The run has its own flow variant and stops
# at the netlist, so the top's own flow and its results are left alone.
PLF_TOP_BLACKBOX_FILES = $(PLF_TOP_ROOT)/rtl/plf_pkg.sv \
  $(sort $(wildcard $(PLF_TOP_ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(PLF_TOP_ROOT)/rtl/slice/*.sv)) \
  $(sort $(wildcard $(PLF_TOP_ROOT)/rtl/pruner/*.sv)) \
  $(sort $(wildcard $(PLF_TOP_ROOT)/rtl/top/*.sv))
PLF_TOP_BLACKBOX_LIBS = $(foreach macro,fakeram7_256x32 fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
PLF_TOP_BLACKBOX_RESULTS = $(PLF_TOP_ROOT)/build/plf/results/asap7/plf/blackbox

.PHONY: synth-blackbox-plf

synth-blackbox-plf:
	$(call plf_orfs,plf) FLOW_VARIANT=blackbox \
	  VERILOG_FILES='$(PLF_TOP_BLACKBOX_FILES)' \
	  SYNTH_BLACKBOXES='plf_slice plf_pruner' ADDITIONAL_LIBS='$(PLF_TOP_BLACKBOX_LIBS)' \
	  $(PLF_TOP_BLACKBOX_RESULTS)/1_2_yosys.v
	@# Drop the parameter lists that slang writes on the black boxes, because
	@# OpenSTA can't read them. They hold only the partitions' defaults.
	awk '/^  plf_(slice|pruner) #\($$/ { cell = $$1; skip = 1; next } \
	  skip && /^  \) u_/ { sub(/^  \)/, "  " cell); skip = 0 } \
	  !skip { print }' $(PLF_TOP_BLACKBOX_RESULTS)/1_2_yosys.v > $(PLF_TOP_BLACKBOX_RESULTS)/plf_blackbox.v
	@count=$$(grep -c '^  plf_\(slice\|pruner\) u_' $(PLF_TOP_BLACKBOX_RESULTS)/plf_blackbox.v); \
	echo "Wrote plf_blackbox.v with $$count partition instances"; [ $$count -eq 5 ]
