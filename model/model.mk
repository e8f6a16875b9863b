# ----------------------------------------------------------------------------
# model.mk : Murphi protocol models, checked with rumur
# ----------------------------------------------------------------------------

MODEL_BUILD   ?= build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_CC      ?= cc

MURPHI_MODELS := lifecycle refcnt
MURPHI_CASES  := $(basename $(notdir $(wildcard tests/cases/murphi/*.sed)))

RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off
MODEL_CFLAGS  := -O2 -mcx16

MODEL_STEPS   := $(foreach name,$(MURPHI_MODELS),$(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name).verifier) \
                 $(foreach name,$(MURPHI_CASES),$(MODEL_BUILD)/cases/$(name).m $(MODEL_BUILD)/cases/$(name).c \
                   $(MODEL_BUILD)/cases/$(name).verifier)

.PHONY: model
.SECONDARY: $(MODEL_STEPS)

model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.pass) $(MURPHI_CASES:%=$(MODEL_BUILD)/cases/%.fail)

# ============================================================================
# Models that must pass
# ============================================================================

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	grep -v "^	 thread" $(MODEL_BUILD)/$*.log | grep -A3 -E "error trace for|^Status" ; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q "No error found" $(MODEL_BUILD)/$*.log
	@touch $@

# ============================================================================
# Counterexamples that must still fail
# ============================================================================

# Each case is a sed script on one model. Its header names the model and a
# line of the expected error, so a case that fails for another reason (or
# passes) stops the target.
$(MODEL_BUILD)/cases/%.m: tests/cases/murphi/%.sed $(MURPHI_MODELS:%=model/murphi/%.m)
	@mkdir -p $(@D)
	model=$$(sed -n 's/^# model: *//p' $<); \
	sed -f $< model/murphi/$$model.m > $@; \
	! cmp -s $@ model/murphi/$$model.m

$(MODEL_BUILD)/cases/%.c: $(MODEL_BUILD)/cases/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/cases/%.fail: $(MODEL_BUILD)/cases/%.verifier tests/cases/murphi/%.sed
	@rm -f $@
	@expect=$$(sed -n 's/^# expect: *//p' tests/cases/murphi/$*.sed); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/cases/$*.log 2>&1; status=$$?; \
	echo "$*: exit $$status, expected error: $$expect"; \
	test $$status -eq 1 && grep -q -F "$$expect" $(MODEL_BUILD)/cases/$*.log
	@touch $@
