# Nasturtium-PLF build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := plf_slice plf_pruner plf

help:
	@echo "make model        protocol models (rumur)"
	@echo "make bench        testbench runs on the RTL (Verilator)"
	@echo "make ci           the checks that CI runs"
	@echo "make place-LEVEL  synthesis through placement of one level ($(LEVELS))"

-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/top.mk

.PHONY: help ci ci-signoff ci-early

# Sign-off groups that need only the sources
ci-signoff:
	signoff run signoff/plf.toml --only lock,design,bench --out build/signoff/ci-plf

ci: ci-signoff
