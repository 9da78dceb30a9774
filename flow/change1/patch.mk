# ============================================================================
# patch.mk
# Change 1: patch stage of the final bank
# ============================================================================
# Included after flow/flow.mk and tools/change1.mk, which give the patched
# synthesis ($(CHANGE1_DIR)/1_synth.v) and the changed registers
# ($(CHANGE1_DIR)/changed_registers.txt). The stage starts from the final
# bank's release 1.0 ECO-stage database and writes only into
# $(CHANGE1_DIR):
#
#   8_1_patch.cones.tcl  the edit as data (scripts/change1_cones.py)
#   8_1_patch.odb, .def  placed, unrouted patch; .v its netlist
#   8_1_patch.nets       every net whose pins changed, for the routing stage
#   8_1_patch.cells      added and removed instances with their masters
#   8_1_patch.rpt        registers, cells, nets and run times of the change
#
# Keys as in flow/flow.mk: each step reruns when the content it reads
# changes, never on a date alone.

CHANGE1_EDGE_KEEPOUT ?= 2

$(CHANGE1_DIR)/8_1_patch.cones.key: $(CHANGE1_DIR)/1_synth.v $(CHANGE1_DIR)/changed_registers.txt FORCE
	@mkdir -p $(dir $@)
	@{ echo "cones"; sha256sum scripts/change1_cones.py $(CHANGE1_DIR)/1_synth.v \
	   $(CHANGE1_DIR)/changed_registers.txt $(CHANGE1_START)/7_eco.v $(synth_libs); } > $@.new
	$(write_if_changed)

$(CHANGE1_DIR)/8_1_patch.cones.tcl: $(CHANGE1_DIR)/8_1_patch.cones.key
	@mkdir -p $(CHANGE1_DIR)/logs
	@start=$$(date +%s); \
	python3 scripts/change1_cones.py patch $(CHANGE1_DIR)/1_synth.v $(CHANGE1_DIR)/changed_registers.txt \
	  $(CHANGE1_START)/7_eco.v $@.new --lib $(synth_libs) || exit 1; \
	echo "cones $$(( $$(date +%s) - start ))" > $(CHANGE1_DIR)/logs/8_1_patch.cones.time
	$(write_if_changed)

$(CHANGE1_DIR)/8_1_patch.key: $(CHANGE1_DIR)/8_1_patch.cones.tcl FORCE
	@{ echo "platform $(PLATFORM_DIR) threads $(THREADS) edge keep-out $(CHANGE1_EDGE_KEEPOUT) um"; \
	   sha256sum $(CHANGE1_DIR)/8_1_patch.cones.tcl $(CHANGE1_START)/7_eco.odb $(CHANGE1_START)/7_eco.spef \
	   $(call synth_sdc,ccsc_bank) $(FLOW_LIB) $(FLOW_DIR)/change1/patch.tcl \
	   $(FLOW_DIR)/ccsc_bank/setup.tcl; } > $@.new
	$(write_if_changed)

$(CHANGE1_DIR)/8_1_patch.odb: $(CHANGE1_DIR)/8_1_patch.key
	@mkdir -p $(CHANGE1_DIR)/logs
	@start=$$(date +%s); \
	$(call run_env,change1,ccsc_bank) START_DIR=$(CHANGE1_START) \
	  PATCH_DATA=$(CHANGE1_DIR)/8_1_patch.cones.tcl EDGE_KEEPOUT=$(CHANGE1_EDGE_KEEPOUT) \
	  $(PNR) $(FLOW_DIR)/change1/patch.tcl > $(CHANGE1_DIR)/logs/8_1_patch.log 2>&1 \
	  || { tail -30 $(CHANGE1_DIR)/logs/8_1_patch.log; exit 1; }; \
	echo "patch stage $$(( $$(date +%s) - start ))" > $(CHANGE1_DIR)/logs/8_1_patch.time
	@head -12 $(CHANGE1_DIR)/8_1_patch.stage.rpt

$(CHANGE1_DIR)/8_1_patch.def $(CHANGE1_DIR)/8_1_patch.v $(CHANGE1_DIR)/8_1_patch.nets \
  $(CHANGE1_DIR)/8_1_patch.cells $(CHANGE1_DIR)/8_1_patch.stage.rpt: $(CHANGE1_DIR)/8_1_patch.odb

# Report of the change up to the placed patch: synthesis against release
# 1.0, the changed registers and their cross-check, the stage's figures
# and the wall time of each step.
$(CHANGE1_DIR)/8_1_patch.rpt: $(CHANGE1_DIR)/8_1_patch.odb $(CHANGE1_DIR)/changed_registers.structural.txt
	@{ echo "# Change 1, final bank: placed, unrouted patch"; \
	  echo; echo "synthesis (cells, registers)"; \
	  printf "  release 1.0  %s\n" "$$(grep -h '^cells\|^registers' $(CHANGE1_START)/synth_results.rpt | tr '\n' ' ')"; \
	  printf "  change 1     %s\n" "$$(grep -h '^cells\|^registers' $(CHANGE1_DIR)/synth_results.rpt | tr '\n' ' ')"; \
	  grep -h "FLOW-040" $(CHANGE1_DIR)/logs/1_synth.log | sed 's/^/  /'; \
	  echo; echo "changed registers: $$(grep -c . $(CHANGE1_DIR)/changed_registers.txt) (changed_registers.txt)"; \
	  sed -E 's/\[[0-9]+\](\$$_[A-Z0-9_]+_)?$$//' $(CHANGE1_DIR)/changed_registers.txt | sort | uniq -c | sed 's/^/  /'; \
	  echo "structural cross-check (changed_registers.structural.txt):"; \
	  grep -v '^#' $(CHANGE1_DIR)/changed_registers.structural.txt | awk '{print $$1}' | sort | uniq -c | sed 's/^/  /'; \
	  echo; cat $(CHANGE1_DIR)/8_1_patch.stage.rpt; \
	  echo; echo "wall time of each make step (s)"; \
	  cat $(CHANGE1_DIR)/logs/1_synth.time $(CHANGE1_DIR)/logs/changed_registers.time \
	    $(CHANGE1_DIR)/logs/8_1_patch.cones.time $(CHANGE1_DIR)/logs/8_1_patch.time | sed 's/^/  /'; \
	} > $@
	@cat $@

change1-patch: $(CHANGE1_DIR)/8_1_patch.odb $(CHANGE1_DIR)/8_1_patch.rpt

.PHONY: change1-patch
