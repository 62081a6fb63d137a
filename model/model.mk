# -----------------------------------------------------------------------------
# model.mk  Murphi model checks and the entries study
# -----------------------------------------------------------------------------

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
PYTHON        ?= python3

MODEL_FLAGS := --deadlock-detection stuck --threads $(MODEL_THREADS)

# models that must pass
MODEL_CHECKS := pfe_protocol pfe_bank_pipeline

.PHONY: model model-tool model-study

model: model-tool \
       $(foreach name,$(MODEL_CHECKS),$(MODEL_BUILD)/$(name).pass) \
       $(MODEL_BUILD)/pfe_protocol-ORIGINAL_BUSY.found \
       $(MODEL_BUILD)/pfe_protocol-ORIGINAL_RETURN.found \
       $(MODEL_BUILD)/pfe_bank_pipeline-ORIGINAL_SLOTS.found

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@$(RUMUR) --version

$(MODEL_BUILD):
	mkdir -p $@

# generate, compile and run one model
$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	$(RUMUR) $(MODEL_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -40 $(MODEL_BUILD)/$*.log; echo "model: $* failed or timed out"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "states," $(MODEL_BUILD)/$*.log
	touch $@

# The earlier rules must still give their counterexample, which the log keeps
# as the trace. Exit status 1 is the verifier's report of an error.
define model_original
$(MODEL_BUILD)/$(1)-$(2).found: $(MODEL_DIR)/$(1).m | $(MODEL_BUILD)
	sed 's/\($(2) *\): false;/\1: true;/' $$< > $(MODEL_BUILD)/$(1)-$(2).m
	grep -q '$(2) *: true;' $(MODEL_BUILD)/$(1)-$(2).m
	$(RUMUR) $(MODEL_FLAGS) --output $(MODEL_BUILD)/$(1)-$(2).c $(MODEL_BUILD)/$(1)-$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)-$(2) $(MODEL_BUILD)/$(1)-$(2).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)-$(2) > $(MODEL_BUILD)/$(1)-$(2).log 2>&1; \
	  test $$$$? -eq 1 || { echo "model: $(1) with $(2) gave no counterexample"; exit 1; }
	grep -F '$(3)' $(MODEL_BUILD)/$(1)-$(2).log
	touch $$@
endef

$(eval $(call model_original,pfe_protocol,ORIGINAL_BUSY,refusal for a bid that the bank no longer holds))
$(eval $(call model_original,pfe_protocol,ORIGINAL_RETURN,a dry slice has no credit left unannounced))
$(eval $(call model_original,pfe_bank_pipeline,ORIGINAL_SLOTS,liveness property))

# entries study of the reference model
model-study: | $(MODEL_BUILD)
	$(PYTHON) $(MODEL_DIR)/pfe_model.py study | tee $(MODEL_BUILD)/entries_study.log
