# ============================================================================
# model.mk
# Murphi checks of the link, bank pipeline and lane search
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
MODEL_RUNS := link_resets link_credits bank_pipeline \
              lane_search_4 lane_search_7 lane_search_8 \
              lane_search_copy_7 lane_search_copy_8

link_resets_SOURCE    := link
link_resets_SIZES     := REQUESTS=2 MAX_RESETS=2
link_credits_SOURCE   := link
link_credits_SIZES    := REQUESTS=3 MAX_RESETS=0
bank_pipeline_SOURCE  := bank_pipeline
bank_pipeline_SIZES   :=

# The copy runs leave out the long gap, which doubles their states and is
# checked without copies. At a spacing of 7 a stop on a copy can cost two
# IDLE intervals. The copy run at 4 takes about 200 s, too close to the
# limit, and is run by hand.
lane_search_4_SOURCE       := lane_search
lane_search_4_SIZES        := RULES=1 SPACING=4 GAP=12
lane_search_7_SOURCE       := lane_search
lane_search_7_SIZES        := RULES=1 SPACING=7 GAP=12
lane_search_8_SOURCE       := lane_search
lane_search_8_SIZES        := RULES=1 SPACING=8 GAP=12
lane_search_copy_7_SOURCE  := lane_search
lane_search_copy_7_SIZES   := RULES=1 SPACING=7 GAP=7 COPIES=1 RECOVERY=true COPY_WAIT=2
lane_search_copy_8_SOURCE  := lane_search
lane_search_copy_8_SIZES   := RULES=1 SPACING=8 GAP=8 COPIES=1 RECOVERY=true

# The released search must fail each of these with the named check, so that
# the checks are seen to catch design review V4 and finding L2. The copy
# alignment comes a few cycles into a search, well before the late alignment
# of V4, so the checker meets it first.
MODEL_FAILS := lane_search_released_4 lane_search_released_7 \
               lane_search_released_8 lane_search_released_copy

lane_search_released_4_SOURCE     := lane_search
lane_search_released_4_SIZES      := RULES=0 SPACING=4 GAP=12
lane_search_released_4_EXPECT     := search misses its reference IDLE
lane_search_released_7_SOURCE     := lane_search
lane_search_released_7_SIZES      := RULES=0 SPACING=7 GAP=12
lane_search_released_7_EXPECT     := search misses its reference IDLE
lane_search_released_8_SOURCE     := lane_search
lane_search_released_8_SIZES      := RULES=0 SPACING=8 GAP=12
lane_search_released_8_EXPECT     := search misses its reference IDLE
lane_search_released_copy_SOURCE  := lane_search
lane_search_released_copy_SIZES   := RULES=0 SPACING=8 GAP=8 COPIES=1
lane_search_released_copy_EXPECT  := aligned on a marker copy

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
# then generated and compiled.
define model_build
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
endef

# A run that ends without "No error found" fails, and so does one that
# reaches the time limit.
define model_run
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

# A run that must fail passes only when the checker stops on the expected
# check within the time limit.
define model_fail
.PHONY: model-$(1)
model-$(1): $(MODEL_BUILD)/$(1)
	@echo "model: $(1) ($$($(1)_SOURCE).m $$($(1)_SIZES)), expected to fail"
	@start=$$$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$$$?; end=$$$$(date +%s); \
	grep -A2 "error trace for" $(MODEL_BUILD)/$(1).log || true; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).log || true; \
	echo "model: $(1) took $$$$((end - start)) s, exit $$$$status"; \
	if [ $$$$status -eq 124 ]; then echo "model: $(1) FAILED (time limit $(MODEL_LIMIT) s)"; exit 1; fi; \
	if ! grep -q "$$($(1)_EXPECT)" $(MODEL_BUILD)/$(1).log; then \
	  echo "model: $(1) FAILED (no \"$$($(1)_EXPECT)\", see $(MODEL_BUILD)/$(1).log)"; exit 1; fi; \
	echo "model: $(1) failed as expected"
endef

$(foreach run,$(MODEL_RUNS) $(MODEL_FAILS),$(eval $(call model_build,$(run))))
$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))
$(foreach run,$(MODEL_FAILS),$(eval $(call model_fail,$(run))))

.PHONY: model
model: $(addprefix model-,$(MODEL_RUNS))

.PHONY: model-lane-search-released
model-lane-search-released: $(addprefix model-,$(MODEL_FAILS))
