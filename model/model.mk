# Link protocol models, run outside CI: make model, make model-selftest

MODEL_SRC := model
MODEL_OUT := build/model
MODEL_CASES := tests/cases/model_variants.txt
MODEL_NAMES := link_messages sequencer_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# A finished pipeline run idles in one state, which the default deadlock
# check reports as stuttering. Progress is checked by the liveness
# properties instead, so only a state with no rule at all is a deadlock.
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection stuck

.PHONY: model model-selftest model-tools

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler"; exit 1; }

$(MODEL_OUT)/%: $(MODEL_SRC)/%.m | model-tools
	@mkdir -p $(MODEL_OUT)
	$(MODEL_RUMUR) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

model: $(addprefix $(MODEL_OUT)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -E 'states, .* rules fired' $(MODEL_OUT)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 124 ]; then \
	    echo "FAIL $$name: did not finish in $(MODEL_TIMEOUT) s"; status=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$$name.log; then \
	    echo "FAIL $$name: $$summary (wall $$seconds s)"; \
	    grep -A3 -E 'error trace for|not hit|violated' $(MODEL_OUT)/$$name.log | head -8; \
	    status=1; \
	  else \
	    echo "PASS $$name: $$summary (wall $$seconds s)"; \
	  fi; \
	done; \
	exit $$status

# Every known-bad variant must be caught, and with its own message
model-selftest: | model-tools
	@test -f $(MODEL_CASES) || { echo "model-selftest: $(MODEL_CASES) missing"; exit 1; }
	@mkdir -p $(MODEL_OUT)/selftest
	@status=0; \
	grep -v '^#' $(MODEL_CASES) | while IFS='|' read -r name variant rule message; do \
	  name=$$(echo $$name); variant=$$(echo $$variant); rule=$$(echo $$rule); \
	  message=$$(echo "$$message" | sed 's/^ *//;s/ *$$//'); \
	  base=$(MODEL_OUT)/selftest/$${name}_v$$variant; \
	  sed "s/^  VARIANT : 0;/  VARIANT : $$variant;/" $(MODEL_SRC)/$$name.m > $$base.m; \
	  grep -q "^  VARIANT : $$variant;" $$base.m || { echo "FAIL $$name $$variant: VARIANT not set"; exit 1; }; \
	  $(MODEL_RUMUR) --quiet --output $$base.c $$base.m && cc -O2 -mcx16 -o $$base $$base.c -lpthread || { echo "FAIL $$name $$variant: build"; exit 1; }; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -qF "$$message" $$base.log; then \
	    echo "caught $$name $$variant ($$rule): $$message"; \
	  else \
	    echo "FAIL $$name $$variant ($$rule): exit $$rc, expected $$message"; exit 1; \
	  fi; \
	done || status=1; \
	exit $$status
