# ============================================================================
# change1.mk
# Patched copy of change 1 and its bench fault test
# ============================================================================
# Change 1 (empty RTT history slots, final revision) is eco/change1.patch,
# applied to a copy so that the checkout keeps release 1.0:
#
#   make change1-src          $(CHANGE1_SRC): copies of rtl/, tb/ and designs/
#                             with the patch applied, and the copy's design
#                             descriptions (eco/change1_designs.py):
#                               designs/ccsc_bank-final.json
#                               designs/ccsc_top-final.json
#                               designs/ccsc_bank-final-release_rtl.json
#                             the last with release 1.0's RTT unit
#   make change1-bench-fault  the patched bench on release 1.0's RTT unit;
#                             passes only when the bench fails, and fails
#                             only on the RTT field, disp_data[31:0]
#   make change1-bench-fault-entries
#                             the same on the patched RTL with dispatch FIFO
#                             entries that load release 1.0's field
#                             (tests/faults/change1_entry_fault.py): the
#                             bench's records with empty slots pass through
#                             the entries, not only the head
#
# The copy is made again only when the content of its inputs changes: the
# key holds their checksums and is rewritten only when they differ. The
# simulator's commands are in tools/change1_sim.mk.

CHANGE1_SRC     ?= $(BUILD)/change1/src
CHANGE1_PATCH   := eco/change1.patch
CHANGE1_DESIGNS := eco/change1_designs.py
CHANGE1_FOLDERS := rtl tb designs
CHANGE1_STAMP   := $(CHANGE1_SRC)/change1.applied

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(BUILD)/change1/src.key: FORCE
	@mkdir -p $(dir $@)
	@{ echo "folders $(CHANGE1_FOLDERS)"; \
	   sha256sum $(CHANGE1_PATCH) $(CHANGE1_DESIGNS) eco/change1.mk \
	     $$(find $(CHANGE1_FOLDERS) -type f | LC_ALL=C sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key changed: $@"; fi

$(CHANGE1_STAMP): $(BUILD)/change1/src.key
	@rm -rf $(CHANGE1_SRC)
	@mkdir -p $(CHANGE1_SRC)
	@cp -r $(CHANGE1_FOLDERS) $(CHANGE1_SRC)/
	@cd $(CHANGE1_SRC) && patch -p1 --dry-run --fuzz=0 < $(abspath $(CHANGE1_PATCH)) > patch.dry 2>&1 \
	  || { cat patch.dry; echo "change1-src: $(CHANGE1_PATCH) does not apply cleanly to this checkout"; exit 1; }
	@if grep -v '^checking file ' $(CHANGE1_SRC)/patch.dry | grep -q .; then \
	  cat $(CHANGE1_SRC)/patch.dry; echo "change1-src: $(CHANGE1_PATCH) applies only with offsets or messages"; exit 1; fi
	@cd $(CHANGE1_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(abspath $(CHANGE1_PATCH)) > patch.log 2>&1 \
	  || { cat patch.log; echo "change1-src: $(CHANGE1_PATCH) failed"; exit 1; }
	@if find $(CHANGE1_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "change1-src: rejected hunks"; exit 1; fi
	python3 $(CHANGE1_DESIGNS) designs $(CHANGE1_SRC) $(CHANGE1_SRC)/designs $(CHANGE1_FOLDERS)
	@for design in $(CHANGE1_SRC)/designs/ccsc_bank-final.json $(CHANGE1_SRC)/designs/ccsc_top-final.json \
	               $(CHANGE1_SRC)/designs/ccsc_bank-final-release_rtl.json; do \
	  python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	    missing = [p for p in d["files"] + d["bench"]["files"] if not os.path.isfile(p)]; \
	    sys.exit("change1-src: %s names missing files: %s" % (sys.argv[1], " ".join(missing)) if missing else 0)' $$design \
	  || exit 1; done
	@touch $@
	@echo "change1-src: $(CHANGE1_PATCH) applied in $(CHANGE1_SRC)"

.PHONY: change1-src change1-bench-fault change1-bench-fault-entries

change1-src: $(CHANGE1_STAMP)

# ----------------------------------------------------------------------------
# Bench fault test: the patched bench must fail on release 1.0's RTT unit,
# and only on the RTT field. The run is phony, so it is made on every call.
# ----------------------------------------------------------------------------

CHANGE1_FAULT_DIR  ?= $(BUILD)/change1/bench-fault
CHANGE1_FAULT_ARGS ?= +test=empty_slots

change1-bench-fault: $(CHANGE1_STAMP)
	@mkdir -p $(CHANGE1_FAULT_DIR)
	@$(call change1_sim,$(CHANGE1_SRC)/designs/ccsc_bank-final-release_rtl.json,$(CHANGE1_FAULT_DIR),$(CHANGE1_FAULT_ARGS))
	@python3 tests/faults/change1_bench_fault.py $(CHANGE1_FAULT_DIR)/sim.log

CHANGE1_ENTRY_DIR ?= $(BUILD)/change1/bench-fault-entries

change1-bench-fault-entries: $(CHANGE1_STAMP)
	@mkdir -p $(CHANGE1_ENTRY_DIR)
	@python3 tests/faults/change1_entry_fault.py $(CHANGE1_SRC) rtl/final/ccsc_bank_rtt.v $(CHANGE1_ENTRY_DIR)/src
	@$(call change1_sim,$(CHANGE1_ENTRY_DIR)/src/ccsc_bank-final-entry_fault.json,$(CHANGE1_ENTRY_DIR),$(CHANGE1_FAULT_ARGS))
	@python3 tests/faults/change1_bench_fault.py $(CHANGE1_ENTRY_DIR)/sim.log
