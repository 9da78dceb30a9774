# ============================================================================
# checks.mk
# Four-state reset check of the top in the simulator
# ============================================================================

# The bench is scripts/reset_xcheck.sv; the RTL comes from the top's design
# description of each revision (XCHECK_JSON names another). XCHECK_RTL
# replaces the rtl/ folder, so that the check can be run on an edited copy.
# The clock gate wrapper's kit cell takes the kit's own model.
#
# The check runs once for each fall time of rst_n in XCHECK_FALLS (ps), and
# passes only if every run passes. The four fall at 20,000, 20,350, 20,750
# and 21,100 ps, that is 540, 890, 178 and 528 ps after a rising edge of clk
# (period 1,112 ps) and 841, 1,191, 1,591 and 275 ps after one of aclk
# (period 1,666 ps). XCHECK_LOW_PS sets the low time of rst_n; empty, the
# bench takes the interface's minimum of six aclk cycles.

SIM           ?= poppy sim
BUILD         ?= build
XCHECK_DIR    ?= $(BUILD)/checks/reset_xcheck
XCHECK_RTL    ?= rtl
XCHECK_SEED   ?= 1
XCHECK_JSON   ?=
XCHECK_FALLS  ?= 20000 20350 20750 21100
XCHECK_LOW_PS ?=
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
	@test -n "$(strip $(XCHECK_FALLS))" || { echo "reset_xcheck: cannot run: no fall time in XCHECK_FALLS"; exit 2; }
	@failed=0; \
	for fall in $(XCHECK_FALLS); do \
	  log=$(XCHECK_DIR)/$*/sim_$$fall.log; \
	  $(SIM) -f $(XCHECK_DIR)/$*/files.f $(addprefix -v ,$(XCHECK_CELLS)) --top reset_xcheck --seed $(XCHECK_SEED) +seed=$(XCHECK_SEED) \
	    +fall_ps=$$fall $(if $(XCHECK_LOW_PS),+low_ps=$(XCHECK_LOW_PS)) > $$log 2>&1; status=$$?; \
	  grep -E "reset_xcheck|PASS|FAIL|rror" $$log | head -20; \
	  if grep -q "^PASS" $$log && test $$status -eq 0; then echo "reset_xcheck $* fall $$fall ps: PASS"; \
	  else echo "reset_xcheck $* fall $$fall ps: FAIL (exit $$status)"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0 || { echo "reset_xcheck $*: FAIL ($$failed of $(words $(XCHECK_FALLS)) runs)"; exit 1; }
	@echo "reset_xcheck $*: PASS ($(words $(XCHECK_FALLS)) runs)"

xcheck-force:

# ----------------------------------------------------------------------------
# The top bench's resets at the port against the minimum low time of rst_n
# ----------------------------------------------------------------------------
# reset-bench-fault runs the top bench's reset test (+test=reset) of the base
# revision in the simulator twice: with the three resets at the port of the
# interface's minimum low time, which must pass, and with them 3.4 ns long,
# two aclk cycles, which must fail on an AR, AW or W valid after the rise of
# rst_n. tests/faults/reset_bench_fault.py judges the two logs.

RESET_BENCH_DIR   ?= $(BUILD)/checks/reset_bench
RESET_BENCH_JSON  ?= designs/ccsc_top-base.json
RESET_BENCH_SHORT ?= 3.4

define reset_bench_sim
$(SIM) -f $(RESET_BENCH_DIR)/files.f $(addprefix -v ,$(XCHECK_CELLS)) --top ccsc_tb --timescale 1ns/1ps \
  $$(python3 -c 'import json, sys; print(" ".join("-D" + x for x in json.load(open(sys.argv[1]))["bench"]["defines"]))' $(RESET_BENCH_JSON)) \
  --seed 1 +test=reset $(1) \
  +period_ns=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(RESET_BENCH_JSON)) \
  > $(RESET_BENCH_DIR)/$(2).log 2>&1; echo $$? > $(RESET_BENCH_DIR)/$(2).status
endef

.PHONY: reset-bench-fault

reset-bench-fault: xcheck-force
	@mkdir -p $(RESET_BENCH_DIR)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(d["files"] + ["tb/models/fakeram7_64x28.v", "tb/models/fakeram_256x128.v", "tb/models/fakeregfile_64x64.v"] + d["bench"]["files"]))' \
	  $(RESET_BENCH_JSON) > $(RESET_BENCH_DIR)/files.f
	@for file in $$(cat $(RESET_BENCH_DIR)/files.f) $(XCHECK_CELLS); do \
	  test -f $$file || { echo "reset-bench-fault: cannot run: missing $$file"; exit 2; }; done
	@rm -f $(RESET_BENCH_DIR)/*.log $(RESET_BENCH_DIR)/*.status
	@$(call reset_bench_sim,,minimum)
	@$(call reset_bench_sim,+reset_low_ns=$(RESET_BENCH_SHORT),short)
	@python3 tests/faults/reset_bench_fault.py $(RESET_BENCH_DIR)/minimum.log $(RESET_BENCH_DIR)/short.log

# ----------------------------------------------------------------------------
# The top bench's rate output part against a rate unit without alternation
# ----------------------------------------------------------------------------
# rate-output-fault runs the top bench's configuration test (+test=config) of
# the base revision in the simulator on rtl/, which must pass, and on a copy
# of rtl/ in which a configuration response always goes ahead of a waiting
# rate update, which must fail with an error of the rate output part.
# tests/faults/rate_output_fault.py makes the copy and judges the two logs.

RATE_FAULT_DIR  ?= $(BUILD)/checks/rate_output_fault
RATE_FAULT_JSON ?= designs/ccsc_top-base.json

.PHONY: rate-output-fault

rate-output-fault: xcheck-force
	@python3 tests/faults/rate_output_fault.py --json $(RATE_FAULT_JSON) --work $(RATE_FAULT_DIR) \
	  --sim "$(SIM)" $(addprefix --cell ,$(XCHECK_CELLS))
