# Scan shift simulation

SCAN_DIR := build/scan

# Final netlist of each level. The sign-off copies
# (build/signoff/LEVEL-base/layout/final.v) may be named instead.
SCAN_NETLIST_plf_slice ?= build/plf_slice/results/asap7/plf_slice/$(or $(PLF_FINAL_VARIANT_plf_slice),base)/6_final.v
SCAN_NETLIST_plf_pruner ?= build/plf_pruner/results/asap7/plf_pruner/$(or $(PLF_FINAL_VARIANT_plf_pruner),base)/6_final.v
SCAN_NETLIST_plf ?= build/plf/results/asap7/plf/$(or $(PLF_FINAL_VARIANT_plf),base)/6_final.v

# The top is simulated with its partitions' netlists
SCAN_NETLISTS_plf_slice = $(SCAN_NETLIST_plf_slice)
SCAN_NETLISTS_plf_pruner = $(SCAN_NETLIST_plf_pruner)
SCAN_NETLISTS_plf = $(SCAN_NETLIST_plf) $(SCAN_NETLIST_plf_slice) $(SCAN_NETLIST_plf_pruner)

.PHONY: shift shift-plf_slice shift-plf_pruner shift-plf shift-tests

shift: shift-plf_slice shift-plf_pruner shift-plf

shift-plf_slice shift-plf_pruner shift-plf: shift-%:
	tb/scan/shift.sh $* $(SCAN_DIR)/$* $(SCAN_NETLISTS_$*)

# The shift simulation on a cut chain and on a flop without scan enable
SCAN_TEST_LEVEL ?= plf_pruner

shift-tests:
	tests/cases/shift_broken_chain.sh $(SCAN_TEST_LEVEL) $(SCAN_DIR)/tests-$(SCAN_TEST_LEVEL) \
	  $(SCAN_NETLISTS_$(SCAN_TEST_LEVEL))
