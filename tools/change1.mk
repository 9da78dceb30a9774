# ============================================================================
# change1.mk
# Change 1: synthesis of the patched bank, changed registers
# ============================================================================
# Included after tools/tools.mk (synth_libs, synth_sdc, write_if_changed)
# and tools/eqcheck.mk. Change 1 touches the final bank alone; its sources
# are the patched copy that the rule change1-src writes, whose design
# description points into the copy.
#
#   $(CHANGE1_DIR)/1_synth.v              the patched bank, synthesised with
#                                         tools/synth.tcl and the settings of
#                                         release 1.0 (synth_stages beside it)
#   $(CHANGE1_DIR)/changed_registers.txt  every register whose next state
#                                         differs between the release 1.0
#                                         netlist and the patched netlist,
#                                         from a register-by-register
#                                         equivalence search (instance
#                                         names, one a line), with a
#                                         structural cross-check beside it
#   change1-eq-synth, change1-eq-patch    proofs of the patched synthesis
#                                         and of the placed patch against
#                                         the patched RTL
#   change1-eq-start-fault                the same proof on the release 1.0
#                                         layout, which has to fail
#
# Both are redone when the content of what they read changes (keys as in
# tools.mk and flow/flow.mk), never on a date alone.

CHANGE1_SRC    ?= $(BUILD)/change1/src
CHANGE1_DESIGN ?= $(CHANGE1_SRC)/designs/ccsc_bank-final.json
CHANGE1_DIR    := $(BUILD)/change1/ccsc_bank
CHANGE1_START  := $(BUILD)/final/ccsc_bank
CHANGE1_EQ_WALL_S ?= 3600

# ----------------------------------------------------------------------------
# Synthesis of the patched bank, as tools.mk synthesises release 1.0
# ----------------------------------------------------------------------------

# The copy's stamp (rule change1-src) comes first, so that one make call
# writes the copy before it is read.
$(CHANGE1_DIR)/synth.files: $(CHANGE1_SRC)/change1.applied FORCE
	@mkdir -p $(dir $@)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(CHANGE1_DESIGN) > $@.new
	$(write_if_changed)

$(CHANGE1_DIR)/synth.key: $(CHANGE1_DIR)/synth.files FORCE
	@{ $(GATESYN) --version; \
	   echo "flavours $(SYNTH_VT)"; \
	   echo "black boxes "; \
	   sha256sum tools/synth.tcl $(call synth_sdc,ccsc_bank) $(synth_libs) $$(cat $<); } > $@.new
	$(write_if_changed)

$(CHANGE1_DIR)/1_synth.v: $(CHANGE1_DIR)/synth.key
	@mkdir -p $(CHANGE1_DIR)/logs
	@date +%s > $(CHANGE1_DIR)/logs/1_synth.start
	env -u SIGNOFF_MODE \
	  SYNTH_TOP=ccsc_bank \
	  SYNTH_RESULTS=$(CHANGE1_DIR) \
	  SYNTH_FILES=$(CHANGE1_DIR)/synth.files \
	  SYNTH_BLACKBOXES="" \
	  SYNTH_LIBS="$(synth_libs)" \
	  SYNTH_VT="$(SYNTH_VT)" \
	  SYNTH_SDC=constraints/ccsc_bank.sdc \
	  $(GATESYN) tools/synth.tcl > $(CHANGE1_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(CHANGE1_DIR)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(CHANGE1_DIR)/logs/1_synth.log
	@echo "synthesis $$(( $$(date +%s) - $$(cat $(CHANGE1_DIR)/logs/1_synth.start) ))" > $(CHANGE1_DIR)/logs/1_synth.time

$(CHANGE1_DIR)/synth_stages $(CHANGE1_DIR)/synth_registers.tsv: $(CHANGE1_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Changed registers: register-by-register equivalence of the release 1.0
# netlist with the patched netlist
# ----------------------------------------------------------------------------
# Both netlists come from the same synthesis script, which keeps every
# register under its RTL name and polarity, so registers pair by name. A
# single sweep (search: points) compares each register's next state and
# each output as functions of the paired register outputs and the inputs,
# and lists every point that differs. The patched netlist is proved equal
# to the patched RTL by change1-eq-synth. The rule fails unless every point
# is decided, the only difference found is in register data points, nothing
# is dropped or one-sided, and at least one register differs.

CHANGE1_EQ_DIR = $(CHANGE1_DIR)/eq_changed

define CHANGE1_EQ_READ
import json, sys
report, out = sys.argv[1], sys.argv[2]
def fail(text):
    print("change1 changed registers: FAIL: " + text)
    sys.exit(1)
try:
    r = json.load(open(report))
except (OSError, ValueError) as error:
    fail("no readable report: %s" % error)
counted = r.get("counted", {})
if counted.get("instances_dropped") != [0, 0] or counted.get("sinks_let_off") != 0 or counted.get("no_source_let_off") != [False, False]:
    fail("something was dropped or let off: %s" % counted)
for design in r.get("designs", []):
    points = design.get("compare_points", {})
    if points.get("one_sided") or design.get("free_variables", {}).get("one_sided"):
        fail("one-sided points or variables in %s" % design.get("inputs"))
if r.get("exit_code") == 0:
    fail("no register differs: the patch changes nothing")
reasons = r.get("reasons", [])
diagnosis = r.get("diagnosis", {})
if r.get("exit_code") != 2 or [x.get("code") for x in reasons] != ["points-left"]:
    fail("verdict %s (exit %s): %s" % (r.get("verdict"), r.get("exit_code"), r.get("why")))
if diagnosis.get("undecided") != 0:
    fail("%s points not decided" % diagnosis.get("undecided"))
objects = reasons[0].get("objects", [])
if len(objects) != reasons[0].get("objects_count") or len(objects) != diagnosis.get("failing_found"):
    fail("the list of differing points is cut short")
registers = []
for item in objects:
    kind, _, point = item.partition(" ")
    name, _, pin = point.rpartition(":")
    if kind != "differs" or pin != "data" or not name:
        fail("a difference that is no register's next state: %s" % item)
    registers.append(name)
with open(out, "w") as handle:
    handle.write("".join(name + "\n" for name in registers))
print("change1 changed registers: %d, every point decided" % len(registers))
endef
export CHANGE1_EQ_READ

$(CHANGE1_DIR)/changed_registers.key: $(CHANGE1_DIR)/1_synth.v FORCE
	@{ $(EQCHECK) --version; \
	   echo "registers paired, mode strict, search points, threads 4"; \
	   sha256sum tools/change1.mk $(CHANGE1_START)/1_synth.v $(CHANGE1_DIR)/1_synth.v $(synth_libs); } > $@.new
	$(write_if_changed)

$(CHANGE1_DIR)/changed_registers.txt: $(CHANGE1_DIR)/changed_registers.key
	@start=$$(date +%s); work=$$(realpath -m $(CHANGE1_EQ_DIR)); \
	rm -rf $$work && mkdir -p $$work/in && \
	cp $(CHANGE1_DIR)/1_synth.v $$work/in/patched.v && cp $(CHANGE1_START)/1_synth.v $$work/in/release.v && \
	{ echo "input_paths: ['in/patched.v', 'in/release.v']"; \
	  echo "verilog_design1_top: 'ccsc_bank'"; \
	  echo "verilog_design2_top: 'ccsc_bank'"; \
	  printf "liberty_files: [%s]\n" "$$(for lib in $(synth_libs); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: false"; \
	  echo "no_guess: true"; \
	  echo "clock: ['clk']"; \
	  echo "control_rule: on"; \
	  echo "search: points"; \
	  echo "max_reported_differences: 100000"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(CHANGE1_EQ_WALL_S)"; } > $$work/job.yaml && \
	(cd $$work && timeout $$(( $(CHANGE1_EQ_WALL_S) + 300 )) $(EQCHECK) --config job.yaml) > $$work/eqcheck.out 2>&1; \
	echo "exit $$?" >> $$work/eqcheck.out; \
	grep -h "Verdict:" $$work/eqcheck.out | tail -1; \
	python3 -c "$$CHANGE1_EQ_READ" $$work/report.json $@.new || exit 1; \
	mv $@.new $@; echo "changed registers $$(( $$(date +%s) - start ))" > $(CHANGE1_DIR)/logs/changed_registers.time

# Structural cross-check: registers whose next-state logic passes through
# a combinational cell of the RTT unit, from the word-level print of the
# patched RTL; fails only where equivalence names a register that the
# structure does not reach.
$(CHANGE1_DIR)/changed_registers.structural.txt: $(CHANGE1_DIR)/changed_registers.txt scripts/change1_cones.py
	@work=$$(realpath -m $(CHANGE1_DIR))/structural; mkdir -p $$work && \
	$(GATESYN) ref --top ccsc_bank $(foreach lib,$(synth_libs),--lib $(lib)) -o $$work/ref.v --json $$work/ref.json \
	  $$(cat $(CHANGE1_DIR)/synth.files) > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
	python3 scripts/change1_cones.py structural $$work/ref.json $(CHANGE1_DIR)/synth_registers.tsv $< $@

# ----------------------------------------------------------------------------
# Proofs of the patched netlists against the patched RTL
# ----------------------------------------------------------------------------
# change1-eq-synth: the patched synthesis (1_synth.v); change1-eq-patch:
# the netlist of the placed patch (8_1_patch.v, scan stitched, scan_en held
# at 0, scan outputs taken off); change1-eq-start-fault: the release 1.0
# layout netlist (7_eco.v) in the same check, which has to fail with "not
# equivalent". Phony, with eqcheck's own status, as in tools/eqcheck.mk.

change1_eq_env = EQ_TOP=ccsc_bank EQ_DESIGN=$(CHANGE1_DESIGN) EQ_FILES=$(CHANGE1_DIR)/synth.files \
  EQ_BLACKBOXES="" EQ_LIBS="$(synth_libs)" EQ_STAGES=$(CHANGE1_DIR)/synth_stages \
  EQ_WALL_S=$(EQ_WALL_S) EQ_THREADS=$(EQ_THREADS) EQ_GATESYN="$(GATESYN)" EQ_EQCHECK="$(EQCHECK)"

change1-eq-synth: $(CHANGE1_DIR)/1_synth.v FORCE
	@$(change1_eq_env) EQ_NETLIST=$(CHANGE1_DIR)/1_synth.v EQ_WORK=$(CHANGE1_DIR)/eq/synth \
	  bash tools/eqcheck_run.sh

change1-eq-patch: $(CHANGE1_DIR)/8_1_patch.odb FORCE
	@$(change1_eq_env) EQ_NETLIST=$(CHANGE1_DIR)/8_1_patch.v EQ_WORK=$(CHANGE1_DIR)/eq/patch \
	  EQ_SCAN_OUT="$(EQ_SCAN_OUT)" EQ_SCAN_EN=$(EQ_SCAN_EN) bash tools/eqcheck_run.sh

change1-eq-start-fault: $(CHANGE1_DIR)/1_synth.v FORCE
	@$(change1_eq_env) EQ_NETLIST=$(CHANGE1_START)/7_eco.v EQ_WORK=$(CHANGE1_DIR)/eq/start-fault \
	  EQ_SCAN_OUT="$(EQ_SCAN_OUT)" EQ_SCAN_EN=$(EQ_SCAN_EN) bash tools/eqcheck_run.sh; \
	status=$$?; \
	if [ $$status = 1 ]; then \
	  echo "change1-eq-start-fault: caught: the release 1.0 layout fails against the patched RTL with 'not equivalent'"; \
	else \
	  echo "change1-eq-start-fault: MISSED: exit $$status, where only 1 ('not equivalent') counts"; exit 1; \
	fi

change1-synth: $(CHANGE1_DIR)/1_synth.v
change1-changed: $(CHANGE1_DIR)/changed_registers.txt $(CHANGE1_DIR)/changed_registers.structural.txt

.PHONY: change1-synth change1-changed change1-eq-synth change1-eq-patch change1-eq-start-fault
