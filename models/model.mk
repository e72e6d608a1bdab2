# ============================================================================
# model.mk    Protocol model checks with rumur
# ============================================================================

MODEL_SRC     ?= models
MODEL_OUT     ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 1200

MODEL_NAMES     := $(basename $(notdir $(wildcard $(MODEL_SRC)/*.m)))
MODEL_VERIFIERS := $(addprefix $(MODEL_OUT)/,$(MODEL_NAMES))

.PHONY: model model-tools

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# The verifiers run one after the other, so that no more than MODEL_THREADS
# threads are ever busy, whatever -j make was given.
model: $(MODEL_VERIFIERS)
	@passed=0; failed=0; \
	for verifier in $(MODEL_VERIFIERS); do \
	  log=$$verifier.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) ./$$verifier > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states' $$log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "FAIL  $$verifier  ran past $(MODEL_TIMEOUT) s"; failed=$$((failed + 1)); \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "FAIL  $$verifier  ($$log)"; \
	    grep -A2 'error trace for the error' $$log | tail -1; \
	    grep 'not hit' $$log; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "PASS  $$verifier  $$states, $$seconds s"; passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "model: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

model-tools:
	@mkdir -p $(MODEL_OUT)
	@command -v rumur > /dev/null 2>&1 || { \
	  echo "model: rumur is missing, installing the rumur package"; \
	  { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur; } \
	    > $(MODEL_OUT)/apt.log 2>&1; }
	@command -v rumur > /dev/null 2>&1 || { \
	  echo "model: rumur could not be installed, see $(MODEL_OUT)/apt.log" >&2; exit 1; }

$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m | model-tools
	rumur --threads $(MODEL_THREADS) --output $@ $<

# Never -march=native: the verifier must run on every machine of the project.
$(MODEL_VERIFIERS): $(MODEL_OUT)/%: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
