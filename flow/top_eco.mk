# Final ECO on the routed top
#
# The top ends on the flow variant eco: flow/plf_eco/eco_final.tcl renames the
# nets that share a name with an instance, swaps the threshold voltage of
# the cells listed in flow/plf_eco/eco_swaps.txt, and routes again the nets
# of any marker that the detailed router left, and the
# flow's final report and layout steps then run on its database. It reads the
# base variant's filled database and runs again at each make final-eco-plf.
# This file and flow/plf_eco/ stand apart from flow/top.mk and flow/plf/,
# which are inputs of the top's stages in scripts/stage_stamps.sh: the final
# ECO changes no earlier stage.

PLF_FINAL_VARIANT_plf = eco
PLF_TOP_ECO_RESULTS = $(PLF_FLOW_ROOT)/build/plf/results/asap7/plf/eco

.PHONY: final-eco-plf

final-eco-plf: final-plf
	mkdir -p $(PLF_TOP_ECO_RESULTS)
	cp $(call plf_results,plf)/6_1_fill.sdc $(PLF_TOP_ECO_RESULTS)/6_1_fill.sdc
	$(call plf_orfs,plf) FLOW_VARIANT=eco run RUN_SCRIPT=$(PLF_FLOW_ROOT)/flow/plf_eco/eco_final.tcl \
	  RUN_LOG_NAME_STEM=6_eco PLF_ECO_SOURCE=$(call plf_results,plf)/6_1_fill.odb \
	  PLF_ECO_SWAPS=$(PLF_FLOW_ROOT)/flow/plf_eco/eco_swaps.txt \
	  PLF_ECO_DRC_REPORT=$(PLF_FLOW_ROOT)/build/plf/reports/asap7/plf/base/5_route_drc.rpt
	$(call plf_orfs,plf) FLOW_VARIANT=eco do-6_report
	$(call plf_orfs,plf) FLOW_VARIANT=eco do-gds
