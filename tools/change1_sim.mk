# ============================================================================
# change1_sim.mk
# Simulator command of change 1's bench fault test
# ============================================================================
# change1_sim DESIGN,DIR,PLUSARGS compiles and runs the bench of a design
# description in the simulator, with the macros' models from tb/models/ and
# the kit's model of the clock gate cell, and writes DIR/files.f and
# DIR/sim.log. The bench prints BENCH PASS or BENCH FAIL; the exit status of
# the simulator is written to DIR/sim.status, and the caller judges the log.

SIM          ?= poppy sim
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHANGE1_SIM_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
CHANGE1_SIM_SEED ?= 1

define change1_sim
@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print("\n".join(d["files"] + ["tb/models/fakeram7_64x28.v", "tb/models/fakeram_256x128.v"] + d["bench"]["files"]))' \
  $(1) > $(2)/files.f
@for file in $$(cat $(2)/files.f) $(CHANGE1_SIM_CELLS); do \
  test -f $$file || { echo "change1_sim: cannot run: missing $$file"; exit 2; }; done
@rm -f $(2)/sim.log $(2)/sim.status
@$(SIM) -f $(2)/files.f $(addprefix -v ,$(CHANGE1_SIM_CELLS)) --top ccsc_tb --timescale 1ns/1ps \
  $$(python3 -c 'import json, sys; print(" ".join("-D" + x for x in json.load(open(sys.argv[1]))["bench"]["defines"]))' $(1)) \
  --seed $(CHANGE1_SIM_SEED) $(3) \
  +period_ns=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1)) \
  > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status
endef
