# ============================================================================
# model.mk
# Murphi protocol models of the bank
# ============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_NAMES   := ccsc_msgs ccsc_pipe
MODEL_FAULTS  := $(basename $(notdir $(wildcard $(MODEL_DIR)/faults/*.patch)))

RUMUR         ?= rumur
RUMUR_FLAGS   := --deadlock-detection stuck --symmetry-reduction off --threads 8
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_LIMIT   := 300

.PHONY: model model-faults model-tools

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/faults

# ----------------------------------------------------------------------------
# Models: every property must hold within the time limit
# ----------------------------------------------------------------------------

# Symmetry reduction is off because it permutes flows and so breaks the
# per-flow liveness properties.
model: model-tools
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m || { echo "$$name: FAIL (rumur)"; status=1; continue; }; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || { echo "$$name: FAIL (compile)"; status=1; continue; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 124 ]; then \
	    echo "$$name: FAIL (time-out after $(MODEL_LIMIT) s)"; status=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "$$name: FAIL (exit $$rc)"; grep -E 'failed|violated|Assertion|error' $$log | head -5; status=1; \
	  else \
	    echo "$$name: PASS, $$states wall $$seconds s"; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Deliberate faults: every patched model must give its named counterexample
# ----------------------------------------------------------------------------

model-faults: model-tools
	@status=0; \
	for fault in $(MODEL_FAULTS); do \
	  case $$fault in \
	    msgs-*) base=ccsc_msgs ;; \
	    pipe-*) base=ccsc_pipe ;; \
	    *) echo "$$fault: FAIL (no model for this name)"; status=1; continue ;; \
	  esac; \
	  patch_file=$(MODEL_DIR)/faults/$$fault.patch; \
	  work=$(MODEL_BUILD)/faults/$$fault; \
	  expected=$$(sed -n '2s/^Expected counterexample: //p' $$patch_file); \
	  if [ -z "$$expected" ]; then echo "$$fault: FAIL (no expected counterexample line)"; status=1; continue; fi; \
	  cp $(MODEL_DIR)/$$base.m $$work.m; \
	  patch -s $$work.m $$patch_file || { echo "$$fault: FAIL (patch)"; status=1; continue; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$work.c $$work.m || { echo "$$fault: FAIL (rumur)"; status=1; continue; }; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$work $$work.c -lpthread || { echo "$$fault: FAIL (compile)"; status=1; continue; }; \
	  timeout $(MODEL_LIMIT) $$work > $$work.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 124 ]; then \
	    echo "$$fault: FAIL (time-out, no counterexample)"; status=1; \
	  elif [ $$rc -eq 0 ]; then \
	    echo "$$fault: FAIL (no counterexample)"; status=1; \
	  elif ! grep -q 'error(s) found' $$work.log || ! grep -qF "$$expected" $$work.log; then \
	    echo "$$fault: FAIL (exit $$rc, expected \"$$expected\")"; grep -E 'failed|violated|Assertion|error' $$work.log | head -3; status=1; \
	  else \
	    echo "$$fault: PASS, counterexample \"$$expected\" in $$(grep -c 'fired\.' $$work.log) steps"; \
	  fi; \
	done; \
	exit $$status
