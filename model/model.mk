# Protocol model checks

MODEL_DIR := build/model
MODEL_TIME_LIMIT := 300
MODEL_CC := cc -O2 -mcx16

# Build and run one model with MUTATION set to $(2), expecting $(3) in its result
define model_run
	@echo "model: $(1) mutation $(2), expecting: $(3)"
	@sed 's/^  MUTATION: 0;/  MUTATION: $(2);/' model/$(1).m > $(MODEL_DIR)/$(1)_m$(2).m
	@grep -q '^  MUTATION: $(2);' $(MODEL_DIR)/$(1)_m$(2).m || { echo "model: FAIL mutation switch not found in model/$(1).m"; exit 1; }
	@rumur --quiet $(MODEL_DIR)/$(1)_m$(2).m --output $(MODEL_DIR)/$(1)_m$(2).c
	@$(MODEL_CC) -o $(MODEL_DIR)/$(1)_m$(2) $(MODEL_DIR)/$(1)_m$(2).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1)_m$(2) > $(MODEL_DIR)/$(1)_m$(2).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$(1)_m$(2).log); \
	echo "model: $(1) mutation $(2): $${states:-no state count}, $${seconds} s, exit $${status}"; \
	if [ $$status -eq 124 ]; then echo "model: FAIL $(1) mutation $(2) ran past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ -z "$$states" ]; then echo "model: FAIL $(1) mutation $(2) gave no result"; exit 1; fi; \
	if [ "$(3)" = "No error found" ]; then \
	  grep -q 'No error found' $(MODEL_DIR)/$(1)_m$(2).log && [ $$status -eq 0 ] || { grep -A3 'error trace for' $(MODEL_DIR)/$(1)_m$(2).log; echo "model: FAIL $(1)"; exit 1; }; \
	else \
	  [ $$status -ne 0 ] && grep -A3 'error trace for' $(MODEL_DIR)/$(1)_m$(2).log | grep -qF '$(3)' || { echo "model: FAIL $(1) mutation $(2) was not caught as expected"; exit 1; }; \
	fi
	@echo "model: pass $(1) mutation $(2)"
endef

.PHONY: model model-masked

model:
	@mkdir -p $(MODEL_DIR)
	$(call model_run,plf_messages,0,No error found)
	$(call model_run,plf_pipeline,0,No error found)
	$(call model_run,plf_messages,1,stale response delivered)
	$(call model_run,plf_messages,2,stale response delivered)
	$(call model_run,plf_messages,4,live entry carries the current epoch)
	$(call model_run,plf_pipeline,2,live entry carries the current epoch)
	$(call model_run,plf_pipeline,3,live entry carries the current epoch)
	$(call model_run,plf_pipeline,5,doomed entry not valid)
	$(call model_run,plf_pipeline,7,request leaves OUT after its peer was fenced)
	@echo "model: all runs as expected"

# Removed rules that the models show to be covered by another rule
model-masked:
	@mkdir -p $(MODEL_DIR)
	$(call model_run,plf_messages,3,No error found)
	$(call model_run,plf_pipeline,1,No error found)
	$(call model_run,plf_pipeline,4,No error found)
	$(call model_run,plf_pipeline,6,No error found)
