# ============================================================================
# model.mk
# Murphi checks of the link protocol and bank pipeline
# ============================================================================

MODEL_DIR     := model
MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300

# ----------------------------------------------------------------------------
# Checked sizes
# ----------------------------------------------------------------------------

# The link model runs at two sizes, because three requests and two resets
# together take far longer than the five-minute limit.
MODEL_RUNS := link_resets link_credits bank_pipeline

link_resets_SOURCE    := link
link_resets_SIZES     := REQUESTS=2 MAX_RESETS=2
link_credits_SOURCE   := link
link_credits_SIZES    := REQUESTS=3 MAX_RESETS=0
bank_pipeline_SOURCE  := bank_pipeline
bank_pipeline_SIZES   :=

# ----------------------------------------------------------------------------
# Rumur
# ----------------------------------------------------------------------------

RUMUR ?= rumur

.PHONY: model-tools
model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# Each size is written as its own copy of the model with the constants set,
# then generated, compiled and run. A run that ends without "No error found"
# fails, and so does one that reaches the time limit.
define model_run
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$$($(1)_SOURCE).m | model-tools
	@mkdir -p $(MODEL_BUILD)
	@cp $$< $$@
	@for size in $$($(1)_SIZES); do \
	  name=$$$${size%%=*}; value=$$$${size#*=}; \
	  grep -q "^  $$$$name *: " $$@ || { echo "model: no constant $$$$name in $$<"; exit 1; }; \
	  sed -i "s/^  $$$$name *: .*;/  $$$$name : $$$$value;/" $$@; \
	done

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$@.c $$<
	cc -O2 -mcx16 -o $$@ $$@.c -lpthread

.PHONY: model-$(1)
model-$(1): $(MODEL_BUILD)/$(1)
	@echo "model: $(1) ($$($(1)_SOURCE).m $$($(1)_SIZES))"
	@start=$$$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$$$?; end=$$$$(date +%s); \
	grep -A2 "error trace for" $(MODEL_BUILD)/$(1).log || true; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).log || true; \
	echo "model: $(1) took $$$$((end - start)) s, exit $$$$status"; \
	if [ $$$$status -eq 124 ]; then echo "model: $(1) FAILED (time limit $(MODEL_LIMIT) s)"; exit 1; fi; \
	if [ $$$$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	  echo "model: $(1) FAILED (see $(MODEL_BUILD)/$(1).log)"; exit 1; fi; \
	echo "model: $(1) passed"
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))

.PHONY: model
model: $(addprefix model-,$(MODEL_RUNS))
