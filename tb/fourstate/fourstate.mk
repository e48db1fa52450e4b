# Four-state simulation in Icarus

FOURSTATE_DIR ?= build/checks/fourstate
FOURSTATE_SEED ?= 1
FOURSTATE_MODELS ?= $(sort $(wildcard tb/models/*.v))
FOURSTATE_RTL := rtl/plf_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/pruner/*.sv)) $(sort $(wildcard rtl/top/*.sv))
FOURSTATE_BENCH := tb/fourstate/plf_fourstate_tb.sv
FOURSTATE_NOTE := constant selects in always_\* processes are not fully supported
FOURSTATE_MACROS := ICGx1_ASAP7_75t_R fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64

# Compile the design and the bench into $(1)/plf_fourstate.vvp. Icarus notes
# every constant select in an always_comb block as not fully supported, which
# only widens the block's sensitivity, so those notes stay in the log.
fourstate_compile = \
  if iverilog -g2012 -o $(1)/plf_fourstate.vvp -s plf_fourstate_tb $(2) $(FOURSTATE_MODELS) $(FOURSTATE_BENCH) \
    > $(1)/compile.log 2>&1; then \
    grep -v "$(FOURSTATE_NOTE)" $(1)/compile.log || true; \
    echo "fourstate: compiled, $$(grep -c "$(FOURSTATE_NOTE)" $(1)/compile.log) sensitivity notes in $(1)/compile.log"; \
  else \
    grep -v "$(FOURSTATE_NOTE)" $(1)/compile.log; \
    echo "fourstate: FAIL, Icarus did not compile the design"; exit 1; \
  fi

# Run the bench in $(1) and give the verdict
fourstate_run = \
  echo "fourstate: running seed $(FOURSTATE_SEED)"; \
  { timeout 1200 vvp -n $(1)/plf_fourstate.vvp +seed=$(FOURSTATE_SEED); \
    echo "fourstate: vvp exit $$?"; } 2>&1 | tee $(1)/run.log; \
  if grep -q "^fourstate: vvp exit 0$$" $(1)/run.log && grep -q "^FOURSTATE PASS$$" $(1)/run.log \
    && ! grep -q "FOURSTATE FAIL" $(1)/run.log; then \
    echo "fourstate: PASS"; \
  else \
    echo "fourstate: FAIL, log in $(1)/run.log"; exit 1; \
  fi

.PHONY: fourstate fourstate-elaborated

# Simulate the RTL as written
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@echo "fourstate: compiling $(words $(FOURSTATE_RTL)) RTL files with the models $(notdir $(FOURSTATE_MODELS))"
	@$(call fourstate_compile,$(FOURSTATE_DIR),$(FOURSTATE_RTL))
	@$(call fourstate_run,$(FOURSTATE_DIR))

# Simulate the design as Yosys elaborates it. Every if and case is then a
# multiplexer, which passes an unknown select on to its output where the
# RTL would take the else branch. Only unused wires are removed, so no
# unknown constant is folded away.
fourstate-elaborated:
	@mkdir -p $(FOURSTATE_DIR)-elaborated
	@echo "fourstate: elaborating the RTL with Yosys"
	@yosys -q -l $(FOURSTATE_DIR)-elaborated/yosys.log -p "read_slang --top plf --compat=vcs --ignore-assertions \
	  $(FOURSTATE_RTL) $(FOURSTATE_MODELS) $(addprefix --blackboxed-module ,$(FOURSTATE_MACROS)); \
	  hierarchy -top plf; proc; flatten; memory_collect; bwmuxmap; opt_clean; \
	  write_verilog -noattr $(FOURSTATE_DIR)-elaborated/plf_elaborated.v" \
	  || { echo "fourstate: FAIL, Yosys did not elaborate the design"; exit 1; }
	@$(call fourstate_compile,$(FOURSTATE_DIR)-elaborated,$(FOURSTATE_DIR)-elaborated/plf_elaborated.v)
	@$(call fourstate_run,$(FOURSTATE_DIR)-elaborated)
