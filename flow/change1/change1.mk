# ============================================================================
# change1.mk
# Change 1: layout stages of the changed final bank and top
# ============================================================================
# Change 1 (empty RTT history slots, final revision) is laid into release
# 1.0's final bank database; release 1.0's own stages and files stay as
# they are. The patch stage (8_1_patch, flow/change1/patch.mk, after tools/change1.mk) writes the
# patched, placed database and the nets whose pins changed; the stages here
# route those nets with every other wire held, fill, extract and write the
# changed bank's files under $(CHANGE1_DIR) (build/change1/ccsc_bank), with
# its GDS, picture and views. The final top keeps release 1.0's database:
# its GDS is streamed again with the changed bank's GDS in
# build/change1/ccsc_top, and no rule here lays it out.

c1_bank      := $(CHANGE1_DIR)
c1_top       := $(BUILD)/change1/ccsc_top
c1_lib       := $(FLOW_DIR)/change1/held_wires.tcl
c1_env        = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
                LEVEL=ccsc_bank REV=final RESULTS=$(c1_bank) SDC=constraints/ccsc_bank.sdc

# A stage of the changed bank: c1_stage,SCRIPT,STAGE
define c1_stage
	@mkdir -p $(c1_bank)/logs
	$(c1_env) $(PNR) $(FLOW_DIR)/change1/$(1).tcl > $(c1_bank)/logs/$(2).log 2>&1 \
	  || { tail -30 $(c1_bank)/logs/$(2).log; exit 1; }
endef

$(c1_bank)/8_2_route.key: $(c1_bank)/8_1_patch.key FORCE
	$(call write_key,$(c1_bank)/8_1_patch.key $(FLOW_LIB) $(c1_lib) \
	  $(FLOW_DIR)/change1/route.tcl $(FLOW_DIR)/ccsc_bank/setup.tcl)

$(c1_bank)/8_2_route.odb: $(c1_bank)/8_2_route.key $(c1_bank)/8_1_patch.odb
	$(call c1_stage,route,8_2_route)
	@grep -h "nets to route\|held wires\|Number of violations" $(c1_bank)/logs/8_2_route.log | tail -4

$(c1_bank)/8_2_route.def: $(c1_bank)/8_2_route.odb

$(c1_bank)/8_3_repair.key: $(c1_bank)/8_2_route.key FORCE
	$(call write_key,$(c1_bank)/8_2_route.key $(FLOW_LIB) $(c1_lib) \
	  $(FLOW_DIR)/change1/repair.tcl $(FLOW_DIR)/ccsc_bank/setup.tcl)

$(c1_bank)/8_3_repair.odb: $(c1_bank)/8_3_repair.key $(c1_bank)/8_2_route.odb
	$(call c1_stage,repair,8_3_repair)
	@grep -h "^repair:\|route round" $(c1_bank)/logs/8_3_repair.log

$(c1_bank)/8_3_repair.def: $(c1_bank)/8_3_repair.odb

$(c1_bank)/8_change1.key: $(c1_bank)/8_3_repair.key FORCE
	$(call write_key,$(c1_bank)/8_3_repair.key $(FLOW_LIB) \
	  $(FLOW_DIR)/change1/final.tcl $(FLOW_DIR)/ccsc_bank/setup.tcl)

$(c1_bank)/8_change1.odb: $(c1_bank)/8_change1.key $(c1_bank)/8_3_repair.odb
	$(call c1_stage,final,8_change1)
	@cat $(c1_bank)/8_change1.timing.rpt

$(c1_bank)/8_change1.def $(c1_bank)/8_change1.v $(c1_bank)/8_change1.spef: $(c1_bank)/8_change1.odb

# The stream and picture recipes of flow.mk are written for eval.
define c1_bank_files
$(c1_bank)/8_change1.gds: $(c1_bank)/8_change1.odb
	$(call stream,change1,ccsc_bank,8_change1)

$(c1_bank)/8_change1.png: $(c1_bank)/8_change1.odb
	$(call picture,change1,ccsc_bank,8_change1)
endef
$(eval $(c1_bank_files))

# Views of the changed bank, each in a session of its own, as the release's.
$(c1_bank)/views/views.key: $(c1_bank)/8_change1.key FORCE
	$(call write_key,$(c1_bank)/8_change1.key $(FLOW_LIB) $(FLOW_DIR)/stages/views.tcl)

$(c1_bank)/views/ccsc_bank.lef: $(c1_bank)/views/views.key $(c1_bank)/8_change1.odb
	$(c1_env) VIEW_SOURCE=8_change1 VIEW_LEF=$@ \
	  $(PNR) $(FLOW_DIR)/stages/views.tcl > $(c1_bank)/logs/views.lef.log 2>&1 \
	  || { tail -30 $(c1_bank)/logs/views.lef.log; exit 1; }

$(foreach corner,$(VIEW_CORNERS),$(c1_bank)/views/ccsc_bank_$(corner).lib): \
  $(c1_bank)/views/ccsc_bank_%.lib: $(c1_bank)/views/views.key $(c1_bank)/8_change1.odb
	$(c1_env) SDC_WITHOUT_DRIVERS=1 VIEW_SOURCE=8_change1 VIEW_CORNER=$* VIEW_LIB=$@ \
	  $(PNR) $(FLOW_DIR)/stages/views.tcl > $(c1_bank)/logs/views.$*.log 2>&1 \
	  || { tail -30 $(c1_bank)/logs/views.$*.log; exit 1; }

c1_views := $(c1_bank)/views/ccsc_bank.lef $(foreach corner,$(VIEW_CORNERS),$(c1_bank)/views/ccsc_bank_$(corner).lib)

# The final top of release 1.0, written again as the change's DEF and
# streamed with the changed bank's GDS. Its database and abstracts are
# release 1.0's: the bank's abstract is the same file in content
# (change1-lef checks it).
c1_top_gds := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
              $(c1_bank)/8_change1.gds $(BUILD)/base/ccsc_sched/7_eco.gds

$(c1_top)/8_change1.key: $(BUILD)/final/ccsc_top/7_eco.odb FORCE
	$(call write_key,$(BUILD)/final/ccsc_top/7_eco.odb $(FLOW_LIB) $(FLOW_DIR)/change1/top.tcl)

$(c1_top)/8_change1.def: $(c1_top)/8_change1.key
	@mkdir -p $(c1_top)/logs
	FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=ccsc_top REV=final RESULTS=$(c1_top) \
	  TOP_START=$(BUILD)/final/ccsc_top/7_eco.odb \
	  $(PNR) $(FLOW_DIR)/change1/top.tcl > $(c1_top)/logs/8_change1.def.log 2>&1 \
	  || { tail -20 $(c1_top)/logs/8_change1.def.log; exit 1; }

$(c1_top)/8_change1.gds: $(c1_top)/8_change1.def $(c1_top_gds)
	@mkdir -p $(c1_top)/logs
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stages/gds.py \
	  -rd def_file=$(c1_top)/8_change1.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(call stream_lefs,final,ccsc_top))" -rd cell_gds="$(c1_top_gds)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(c1_top)/logs/8_change1.gds.log 2>&1 \
	  || { tail -20 $(c1_top)/logs/8_change1.gds.log; exit 1; }
	@tail -1 $(c1_top)/logs/8_change1.gds.log

.PHONY: change1-bank change1-top change1-layout
change1-bank: $(c1_bank)/8_change1.odb $(c1_bank)/8_change1.gds $(c1_bank)/8_change1.png $(c1_views)
change1-top: $(c1_top)/8_change1.gds
change1-layout: change1-bank change1-top

# The changed bank's sign-off configuration lists the start cells that the
# patch removed (signoff/ccsc_bank-change1.frozen.toml, committed).
.PHONY: change1-frozen-list change1-frozen-check
change1-frozen-list: $(c1_bank)/8_1_patch.odb
	python3 scripts/change1_frozen.py $(c1_bank)/8_1_patch.cells signoff/ccsc_bank-change1.frozen.toml

change1-frozen-check: $(c1_bank)/8_1_patch.odb
	python3 scripts/change1_frozen.py $(c1_bank)/8_1_patch.cells signoff/ccsc_bank-change1.frozen.toml --check
