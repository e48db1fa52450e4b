# Final ECO on the routed top
#
# The top ends on the flow variant eco: flow/plf_eco/eco_final.tcl renames the
# nets that share a name with an instance, swaps the threshold voltage of
# the cells listed in flow/plf_eco/eco_swaps.txt, and routes again the nets
# of any marker that the detailed router left. On parasitics extracted from
# the routed database in a session of its own (eco/extract.tcl), a port
# skew round (eco/port_skew.tcl) then gives clock buffers on the paths of
# the port registers farthest from their mean arrival a faster or slower
# flavour of their footprint, and a hold round (eco/vt_swap.tcl) gives
# cells on the worst hold paths at the fast corner a slower flavour of
# theirs. Both run in the flow mode of constraints/plf.sdc, which times the
# functional and the shift paths together. The flow's final report and
# layout steps then run on its database. It reads the base variant's filled
# database and runs again at each make final-eco-plf.
# This file and flow/plf_eco/ stand apart from flow/top.mk and flow/plf/,
# which are inputs of the top's stages in scripts/stage_stamps.sh: the final
# ECO changes no earlier stage.

PLF_FINAL_VARIANT_plf = eco
PLF_TOP_ECO_RESULTS = $(PLF_FLOW_ROOT)/build/plf/results/asap7/plf/eco

# Hold round: hold target in ps at the fast corner, and the setup slack in
# ps at the slow corner that every path through a swapped cell keeps. The
# floor is the second stepping's 38.5 ps cut of the period and 1.5 ps to
# spare, so that no hold swap takes margin that the stepping needs. It was
# 45 ps until run plf-eco-2, whose first final ECO left
# u_liveness.quiet_met[60] at -1.4 ps of hold; at 40 ps the round ended the
# same, so the floor was not what held it (the swaps in
# flow/plf_eco/eco_swaps.txt mended it), and the run was made at 40 ps. A build
# of the top on the views of run plf_slice-eco-3, whose database was lost
# before it was recorded, left 25 endpoints up to 5.7 ps under hold after
# the flow's own repair, which inserts buffers only before routing.
PLF_TOP_HOLD_TARGET = 3
PLF_TOP_HOLD_SETUP_FLOOR = 40

# Port skew round, ahead of the hold round: target in ps at the slow corner,
# against sign-off's 50 ps (48.08 ps at the second stepping), with room for
# the difference between this extraction and sign-off's; the worst setup
# may fall to the floor and the worst hold to its floor, which the hold
# round then mends (it mended -11.7 ps in run plf-route-8).
PLF_TOP_SKEW_TARGET = 38
PLF_TOP_SKEW_SETUP_FLOOR = 20
PLF_TOP_SKEW_HOLD_FLOOR = -10

.PHONY: final-eco-plf

final-eco-plf: final-plf
	mkdir -p $(PLF_TOP_ECO_RESULTS)
	cp $(call plf_results,plf)/6_1_fill.sdc $(PLF_TOP_ECO_RESULTS)/6_1_fill.sdc
	$(call plf_orfs,plf) FLOW_VARIANT=eco run RUN_SCRIPT=$(PLF_FLOW_ROOT)/flow/plf_eco/eco_final.tcl \
	  RUN_LOG_NAME_STEM=6_eco PLF_ECO_SOURCE=$(call plf_results,plf)/6_1_fill.odb \
	  PLF_ECO_SWAPS=$(PLF_FLOW_ROOT)/flow/plf_eco/eco_swaps.txt \
	  PLF_ECO_DRC_REPORT=$(PLF_FLOW_ROOT)/build/plf/reports/asap7/plf/base/5_route_drc.rpt
	$(call plf_orfs,plf) FLOW_VARIANT=eco run RUN_SCRIPT=$(PLF_FLOW_ROOT)/eco/extract.tcl \
	  RUN_LOG_NAME_STEM=6_eco_extract PLF_ECO_SOURCE=$(PLF_TOP_ECO_RESULTS)/6_1_fill.odb \
	  PLF_ECO_SPEF=$(PLF_TOP_ECO_RESULTS)/6_eco.spef
	$(call plf_orfs,plf) FLOW_VARIANT=eco run RUN_SCRIPT=$(PLF_FLOW_ROOT)/eco/port_skew.tcl \
	  RUN_LOG_NAME_STEM=6_eco_port_skew SIGNOFF_MODE=flow PLF_PERIOD=1000 \
	  PLF_ECO_SOURCE=$(PLF_TOP_ECO_RESULTS)/6_1_fill.odb PLF_ECO_SPEF_SLOW=$(PLF_TOP_ECO_RESULTS)/6_eco.spef PLF_ECO_SPEF_FAST=$(PLF_TOP_ECO_RESULTS)/6_eco.spef \
	  PLF_SDC=$(PLF_FLOW_ROOT)/constraints/plf.sdc PLF_ECO_SKEW_TARGET=$(PLF_TOP_SKEW_TARGET) \
	  PLF_ECO_SETUP_FLOOR=$(PLF_TOP_SKEW_SETUP_FLOOR) PLF_ECO_HOLD_FLOOR=$(PLF_TOP_SKEW_HOLD_FLOOR) PLF_ECO_MAX_SWAPS=40 \
	  PLF_ECO_SWAP_LIST=$(PLF_TOP_ECO_RESULTS)/port_skew_swaps.txt
	$(call plf_orfs,plf) FLOW_VARIANT=eco run RUN_SCRIPT=$(PLF_FLOW_ROOT)/eco/vt_swap.tcl \
	  RUN_LOG_NAME_STEM=6_eco_hold PLF_ECO_SIDE=hold SIGNOFF_MODE=flow PLF_PERIOD=1000 \
	  PLF_ECO_SOURCE=$(PLF_TOP_ECO_RESULTS)/6_1_fill.odb PLF_ECO_SPEF_SLOW=$(PLF_TOP_ECO_RESULTS)/6_eco.spef PLF_ECO_SPEF_FAST=$(PLF_TOP_ECO_RESULTS)/6_eco.spef \
	  PLF_SDC=$(PLF_FLOW_ROOT)/constraints/plf.sdc \
	  PLF_ECO_SETUP_TARGET=0 PLF_ECO_HOLD_TARGET=$(PLF_TOP_HOLD_TARGET) \
	  PLF_ECO_HOLD_SETUP_FLOOR=$(PLF_TOP_HOLD_SETUP_FLOOR) PLF_ECO_ENDPOINTS=50 PLF_ECO_MAX_SWAPS=400 \
	  PLF_ECO_SWAP_LIST=$(PLF_TOP_ECO_RESULTS)/hold_swaps.txt
	cp $(call plf_results,plf)/6_1_fill.sdc $(PLF_TOP_ECO_RESULTS)/6_1_fill.sdc
	$(call plf_orfs,plf) FLOW_VARIANT=eco do-6_report
	$(call plf_orfs,plf) FLOW_VARIANT=eco do-gds

# Hand-off views of the top from a final database. The partitions' recipe
# (plf_write_views) runs with the top's view script, which reads the top's
# constraints without input drivers and then sources flow/common/views.tcl.
# Two more sessions write the constraints of each sign-off mode. Each Liberty
# session names the partitions' views of its own corner and revision,
# because the top's configuration gives the typical corner their slow views
# (its flow never times that corner).
PLF_TOP_VIEW_SCRIPT = $(PLF_FLOW_ROOT)/flow/plf_eco/views.tcl
plf_top_libs = $(1)/plf_slice_$(3).lib $(2)/plf_pruner_$(3).lib $(PLF_TOP_BLACKBOX_LIBS)
plf_top_view_settings = PLF_SLICE_VIEWS=$(1) PLF_PRUNER_VIEWS=$(2) \
  SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $(call plf_top_libs,$(1),$(2),slow)' \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(call plf_top_libs,$(1),$(2),typ)' \
  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(call plf_top_libs,$(1),$(2),fast)'

# Stop before any session when the database or a partition's view is
# missing: results folder, slice views, pruner views
plf_top_view_inputs = missing=0; \
  for file in $(addprefix $(1)/,6_final.odb 6_final.gds 6_final.v 6_final.spef) \
    $(sort $(foreach corner,slow typ fast,$(call plf_top_libs,$(2),$(3),$(corner)))); do \
    [ -r $$file ] || { echo "$@: missing input $$file"; missing=$$((missing + 1)); }; \
  done; \
  if [ $$missing -gt 0 ]; then \
    echo "$@: FAILED, $$missing inputs missing; make this revision's top database and partition views first"; \
    exit 1; \
  fi; \
  echo "$@: inputs found in $(1)"

# Write the constraints of each sign-off mode, then check that the fabric
# clock has the revision's period in the functional file
plf_top_constraints = for mode in func shift; do \
    $(call plf_orfs,plf) FLOW_VARIANT=$(PLF_FINAL_VARIANT_plf) run RUN_SCRIPT=$(PLF_TOP_VIEW_SCRIPT) \
      RUN_LOG_NAME_STEM=7_views_$$mode PLF_VIEW=$$mode SIGNOFF_MODE=$$mode \
      PLF_VIEWS_DIR=$(call plf_views,plf) || exit 1; \
  done; \
  period=$$(awk '$$1 == "create_clock" && $$3 == "clk" && $$4 == "-period" { print $$5 }' \
    $(call plf_views,plf)/plf_func.sdc); \
  if awk -v written="$$period" 'BEGIN { exit !(written != "" && written == $(1)) }'; then \
    echo "$@: clk period $$period ps in plf_func.sdc"; \
  else \
    echo "$@: FAILED, plf_func.sdc gives clk a period of '$$period' ps, not $(1)"; exit 1; \
  fi

.PHONY: views-plf

views-plf: PLF_VIEW_SCRIPT = $(PLF_TOP_VIEW_SCRIPT)
views-plf: plf_orfs += $(call plf_top_view_settings,$(call plf_views,plf_slice),$(call plf_views,plf_pruner))
views-plf:
	@$(call plf_top_view_inputs,$(PLF_TOP_ECO_RESULTS),$(call plf_views,plf_slice),$(call plf_views,plf_pruner))
	mkdir -p $(call plf_views,plf)
	$(call plf_write_views,plf)
	$(call plf_top_constraints,1000)
