# Second stepping: timing ECO at 961.5 ps (1.04 GHz)
#
# A round runs in the flow variant stepping2 of each level. It reads the
# base's routed database and the base's sign-off parasitics, so the base is
# signed off first (make signoff-LEVEL). The partitions' rounds write their
# views to build/LEVEL/views-stepping2, and the top's round reads them.

PLF_ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PLF_STEPPING := stepping2
PLF_STEPPING_PERIOD := 961.5

stepping_results = $(PLF_ECO_ROOT)/build/$(1)/results/asap7/$(1)/$(PLF_STEPPING)
stepping_views = $(PLF_ECO_ROOT)/build/$(1)/views-$(PLF_STEPPING)
stepping_views_args = PLF_SLICE_VIEWS=$(call stepping_views,plf_slice) \
  PLF_PRUNER_VIEWS=$(call stepping_views,plf_pruner)

# Start databases: each level's final variant (flow/flow.mk, flow/top_eco.mk)
stepping_source_plf_slice = $(PLF_ECO_ROOT)/build/plf_slice/results/asap7/plf_slice/eco
stepping_source_plf_pruner = $(PLF_ECO_ROOT)/build/plf_pruner/results/asap7/plf_pruner/eco
stepping_source_plf = $(PLF_ECO_ROOT)/build/plf/results/asap7/plf/eco

# Setup target in ps at the slow corner, and the hold floor at the fast
# corner, below which no swap may take a level's worst hold
PLF_ECO_SETUP_TARGET = 5
PLF_ECO_HOLD_TARGET = 3
PLF_ECO_ENDPOINTS = 50
PLF_ECO_MAX_SWAPS = 400

# Endpoints that only the flat timing across the levels shows, with the gain
# that each needs (eco/flat_gain.tcl); a level without the file has none
stepping_gains = $(PLF_ECO_ROOT)/eco/$(PLF_STEPPING)_gains_$(1).txt

# The flat-timing gain round on a round's database: level, top's views,
# gains file; RESULTS_DIR, LOG_DIR and PLF_ECO_SWAP_LIST may be given after
flat_gain_round = $(call plf_orfs,$(1)) FLOW_VARIANT=$(PLF_STEPPING) $(2) run \
    RUN_SCRIPT=$(PLF_ECO_ROOT)/eco/flat_gain.tcl RUN_LOG_NAME_STEM=6_flat_gain SIGNOFF_MODE=func \
    PLF_PERIOD=$(PLF_STEPPING_PERIOD) PERIOD=$(PLF_STEPPING_PERIOD) \
    PLF_ECO_SOURCE=$(call stepping_results,$(1))/6_1_fill.odb \
    PLF_ECO_SPEF_SLOW=$(PLF_ECO_ROOT)/build/signoff/$(1)-base/parasitics/SS.spef \
    PLF_ECO_SPEF_FAST=$(PLF_ECO_ROOT)/build/signoff/$(1)-base/parasitics/FF.spef \
    PLF_SDC=$(PLF_ECO_ROOT)/constraints/$(1).sdc PLF_ECO_HOLD_TARGET=$(PLF_ECO_HOLD_TARGET) \
    PLF_ECO_GAINS=$(3) PLF_ECO_SWAP_LIST=$(call stepping_results,$(1))/swaps.txt

# Run one round, then the flat-timing gains where the level has them, then
# the flow's final report and GDS on its database
stepping_round = mkdir -p $(call stepping_results,$(1)) && \
  $(call plf_orfs,$(1)) FLOW_VARIANT=$(PLF_STEPPING) $(2) run RUN_SCRIPT=$(PLF_ECO_ROOT)/eco/vt_swap.tcl \
    RUN_LOG_NAME_STEM=6_eco SIGNOFF_MODE=func PLF_PERIOD=$(PLF_STEPPING_PERIOD) PERIOD=$(PLF_STEPPING_PERIOD) \
    PLF_ECO_SOURCE=$(stepping_source_$(1))/6_final.odb \
    PLF_ECO_SPEF_SLOW=$(PLF_ECO_ROOT)/build/signoff/$(1)-base/parasitics/SS.spef \
    PLF_ECO_SPEF_FAST=$(PLF_ECO_ROOT)/build/signoff/$(1)-base/parasitics/FF.spef \
    PLF_SDC=$(PLF_ECO_ROOT)/constraints/$(1).sdc \
    PLF_ECO_SETUP_TARGET=$(PLF_ECO_SETUP_TARGET) PLF_ECO_HOLD_TARGET=$(PLF_ECO_HOLD_TARGET) \
    PLF_ECO_ENDPOINTS=$(PLF_ECO_ENDPOINTS) PLF_ECO_MAX_SWAPS=$(PLF_ECO_MAX_SWAPS) \
    PLF_ECO_SWAP_LIST=$(call stepping_results,$(1))/swaps.txt && \
  $(if $(wildcard $(call stepping_gains,$(1))),$(call flat_gain_round,$(1),$(2),$(call stepping_gains,$(1))) &&) \
  $(call plf_orfs,$(1)) FLOW_VARIANT=$(PLF_STEPPING) $(2) do-6_report && \
  $(call plf_orfs,$(1)) FLOW_VARIANT=$(PLF_STEPPING) $(2) do-gds

# Write a partition's views from its round, each corner in a session of its own
stepping_write_views = mkdir -p $(call stepping_views,$(1)) && \
  $(call plf_orfs,$(1)) FLOW_VARIANT=$(PLF_STEPPING) run RUN_SCRIPT=$(PLF_VIEW_SCRIPT) \
    RUN_LOG_NAME_STEM=7_views_lef PLF_VIEW=lef PLF_VIEWS_DIR=$(call stepping_views,$(1)) && \
  for corner in slow typ fast; do \
    $(call plf_orfs,$(1)) FLOW_VARIANT=$(PLF_STEPPING) run RUN_SCRIPT=$(PLF_VIEW_SCRIPT) \
      RUN_LOG_NAME_STEM=7_views_$$corner PLF_VIEW=$$corner CORNERS=$$corner SIGNOFF_MODE=func \
      PLF_PERIOD=$(PLF_STEPPING_PERIOD) PLF_SDC_NO_DRIVERS=1 PLF_VIEWS_DIR=$(call stepping_views,$(1)) || exit 1; \
  done && \
  $(PYTHON_EXE) $(PLF_ECO_ROOT)/scripts/gds_prefix.py $(call stepping_results,$(1))/6_final.gds \
    $(call stepping_views,$(1))/$(1).gds $(1)_ && \
  cp $(call stepping_results,$(1))/6_final.v $(call stepping_views,$(1))/$(1).v && \
  cp $(call stepping_results,$(1))/6_final.spef $(call stepping_views,$(1))/$(1).spef

.PHONY: stepping2 stepping2-plf_slice stepping2-plf_pruner stepping2-plf
.PHONY: signoff-stepping2-plf_slice signoff-stepping2-plf_pruner signoff-stepping2-plf

stepping2: stepping2-plf_slice stepping2-plf_pruner stepping2-plf

stepping2-plf_slice stepping2-plf_pruner: stepping2-%:
	$(call stepping_round,$*)
	$(call stepping_write_views,$*)

stepping2-plf:
	$(call stepping_round,plf,$(stepping_views_args))

# The top's hand-off views of the stepping, as make views-plf, from the
# round's database and the partitions' stepping views
.PHONY: views-stepping2-plf

views-stepping2-plf: PLF_FINAL_VARIANT_plf = $(PLF_STEPPING)
views-stepping2-plf: plf_views = $(call stepping_views,$(1))
views-stepping2-plf: PLF_VIEW_SCRIPT = $(PLF_TOP_VIEW_SCRIPT)
views-stepping2-plf: plf_orfs += PERIOD=$(PLF_STEPPING_PERIOD) PLF_PERIOD=$(PLF_STEPPING_PERIOD) \
  $(call plf_top_view_settings,$(call stepping_views,plf_slice),$(call stepping_views,plf_pruner))
views-stepping2-plf:
	@$(call plf_top_view_inputs,$(call stepping_results,plf),$(call stepping_views,plf_slice),$(call stepping_views,plf_pruner))
	mkdir -p $(call stepping_views,plf)
	$(call plf_write_views,plf)
	$(call plf_top_constraints,$(PLF_STEPPING_PERIOD))

# The signoff command on one level's second stepping
signoff-stepping2-plf_slice signoff-stepping2-plf_pruner signoff-stepping2-plf: signoff-stepping2-%:
	signoff run signoff/$*_stepping2.toml

# Flat timing of the second stepping across its levels, as make flat-timing
.PHONY: flat-timing-stepping2

flat-timing-stepping2:
	$(MAKE) --no-print-directory flat-timing PLF_TIMING_VARIANT=$(PLF_STEPPING) \
	  PLF_TIMING_CHECKS=build/checks/$(PLF_STEPPING) PERIOD=$(PLF_STEPPING_PERIOD) PLF_PERIOD=$(PLF_STEPPING_PERIOD)

# SLVT share of each level's second stepping, as make check-slvt-LEVEL
.PHONY: check-slvt-stepping2

check-slvt-stepping2:
	@failed=""; \
	for level in plf_slice plf_pruner plf; do \
	  $(MAKE) --no-print-directory check-slvt-$$level CHECKS_DIR=build/checks/$(PLF_STEPPING) \
	    CHECKS_ODB=$(PLF_ECO_ROOT)/build/$$level/results/asap7/$$level/$(PLF_STEPPING)/6_final.odb \
	    || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-slvt-stepping2: FAILED:$$failed"; exit 1; fi; \
	echo "check-slvt-stepping2: PASS"

# The top's spread drop check on the second stepping, as make check-ir-plf
.PHONY: check-ir-stepping2

check-ir-stepping2:
	$(MAKE) --no-print-directory check-ir-plf CHECKS_DIR=build/checks/$(PLF_STEPPING) \
	  CHECKS_ODB=$(call stepping_results,plf)/6_final.odb PLF_IR_VARIANT=$(PLF_STEPPING)

# The flat-timing gain round seen to fail on bad gains files
# (tests/cases/flat_gain_bad_inputs.sh), on the slice's round database, each
# case in a scratch folder, so that nothing of the stepping is written
.PHONY: flat-gain-bad-inputs flat-gain-case

flat-gain-bad-inputs:
	PLF_CHECKS_OUT=build/checks tests/cases/flat_gain_bad_inputs.sh

flat-gain-case:
	mkdir -p $(PLF_FLAT_GAIN_OUT)
	$(call flat_gain_round,plf_slice,,$(PLF_FLAT_GAIN_CASE)) RESULTS_DIR=$(PLF_FLAT_GAIN_OUT) \
	  LOG_DIR=$(PLF_FLAT_GAIN_OUT) PLF_ECO_SWAP_LIST=$(PLF_FLAT_GAIN_OUT)/swaps.txt
