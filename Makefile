# Nasturtium-PLF build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := plf_slice plf_pruner plf

help:
	@echo "make model        protocol models (rumur)"
	@echo "make bench        testbench runs on the RTL (Verilator)"
	@echo "make ci           the checks that CI runs"
	@echo "make place-LEVEL  synthesis through placement of one level ($(LEVELS))"
	@echo "make views-LEVEL  a partition to GDS and its abstract views"
	@echo "make final-plf    the top to GDS"
	@echo "make final-eco-plf  the top's final ECO on its routed database, to GDS"
	@echo "make views-plf    the top's hand-off views (views-stepping2-plf for the second stepping)"
	@echo "make signoff      every level to GDS, signoff on each, and the project's own checks"

-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/top_eco.mk
-include scripts/checks.mk
-include scripts/timing.mk
-include tb/scan/scan.mk
-include eco/eco.mk

.PHONY: help

# Small layout picture of a level's database for the documents
PLF_PICTURE_STAGE ?= 3_place
PLF_PICTURE_WIDTH ?= 1000
picture-%:
	$(call plf_orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl RUN_LOG_NAME_STEM=picture \
	  PLF_PICTURE_ODB=$(CURDIR)/build/$*/results/asap7/$*/base/$(PLF_PICTURE_STAGE).odb \
	  PLF_PICTURE_PNG=$(CURDIR)/doc/images/$*_$(PLF_PICTURE_STAGE).png PLF_PICTURE_WIDTH=$(PLF_PICTURE_WIDTH)

# Continuous integration. Each step writes its own log in build/ci and
# prints its verdict and time. The sign-off groups run beside the slice flow,
# and a failed step stops no other in its lane, so that every step gives its
# verdict.
CI_LOGS := build/ci
CI_GROUPS := lock,design,bench,mutants,coverage
CI_SLICE_PLACED := build/plf_slice/results/asap7/plf_slice/base/3_3_place_gp.odb
CI_SLICE_LEGAL := build/plf_slice/results/asap7/plf_slice/base/3_place.odb
CI_PRUNER_NETLIST := build/plf_pruner/results/asap7/plf_pruner/base/1_2_yosys.v
CI_TOP_NETLIST := build/plf/results/asap7/plf/blackbox/plf_blackbox.v

ci_step = @mkdir -p $(CI_LOGS); start=$$(date +%s); \
  echo "ci: $(1) started"; \
  if $(2) > $(CI_LOGS)/$(1).log 2>&1; then \
    echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s: $$(tail -n 1 $(CI_LOGS)/$(1).log)"; \
  else \
    status=$$?; tail -n 30 $(CI_LOGS)/$(1).log | sed "s/^/$(1): /"; \
    echo "ci: $(1) FAILED (exit $$status) in $$(( $$(date +%s) - start )) s, log in $(CI_LOGS)/$(1).log"; \
    exit 1; \
  fi

.PHONY: ci ci-sources ci-slice ci-signoff ci-early-plf_pruner ci-early-plf
.PHONY: ci-place ci-early-plf_slice ci-check-plf_slice ci-check-tests

# The lanes run as shell jobs, because the flow's make is not safe under -j
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-sources & sources=$$!; \
	$(MAKE) --no-print-directory ci-slice; status=$$?; \
	wait $$sources || status=1; \
	echo "ci: $$( [ $$status -eq 0 ] && echo passed || echo FAILED ) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The two lanes that run side by side, each one step after another
ci_lane = status=0; \
  for step in $(1); do $(MAKE) --no-print-directory $$step || status=1; done; \
  exit $$status

ci-sources:
	@$(call ci_lane,ci-signoff ci-early-plf_pruner ci-early-plf)

ci-slice:
	@$(call ci_lane,ci-place ci-early-plf_slice ci-check-plf_slice ci-check-tests)

# Testbench and mutants on the RTL
ci-signoff:
	$(call ci_step,signoff,signoff run signoff/plf.toml --only $(CI_GROUPS) --out build/signoff/ci-plf)

# Slice through global placement, with its constraint, macro and supply checks
ci-place:
	$(call ci_step,place-plf_slice,$(MAKE) --no-print-directory ci-place-plf_slice)

# Early sign-off on every level
ci-early-plf_slice:
	$(call ci_step,early-plf_slice,signoff run signoff/plf_slice.toml --early $(CI_SLICE_PLACED) \
	  --out build/signoff/ci-early-plf_slice)

ci-early-plf_pruner:
	$(call ci_step,synth-plf_pruner,$(MAKE) --no-print-directory synth-plf_pruner)
	$(call ci_step,early-plf_pruner,signoff run signoff/plf_pruner.toml --early $(CI_PRUNER_NETLIST) \
	  --out build/signoff/ci-early-plf_pruner)

ci-early-plf:
	$(call ci_step,synth-blackbox-plf,$(MAKE) --no-print-directory synth-blackbox-plf)
	$(call ci_step,early-plf,signoff run signoff/plf.toml --early $(CI_TOP_NETLIST) \
	  --out build/signoff/ci-early-plf)

# Floorplan and scan targets on the slice, once detailed placement has made
# it legal, and the check's own test. Globally placed cells still overlap the
# macro halos, so the keep-out check needs the legal database.
ci-check-plf_slice:
	$(call ci_step,detail-place-plf_slice,$(call plf_orfs,plf_slice) place)
	$(call ci_step,check-floorplan-plf_slice,$(MAKE) --no-print-directory check-floorplan-plf_slice \
	  PLF_CHECK_STAGE=3_place)

ci-check-tests:
	$(call ci_step,check-floorplan-bad-inputs,tests/cases/check_floorplan_bad_inputs.sh plf_slice $(CI_SLICE_LEGAL))

# Sign-off of the whole design from a clean checkout. The levels are built in
# order, each level is signed off by the signoff command, and the project's
# own checks run on the final databases. A failed step stops no other, and
# the summary gives every step's verdict.
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_BUILD := views-plf_slice views-plf_pruner final-eco-plf views-plf bumps-plf
SIGNOFF_RUNS := signoff-plf_slice signoff-plf_pruner signoff-plf
SIGNOFF_STEPPING := stepping2-plf_slice stepping2-plf_pruner stepping2-plf views-stepping2-plf \
  signoff-stepping2-plf_slice signoff-stepping2-plf_pruner signoff-stepping2-plf
SIGNOFF_CHECKS := check-utilization-plf_slice check-utilization-plf_pruner check-channels \
  check-slvt-plf_slice check-slvt-plf_pruner check-slvt-plf check-ir-plf \
  flat-timing flat-timing-stepping2 check-slvt-stepping2 check-ir-stepping2 trial-timing clock-report \
  shift-plf_slice shift-plf_pruner shift-plf fourstate fourstate-elaborated

signoff_step = mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); \
  echo "signoff: $(1) started"; \
  if $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
    echo "signoff: $(1) passed in $$(( $$(date +%s) - start )) s: $$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log)"; \
  else \
    echo "signoff: $(1) FAILED in $$(( $$(date +%s) - start )) s: $$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log)"; \
    failed="$$failed $(1)"; \
  fi

.PHONY: signoff $(SIGNOFF_RUNS)

signoff:
	@failed=""; \
	$(foreach step,$(SIGNOFF_BUILD) $(SIGNOFF_RUNS) $(SIGNOFF_STEPPING) $(SIGNOFF_CHECKS),$(call signoff_step,$(step));) \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The signoff command on one level, into build/signoff/LEVEL-base
$(SIGNOFF_RUNS): signoff-%:
	signoff run signoff/$*.toml
