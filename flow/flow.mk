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

plf_logs = $(PLF_FLOW_ROOT)/build/$(1)/logs/asap7/$(1)/base
plf_views = $(PLF_FLOW_ROOT)/build/$(1)/views

# Run ORFS on one level with its stage stamps: stages whose inputs changed
# in content are removed first, and the stamps of the finished ones are
# written afterwards, also when the run fails
plf_stamps = $(PLF_FLOW_ROOT)/scripts/stage_stamps.sh
plf_stamped = $(plf_stamps) restore $(1) && { \
  $(call plf_orfs,$(1)) $(2); status=$$?; \
  $(plf_stamps) record $(1); exit $$status; }

# Report a stage once for each new database. The report keeps the
# database's SHA-1, since the stage stamps date kept results anew.
plf_report_stamp = $(call plf_logs,$(1))/$(2)_report.sha1
plf_report_stale = if [ -e $(call plf_report_stamp,$(1),$(2)) ] \
  && sha1sum --check --status $(call plf_report_stamp,$(1),$(2)); then \
    echo "Report of $(2) is up to date"; \
  else \
    $(call plf_report,$(1),$(2)); \
    sha1sum $(call plf_results,$(1))/$(2).odb > $(call plf_report_stamp,$(1),$(2)); \
  fi

PLF_VIEW_SCRIPT = $(PLF_FLOW_ROOT)/flow/common/views.tcl

# Final ECO on a routed partition, in a flow variant of its own. It reads
# the base variant's filled database, swaps the clock leaf repeaters to the L
# flavour (flow/common/eco_leaf_flavour.tcl), runs the hold round below and
# writes the variant's 6_1_fill.odb, and the flow's final report and GDS
# steps then run on it. A
# level takes it with PLF_FINAL_VARIANT_LEVEL = eco. The slice needs it,
# because a port register behind an R repeater lies 49 ps from the mean
# arrival, against 48 ps at the second stepping's period. The pruner needs
# it for the port skew round below.
PLF_FINAL_VARIANT_plf_slice = eco
PLF_FINAL_VARIANT_plf_pruner = eco
PLF_ECO_SCRIPT = $(PLF_FLOW_ROOT)/flow/common/eco_leaf_flavour.tcl
PLF_ECO_LEAF_REPEATER = BUFx4_ASAP7_75t_L

# The final ECO's hold round (eco/vt_swap.tcl with PLF_ECO_SIDE=hold), in
# each sign-off mode at the fast corner, on parasitics extracted from the
# ECO's database in a session of their own (eco/extract.tcl). Timed flat at
# the top, the worst hold inside the slices read -2.2 ps (7 endpoints in
# slices 0 and 1), where the slice alone read +4.9 ps (run plf-route-8), so
# the round asks every endpoint of the slice for 10 ps. A swap keeps every
# path through its cell at 45 ps of setup or more, the second stepping's
# 38.5 ps cut of the period and 6.5 ps to spare.
PLF_PARTITION_HOLD_MODES = func shift
PLF_PARTITION_HOLD_TARGET = 10
PLF_PARTITION_HOLD_SETUP_FLOOR = 45

# The pruner's port skew round (eco/port_skew.tcl), ahead of the hold round,
# with the top's target and floors. With its leaves centred, one port
# register of bank 1 was clocked 51.5 ps before the mean at the slow corner
# against sign-off's 50 ps (run plf_pruner-route-7). The slice has no round.
PLF_PARTITION_SKEW_TARGET_plf_pruner = 38
PLF_PARTITION_SKEW_SETUP_FLOOR = 20
PLF_PARTITION_SKEW_HOLD_FLOOR = -10
plf_final_results = $(PLF_FLOW_ROOT)/build/$(1)/results/asap7/$(1)/$(PLF_FINAL_VARIANT_$(1))

plf_eco = mkdir -p $(call plf_final_results,$(1)) && \
  cp $(call plf_results,$(1))/6_1_fill.sdc $(call plf_final_results,$(1))/6_1_fill.sdc && \
  $(call plf_orfs,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(PLF_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco \
    PLF_ECO_SOURCE=$(call plf_results,$(1))/6_1_fill.odb PLF_ECO_LEAF_REPEATER=$(PLF_ECO_LEAF_REPEATER) && \
  $(call plf_orfs,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(PLF_FLOW_ROOT)/eco/extract.tcl \
    RUN_LOG_NAME_STEM=6_eco_extract PLF_ECO_SOURCE=$(call plf_final_results,$(1))/6_1_fill.odb \
    PLF_ECO_SPEF=$(call plf_final_results,$(1))/6_eco.spef && \
  $(if $(PLF_PARTITION_SKEW_TARGET_$(1)),$(call plf_orfs,$(1)) FLOW_VARIANT=eco run \
    RUN_SCRIPT=$(PLF_FLOW_ROOT)/eco/port_skew.tcl RUN_LOG_NAME_STEM=6_eco_port_skew SIGNOFF_MODE=func \
    PLF_PERIOD=1000 PLF_ECO_SOURCE=$(call plf_final_results,$(1))/6_1_fill.odb \
    PLF_ECO_SPEF_SLOW=$(call plf_final_results,$(1))/6_eco.spef \
    PLF_ECO_SPEF_FAST=$(call plf_final_results,$(1))/6_eco.spef \
    PLF_SDC=$(PLF_FLOW_ROOT)/constraints/$(1).sdc PLF_ECO_SKEW_TARGET=$(PLF_PARTITION_SKEW_TARGET_$(1)) \
    PLF_ECO_SETUP_FLOOR=$(PLF_PARTITION_SKEW_SETUP_FLOOR) PLF_ECO_HOLD_FLOOR=$(PLF_PARTITION_SKEW_HOLD_FLOOR) \
    PLF_ECO_MAX_SWAPS=40 PLF_ECO_SWAP_LIST=$(call plf_final_results,$(1))/port_skew_swaps.txt &&) \
  for mode in $(PLF_PARTITION_HOLD_MODES); do \
    $(call plf_orfs,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(PLF_FLOW_ROOT)/eco/vt_swap.tcl \
      RUN_LOG_NAME_STEM=6_eco_hold_$$mode PLF_ECO_SIDE=hold SIGNOFF_MODE=$$mode PLF_PERIOD=1000 \
      PLF_ECO_SOURCE=$(call plf_final_results,$(1))/6_1_fill.odb \
      PLF_ECO_SPEF_SLOW=$(call plf_final_results,$(1))/6_eco.spef \
      PLF_ECO_SPEF_FAST=$(call plf_final_results,$(1))/6_eco.spef \
      PLF_SDC=$(PLF_FLOW_ROOT)/constraints/$(1).sdc \
      PLF_ECO_SETUP_TARGET=0 PLF_ECO_HOLD_TARGET=$(PLF_PARTITION_HOLD_TARGET) \
      PLF_ECO_HOLD_SETUP_FLOOR=$(PLF_PARTITION_HOLD_SETUP_FLOOR) PLF_ECO_ENDPOINTS=50 \
      PLF_ECO_MAX_SWAPS=400 PLF_ECO_SWAP_LIST=$(call plf_final_results,$(1))/hold_swaps_$$mode.txt || exit 1; \
  done && \
  cp $(call plf_results,$(1))/6_1_fill.sdc $(call plf_final_results,$(1))/6_1_fill.sdc && \
  $(call plf_orfs,$(1)) FLOW_VARIANT=eco do-6_report && \
  $(call plf_orfs,$(1)) FLOW_VARIANT=eco do-gds

# Write the abstract views, each in a session of its own, and copy them with
# the layout (its via cells renamed by scripts/gds_prefix.py) and netlist to
# the level's views folder
plf_write_views = \
  $(call plf_orfs,$(1)) FLOW_VARIANT=$(PLF_FINAL_VARIANT_$(1)) run RUN_SCRIPT=$(PLF_VIEW_SCRIPT) \
    RUN_LOG_NAME_STEM=7_views_lef PLF_VIEW=lef PLF_VIEWS_DIR=$(call plf_views,$(1)) || exit 1; \
  for corner in slow typ fast; do \
    $(call plf_orfs,$(1)) FLOW_VARIANT=$(PLF_FINAL_VARIANT_$(1)) run RUN_SCRIPT=$(PLF_VIEW_SCRIPT) \
      RUN_LOG_NAME_STEM=7_views_$$corner PLF_VIEW=$$corner CORNERS=$$corner SIGNOFF_MODE=func \
      PLF_SDC_NO_DRIVERS=1 PLF_VIEWS_DIR=$(call plf_views,$(1)) || exit 1; \
  done; \
  $(PYTHON_EXE) $(PLF_FLOW_ROOT)/scripts/gds_prefix.py $(call plf_final_results,$(1))/6_final.gds \
    $(call plf_views,$(1))/$(1).gds $(1)_ || exit 1; \
  cp $(call plf_final_results,$(1))/6_final.v $(call plf_views,$(1))/$(1).v; \
  cp $(call plf_final_results,$(1))/6_final.spef $(call plf_views,$(1))/$(1).spef

define plf_partition_targets
.PHONY: synth-$(1) floorplan-$(1) place-$(1) report-place-$(1) ci-place-$(1)
.PHONY: cts-$(1) route-$(1) final-$(1) views-$(1)

synth-$(1):
	$$(call plf_stamped,$(1),synth)

floorplan-$(1): synth-$(1)
	$$(call plf_stamped,$(1),floorplan)
	$$(call plf_report,$(1),2_floorplan)

place-$(1): synth-$(1)
	$$(call plf_stamped,$(1),place)
	$$(call plf_report,$(1),3_place)

report-place-$(1):
	$$(call plf_report,$(1),3_place)

ci-place-$(1): synth-$(1)
	$$(call plf_stamped,$(1),3_3_place_gp)
	for mode in func shift; do \
	  $(call plf_orfs,$(1)) run RUN_SCRIPT=$(PLF_FLOW_ROOT)/flow/common/check_placed.tcl \
	    RUN_LOG_NAME_STEM=3_check_$$$$mode SIGNOFF_MODE=$$$$mode \
	    PLF_CHECK_ODB=$(call plf_results,$(1))/3_3_place_gp.odb || exit 1; \
	done

cts-$(1):
	$$(call plf_stamped,$(1),cts)
	$$(call plf_report_stale,$(1),4_cts)

route-$(1): cts-$(1)
	$$(call plf_stamped,$(1),route)

final-$(1): route-$(1)
	$$(call plf_stamped,$(1),finish)
	$$(call plf_report_stale,$(1),6_final)

views-$(1): final-$(1)
	$(plf_stamps) restore $(1)
	if [ -e $(call plf_views,$(1))/$(1)_fast.lib ]; then \
	  echo "Views of $(1) are up to date"; \
	else \
	  $(if $(filter eco,$(PLF_FINAL_VARIANT_$(1))),$$(call plf_eco,$(1)) || exit 1;) \
	  $$(call plf_write_views,$(1)); \
	fi
	$(plf_stamps) record $(1)
endef

$(foreach partition,$(PLF_PARTITIONS),$(eval $(call plf_partition_targets,$(partition))))
