# ============================================================================
# eqcheck.mk
# Equivalence of the synthesised and placed netlists to the RTL
# ============================================================================
# Included after tools/tools.mk (synthesis rule, synth_libs, design_json,
# synth_blackboxes) and flow/flow.mk (layout rule of 3_place.odb, which also
# writes 3_place.v).
#
#   eq-synth-<rev>-<level>  1_synth.v against the RTL
#   eq-place-<rev>-<level>  3_place.v (scan stitched) against the RTL, with
#                           scan_en held at 0 and the scan outputs taken off
#                           the reference and off a copy of the netlist
#   eq-fault-<rev>-<level>  1_synth.v with one gate changed
#                           (tests/faults/netlist_gate_fault.py): passes only
#                           if eq-synth fails on it with "not equivalent"
#   eq-state-fault-<rev>-<level>
#                           1_synth.v and 3_place.v, each with the D pin of
#                           one register moved to the D net of another
#                           (tests/faults/netlist_state_fault.py), so that
#                           the difference reaches an output only cycles
#                           later: passes only if the synthesised and the
#                           placed check each fail with "not equivalent"
#
# Each eq-synth and eq-place target exits with eqcheck's own status (only 0
# passes); see tools/eqcheck_run.sh. The targets are phony, so that a failed
# check fails again on every call. EQ_NETLIST replaces the candidate of a
# call, EQ_DIR the folder of the checks.

EQ_DIR      ?= $(BUILD)/eq
EQ_WALL_S   ?= 1800
EQ_THREADS  ?= 4
EQ_SCAN_OUT ?= scan_out
EQ_SCAN_EN  ?= scan_en
EQ_NETLIST  ?=
# Register of the state fault of each level; empty: the script's own choice.
# Bit 29 of the high half of a miss-buffer record is record bit 157, which
# reaches out_data through the data SRAM and the dispatch queue.
EQ_STATE_REGISTER_ccsc_bank  ?= u_miss.g_entry[0].record_high_q[29]
EQ_STATE_REGISTER_ccsc_sched ?=
EQ_STATE_REGISTER_ccsc_top   ?=

# Environment of one check: revision, level, netlist, stage
define eq_env
EQ_TOP=$(2) \
EQ_DESIGN=$(call design_json,$(1),$(2)) \
EQ_FILES=$(BUILD)/$(1)/$(2)/synth.files \
EQ_BLACKBOXES="$(call synth_blackboxes,$(2))" \
EQ_LIBS="$(call synth_libs)" \
EQ_NETLIST=$(or $(EQ_NETLIST),$(3)) \
EQ_STAGES=$(BUILD)/$(1)/$(2)/synth_stages \
EQ_WORK=$(EQ_DIR)/$(1)/$(2)/$(4) \
EQ_WALL_S=$(EQ_WALL_S) \
EQ_THREADS=$(EQ_THREADS) \
EQ_GATESYN="$(GATESYN)" \
EQ_EQCHECK="$(EQCHECK)"
endef

define eq_rules
eq-synth-$(1)-$(2): $(BUILD)/$(1)/$(2)/1_synth.v FORCE
	@$$(call eq_env,$(1),$(2),$(BUILD)/$(1)/$(2)/1_synth.v,synth) \
	  bash tools/eqcheck_run.sh

eq-place-$(1)-$(2): $(BUILD)/$(1)/$(2)/3_place.odb FORCE
	@$$(call eq_env,$(1),$(2),$(BUILD)/$(1)/$(2)/3_place.v,place) \
	  EQ_SCAN_OUT="$(EQ_SCAN_OUT)" EQ_SCAN_EN=$(EQ_SCAN_EN) \
	  bash tools/eqcheck_run.sh

eq-fault-$(1)-$(2): $(BUILD)/$(1)/$(2)/1_synth.v FORCE
	@python3 tests/faults/netlist_gate_fault.py $(BUILD)/$(1)/$(2)/1_synth.v $(EQ_DIR)/faults/$(1)/$(2)/1_synth.v
	@rm -f $(EQ_DIR)/faults/$(1)/$(2)/synth/status
	@if $(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) eq-synth-$(1)-$(2) \
	      EQ_NETLIST=$(EQ_DIR)/faults/$(1)/$(2)/1_synth.v EQ_DIR=$(EQ_DIR)/faults; then \
	  echo "eq-fault $(1) $(2): MISSED: the check passed a changed netlist"; exit 1; \
	fi; \
	status=$$$$(cat $(EQ_DIR)/faults/$(1)/$(2)/synth/status 2>/dev/null); \
	if [ "$$$$status" = 1 ]; then \
	  echo "eq-fault $(1) $(2): caught: the check failed with 'not equivalent' (exit 1)"; \
	else \
	  echo "eq-fault $(1) $(2): MISSED: the check failed, but not with 'not equivalent' (exit $$$${status:-none})"; exit 1; \
	fi

# The checks run one after the other through eqcheck_run.sh, each in its own
# folder; the fault copies lie in $(EQ_DIR)/state-faults/<rev>/<level>/.
eq-state-fault-$(1)-$(2): $(BUILD)/$(1)/$(2)/1_synth.v $(BUILD)/$(1)/$(2)/3_place.odb FORCE
	@python3 tests/faults/netlist_state_fault.py $(BUILD)/$(1)/$(2)/1_synth.v \
	  $(EQ_DIR)/state-faults/$(1)/$(2)/1_synth.v $(if $(EQ_STATE_REGISTER_$(2)),'$(EQ_STATE_REGISTER_$(2))')
	@python3 tests/faults/netlist_state_fault.py $(BUILD)/$(1)/$(2)/3_place.v \
	  $(EQ_DIR)/state-faults/$(1)/$(2)/3_place.v $(if $(EQ_STATE_REGISTER_$(2)),'$(EQ_STATE_REGISTER_$(2))')
	@$$(call eq_env,$(1),$(2),,state-fault-synth) \
	  EQ_NETLIST=$(EQ_DIR)/state-faults/$(1)/$(2)/1_synth.v \
	  bash tools/eqcheck_run.sh; \
	synth_status=$$$$?; \
	$$(call eq_env,$(1),$(2),,state-fault-place) \
	  EQ_NETLIST=$(EQ_DIR)/state-faults/$(1)/$(2)/3_place.v \
	  EQ_SCAN_OUT="$(EQ_SCAN_OUT)" EQ_SCAN_EN=$(EQ_SCAN_EN) \
	  bash tools/eqcheck_run.sh; \
	place_status=$$$$?; \
	if [ $$$$synth_status = 1 ] && [ $$$$place_status = 1 ]; then \
	  echo "eq-state-fault $(1) $(2): caught: both checks failed with 'not equivalent' (exit 1)"; \
	else \
	  echo "eq-state-fault $(1) $(2): MISSED: exit $$$$synth_status on 1_synth.v and $$$$place_status on 3_place.v, where only 1 ('not equivalent') counts"; exit 1; \
	fi
endef

EQ_REVS   := base final
EQ_LEVELS := ccsc_sched ccsc_bank ccsc_top

$(foreach rev,$(EQ_REVS),$(foreach level,$(EQ_LEVELS),$(eval $(call eq_rules,$(rev),$(level)))))

.PHONY: FORCE eq-synth-all eq-place-all \
  $(foreach rev,$(EQ_REVS),$(foreach level,$(EQ_LEVELS),eq-synth-$(rev)-$(level) eq-place-$(rev)-$(level) eq-fault-$(rev)-$(level) eq-state-fault-$(rev)-$(level)))

eq-synth-all: $(foreach rev,$(EQ_REVS),$(foreach level,$(EQ_LEVELS),eq-synth-$(rev)-$(level)))
eq-place-all: $(foreach rev,$(EQ_REVS),$(foreach level,$(EQ_LEVELS),eq-place-$(rev)-$(level)))
