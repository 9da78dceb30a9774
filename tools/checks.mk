# ============================================================================
# checks.mk
# Four-state reset check of the top in the simulator
# ============================================================================

# The bench is scripts/reset_xcheck.sv; the RTL comes from the top's design
# description of each revision (XCHECK_JSON names another). XCHECK_RTL
# replaces the rtl/ folder, so that the check can be run on an edited copy.
# The clock gate wrapper's kit cell takes the kit's own model.

SIM         ?= poppy sim
BUILD       ?= build
XCHECK_DIR  ?= $(BUILD)/checks/reset_xcheck
XCHECK_RTL  ?= rtl
XCHECK_SEED ?= 1
XCHECK_JSON ?=
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
XCHECK_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
               $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

xcheck_json = $(firstword $(wildcard designs/ccsc_top-$(1).json) designs/ccsc_top.json)

.PHONY: reset-xcheck xcheck-force

reset-xcheck: reset-xcheck-base reset-xcheck-final

reset-xcheck-%: xcheck-force
	@mkdir -p $(XCHECK_DIR)/$*
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(or $(XCHECK_JSON),$(call xcheck_json,$*)) | sed 's|^rtl/|$(XCHECK_RTL)/|' > $(XCHECK_DIR)/$*/files.f
	@ls tb/models/*.v >> $(XCHECK_DIR)/$*/files.f
	@echo scripts/reset_xcheck.sv >> $(XCHECK_DIR)/$*/files.f
	@for file in $$(cat $(XCHECK_DIR)/$*/files.f) $(XCHECK_CELLS); do \
	  test -f $$file || { echo "reset_xcheck: cannot run: missing $$file"; exit 2; }; done
	@$(SIM) -f $(XCHECK_DIR)/$*/files.f $(addprefix -v ,$(XCHECK_CELLS)) --top reset_xcheck --seed $(XCHECK_SEED) +seed=$(XCHECK_SEED) \
	  > $(XCHECK_DIR)/$*/sim.log 2>&1; status=$$?; \
	  grep -E "reset_xcheck|PASS|FAIL|rror" $(XCHECK_DIR)/$*/sim.log | head -40; \
	  grep -q "^PASS" $(XCHECK_DIR)/$*/sim.log && test $$status -eq 0 || { echo "reset_xcheck $*: FAIL (exit $$status)"; exit 1; }
	@echo "reset_xcheck $*: PASS"

xcheck-force:
