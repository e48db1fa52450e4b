# Flat timing, trial timing and clock report

SHELL := /bin/bash
PLF_TIMING_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

# Levels as signoff writes them: build/signoff/LEVEL-VARIANT
PLF_TIMING_LEVELS_DIR ?= build/signoff
PLF_TIMING_VARIANT ?= base
PLF_TIMING_CHECKS = build/checks
PLF_TIMING_THREADS = 4
PLF_TIMING_MACROS = fakeram7_256x32 fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64
PLF_TRIAL_PERIOD = 961.5

# Liberty of the corner in shell variable $corner (slow, fast or typ): the
# kit's cells as the flow names them for its threshold voltages, then the
# SRAMs' typical views
plf_timing_liberty = "$$($(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PLF_TIMING_ROOT)/flow/plf_slice/config.mk \
  print-$$(echo $$corner | sed 's/^slow$$/WC/; s/^fast$$/BC/; s/^typ$$/TC/')_NLDM_LIB_FILES \
  | sed -n 's/^[A-Z]*_NLDM_LIB_FILES: //p') \
  $(foreach macro,$(PLF_TIMING_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)"

# Run a script in sta with its settings, keep its log and show its progress
# lines. The script exits with 1 on an error and with 2 on negative slack.
plf_timing_run = mkdir -p $(dir $(2)); \
  env $(3) PLF_LIBERTY=$(plf_timing_liberty) \
    PLF_LEVELS_DIR=$(PLF_TIMING_LEVELS_DIR) PLF_VARIANT=$(PLF_TIMING_VARIANT) \
    sta -no_splash -threads $(PLF_TIMING_THREADS) -exit $(PLF_TIMING_ROOT)/scripts/$(1) 2>&1 \
    | tee $(2) | grep --line-buffered -E '^(flat_timing|clock_report):'; \
  status=$${PIPESTATUS[0]}

.PHONY: flat-timing trial-timing clock-report

# Time the top flat with the partitions' netlists, at both corners in both
# modes, one session a corner
PLF_FLAT = $(PLF_TIMING_CHECKS)/flat_timing

flat-timing:
	@failed=0; \
	for corner in slow fast; do \
	  $(call plf_timing_run,flat_timing.tcl,$(PLF_FLAT)/plf.$$corner.log, \
	    PLF_CORNER=$$corner PLF_REPORT=$(PLF_FLAT)/plf.$$corner.txt); \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	echo "flat-timing: $$( [ $$failed -eq 0 ] && echo PASS || echo FAIL ), reports in $(PLF_FLAT)"; \
	exit $$failed

# Time each partition alone with its own constraints, and the top flat, at
# the ECO revision's period, slow corner, functional mode. The table counts
# the failing setup endpoints of each level. The top's constraints take the
# period from PERIOD and the partitions' from PLF_PERIOD, so both are set.
PLF_TRIAL = $(PLF_TIMING_CHECKS)/trial_timing
plf_trial_row = printf '%-12s %-6s %10s %12s %8s %10s\n'

trial-timing:
	@corner=slow; \
	for level in plf_slice plf_pruner plf; do \
	  $(call plf_timing_run,flat_timing.tcl,$(PLF_TRIAL)/$$level.log, \
	    PLF_LEVEL=$$level PLF_CORNER=$$corner PLF_MODES=func PLF_PERIOD=$(PLF_TRIAL_PERIOD) \
	    PERIOD=$(PLF_TRIAL_PERIOD) PLF_REPORT=$(PLF_TRIAL)/$$level.txt); \
	  if [ $$status -ne 0 ] && [ $$status -ne 2 ]; then \
	    echo "trial-timing: FAIL: $$level was not timed (exit $$status), log in $(PLF_TRIAL)/$$level.log"; exit 1; \
	  fi; \
	done; \
	( echo "Setup at $(PLF_TRIAL_PERIOD) ps, slow corner, functional mode, written by make trial-timing"; \
	  echo "(scripts/flat_timing.tcl). Slacks in ps. A flat row counts the endpoints in one"; \
	  echo "instance, and the row plf those of the top's own logic."; echo; \
	  $(plf_trial_row) level timed WNS TNS failing endpoints; \
	  for level in plf_slice plf_pruner; do \
	    row=$$(awk '$$1 == "all" { print $$2, $$3, $$4, $$8 }' $(PLF_TRIAL)/$$level.txt); \
	    [ -n "$$row" ] || exit 1; \
	    $(plf_trial_row) $$level alone $$row; \
	  done; \
	  rows=0; \
	  while read -r name wns tns failing endpoints; do \
	    $(plf_trial_row) $$name flat $$wns $$tns $$failing $$endpoints; rows=$$((rows + 1)); \
	  done < <(awk '$$1 ~ /^(top|u_slice[0-3]|u_pruner|all)$$/ { print ($$1 == "top" ? "plf" : $$1), $$2, $$3, $$4, $$8 }' \
	    $(PLF_TRIAL)/plf.txt); \
	  [ $$rows -eq 7 ] \
	) > $(PLF_TRIAL)/table.txt || { echo "trial-timing: FAIL: a level's report lacks its table"; exit 1; }; \
	cat $(PLF_TRIAL)/table.txt

# Report the arrival of clk at the registers of each level, flat, at both corners
PLF_CLOCKS = $(PLF_TIMING_CHECKS)/clock_report

clock-report:
	@failed=0; \
	for corner in slow fast; do \
	  $(call plf_timing_run,clock_report.tcl,$(PLF_CLOCKS)/plf.$$corner.log, \
	    PLF_CORNER=$$corner PLF_REPORT=$(PLF_CLOCKS)/plf.$$corner.txt); \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	[ $$failed -ne 0 ] || cat $(PLF_CLOCKS)/plf.slow.txt $(PLF_CLOCKS)/plf.fast.txt; \
	echo "clock-report: $$( [ $$failed -eq 0 ] && echo done || echo FAIL ), reports in $(PLF_CLOCKS)"; \
	exit $$failed
