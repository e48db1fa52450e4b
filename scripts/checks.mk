# Project checks on the final databases

CHECKS_DIR ?= build/checks
CHECKS_STAGE ?= 6_final
CHECKS_THREADS ?= 4

# A level's database, or the one named by CHECKS_ODB for a single check
checks_odb = $(or $(CHECKS_ODB),build/$(1)/results/asap7/$(1)/$(or $(PLF_FINAL_VARIANT_$(1)),base)/$(CHECKS_STAGE).odb)
checks_openroad = openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit

include tb/fourstate/fourstate.mk

# Run one check with its output shown and kept in a log, and pass its exit
# status on. The status file is removed first, so that a run that dies
# before writing it fails.
checks_run = @mkdir -p $(CHECKS_DIR); rm -f $(CHECKS_DIR)/$(1).status; \
  { $(2); echo $$? > $(CHECKS_DIR)/$(1).status; } 2>&1 | tee $(CHECKS_DIR)/$(1).log; \
  test "$$(cat $(CHECKS_DIR)/$(1).status 2>/dev/null)" = 0

.PHONY: checks checks-bad-inputs check-channels

check-utilization-%:
	$(call checks_run,utilization-$*,PLF_CHECK_LEVEL=$* PLF_CHECK_ODB=$(call checks_odb,$*) \
	  $(checks_openroad) scripts/utilization.tcl)

check-slvt-%:
	$(call checks_run,slvt-$*,PLF_CHECK_LEVEL=$* PLF_CHECK_ODB=$(call checks_odb,$*) \
	  $(checks_openroad) scripts/slvt_share.tcl)

check-channels:
	$(call checks_run,channels,PLF_CHECK_ODB=$(call checks_odb,plf) $(checks_openroad) scripts/channels.tcl)

# The top's drop with each partition's current spread along its supply pins,
# cut at the pitch of the partition's own M5 straps (1.8 um), where its grid
# feeds the M6 straps that are its pins. It stands in for sign-off's drop
# analysis, which puts each pin's share of a partition's current on one node.
# It reads the instance powers of the top's sign-off run.
IR_SPREAD_SEGMENT ?= 1.8
check-ir-plf:
	$(call checks_run,ir-plf,scripts/ir_spread.sh $(call checks_odb,plf) $(IR_SPREAD_SEGMENT) $(CHECKS_DIR)/ir-plf)

# Every check, each run even when an earlier one fails
CHECKS := check-utilization-plf_slice check-utilization-plf_pruner check-channels \
  check-slvt-plf_slice check-slvt-plf_pruner check-slvt-plf check-ir-plf fourstate fourstate-elaborated

checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAILED:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# Each check seen to fail on bad inputs
checks-bad-inputs:
	@failed=""; \
	for level in plf_slice plf_pruner; do \
	  PLF_CHECKS_OUT=$(CHECKS_DIR) tests/cases/utilization_bad_inputs.sh $$level $(call checks_odb,$$level) \
	    || failed="$$failed utilization-$$level"; \
	done; \
	PLF_CHECKS_OUT=$(CHECKS_DIR) tests/cases/slvt_bad_inputs.sh plf_slice $(call checks_odb,plf_slice) || failed="$$failed slvt"; \
	PLF_CHECKS_OUT=$(CHECKS_DIR) tests/cases/channels_bad_inputs.sh $(call checks_odb,plf) || failed="$$failed channels"; \
	PLF_CHECKS_OUT=$(CHECKS_DIR) tests/cases/fourstate_bad_model.sh || failed="$$failed fourstate"; \
	PLF_CHECKS_OUT=$(CHECKS_DIR) tests/cases/ir_spread_bad_inputs.sh $(call checks_odb,plf) || failed="$$failed ir"; \
	if [ -n "$$failed" ]; then echo "checks-bad-inputs: MISSED:$$failed"; exit 1; fi; \
	echo "checks-bad-inputs: every check failed on its bad inputs"
