# ============================================================================
# flow.mk
# Layout stages per level and revision
# ============================================================================

# PNR (the place-and-route command that runs a Tcl file) and the rule for
# $(BUILD)/<rev>/<level>/1_synth.v come from tools/tools.mk.

FLOW_DIR     := flow
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      := 4
OPENROAD     ?= openroad
IMAGE_CONVERT ?= magick
LEVELS       := ccsc_sched ccsc_bank ccsc_top
REVS         := base final

FLOW_LIB     := $(sort $(wildcard $(FLOW_DIR)/lib/*.tcl))

# Constraints of the functional mode, per level; the files it sources
# (synth_sdc in tools/tools.mk) are part of every key.
sdc_file ?= constraints/$(1).sdc

# Stage keys
# A key holds the checksums of everything a stage reads; it is rewritten
# only when that content changes, so a stage reruns on a change of content
# and never on a date alone.
define write_key
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the place-and-route command"; exit 1; }
	@mkdir -p $(dir $@)
	@{ echo "platform $(PLATFORM_DIR) threads $(THREADS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key changed: $@"; fi
endef

# Environment of a layout run.
define run_env
FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
LEVEL=$(2) REV=$(1) RESULTS=$(BUILD)/$(1)/$(2) \
NETLIST=$(BUILD)/$(1)/$(2)/1_synth.v SDC=$(call sdc_file,$(2))
endef

# The final revision reuses the base's pins as the base's run wrote them.
pin_file = $(if $(filter final,$(1)),$(BUILD)/base/$(2)/pins.tcl)

# The top reads its partitions' hand-off: the abstract of each routed
# partition and its timing view at each corner, all written from the
# partition's ECO stage (views/).
# The scheduler is the same in both revisions, so both tops hold the base
# revision's scheduler layout (part_dir); only the banks differ.
PARTITIONS := ccsc_bank ccsc_sched
part_dir  = $(BUILD)/$(if $(filter ccsc_sched,$(2)),base,$(1))/$(2)
top_lefs  = $(foreach part,$(PARTITIONS),$(call part_dir,$(1),$(part))/views/$(part).lef)
top_libs  = $(foreach part,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(call part_dir,$(1),$(part))/views/$(part)_$(corner).lib))
# The top's floorplan reads both (setup.tcl loads every timing view), so
# it waits for both; placement keys the timing views again.
extra_fp  = $(if $(filter ccsc_top,$(2)),$(call top_lefs,$(1)) $(call top_libs,$(1)))
extra_pl  = $(if $(filter ccsc_top,$(2)),$(call top_libs,$(1)))
extra_gds = $(if $(filter ccsc_top,$(2)),$(foreach part,$(PARTITIONS),$(call part_dir,$(1),$(part))/7_eco.gds))

define level_rules
$(BUILD)/$(1)/$(2)/2_floorplan.key: $(BUILD)/$(1)/$(2)/1_synth.v $(call pin_file,$(1),$(2)) $(call extra_fp,$(1),$(2)) FORCE
	$$(call write_key,$(BUILD)/$(1)/$(2)/1_synth.v $(call synth_sdc,$(2)) $(FLOW_LIB) \
	  $(FLOW_DIR)/stages/floorplan.tcl $(FLOW_DIR)/$(2)/setup.tcl $(FLOW_DIR)/$(2)/floorplan.tcl \
	  $(FLOW_DIR)/$(2)/pins.tcl $(call pin_file,$(1),$(2)) $(call extra_fp,$(1),$(2)))

$(BUILD)/$(1)/$(2)/2_floorplan.odb: $(BUILD)/$(1)/$(2)/2_floorplan.key
	@mkdir -p $(BUILD)/$(1)/$(2)/logs
	$(call run_env,$(1),$(2)) PIN_FILE=$(call pin_file,$(1),$(2)) \
	  $$(PNR) $(FLOW_DIR)/stages/floorplan.tcl > $(BUILD)/$(1)/$(2)/logs/2_floorplan.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/logs/2_floorplan.log; exit 1; }
	@tail -12 $(BUILD)/$(1)/$(2)/2_floorplan.util.rpt

$(BUILD)/$(1)/$(2)/2_floorplan.def $(BUILD)/$(1)/$(2)/pins.tcl $(if $(filter-out ccsc_top,$(2)),$(BUILD)/$(1)/$(2)/$(2).lef): $(BUILD)/$(1)/$(2)/2_floorplan.odb

$(BUILD)/$(1)/$(2)/3_place.key: $(BUILD)/$(1)/$(2)/2_floorplan.key $(call extra_pl,$(1),$(2)) FORCE
	$$(call write_key,$(BUILD)/$(1)/$(2)/2_floorplan.key $(FLOW_LIB) \
	  $(FLOW_DIR)/stages/place.tcl $(FLOW_DIR)/$(2)/setup.tcl \
	  $(wildcard $(FLOW_DIR)/$(2)/regions.tcl $(FLOW_DIR)/$(2)/congestion.tcl) \
	  $(call extra_pl,$(1),$(2)))

$(BUILD)/$(1)/$(2)/3_place.odb: $(BUILD)/$(1)/$(2)/3_place.key $(BUILD)/$(1)/$(2)/2_floorplan.odb
	@mkdir -p $(BUILD)/$(1)/$(2)/logs
	$(call run_env,$(1),$(2)) \
	  $$(PNR) $(FLOW_DIR)/stages/place.tcl > $(BUILD)/$(1)/$(2)/logs/3_place.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/logs/3_place.log; exit 1; }
	@cat $(BUILD)/$(1)/$(2)/3_place.timing.rpt

$(BUILD)/$(1)/$(2)/3_place.def: $(BUILD)/$(1)/$(2)/3_place.odb

$(BUILD)/$(1)/$(2)/3_place.png: $(BUILD)/$(1)/$(2)/3_place.odb
	$(call picture,$(1),$(2),3_place)

$(BUILD)/$(1)/$(2)/3_place.congestion.png: $(BUILD)/$(1)/$(2)/3_place.odb
	$(IMAGE_CONVERT) $(BUILD)/$(1)/$(2)/3_place.congestion.ppm -scale 800x -colors 32 PNG8:$$@

$(foreach dir,h v,$(BUILD)/$(1)/$(2)/5_1_grt.congestion_$(dir).png): \
  $(BUILD)/$(1)/$(2)/5_1_grt.congestion_%.png: $(BUILD)/$(1)/$(2)/5_1_grt.odb
	$(IMAGE_CONVERT) $(BUILD)/$(1)/$(2)/5_1_grt.congestion_$$*.ppm -scale 800x -colors 32 PNG8:$$@

$(BUILD)/$(1)/$(2)/4_cts.key: $(BUILD)/$(1)/$(2)/3_place.key FORCE
	$$(call write_key,$(BUILD)/$(1)/$(2)/3_place.key $(FLOW_LIB) \
	  $(FLOW_DIR)/stages/cts.tcl $(FLOW_DIR)/$(2)/setup.tcl $(FLOW_DIR)/$(2)/clock.tcl)

$(BUILD)/$(1)/$(2)/4_cts.odb: $(BUILD)/$(1)/$(2)/4_cts.key $(BUILD)/$(1)/$(2)/3_place.odb
	$(call run_stage,$(1),$(2),cts,4_cts)

$(BUILD)/$(1)/$(2)/5_1_grt.key: $(BUILD)/$(1)/$(2)/4_cts.key FORCE
	$$(call write_key,$(BUILD)/$(1)/$(2)/4_cts.key $(FLOW_LIB) \
	  $(FLOW_DIR)/stages/grt.tcl $(FLOW_DIR)/$(2)/setup.tcl)

$(BUILD)/$(1)/$(2)/5_1_grt.odb: $(BUILD)/$(1)/$(2)/5_1_grt.key $(BUILD)/$(1)/$(2)/4_cts.odb
	$(call run_stage,$(1),$(2),grt,5_1_grt)

$(BUILD)/$(1)/$(2)/5_route.key: $(BUILD)/$(1)/$(2)/5_1_grt.key FORCE
	$$(call write_key,$(BUILD)/$(1)/$(2)/5_1_grt.key $(FLOW_LIB) \
	  $(FLOW_DIR)/stages/route.tcl $(FLOW_DIR)/$(2)/setup.tcl)

$(BUILD)/$(1)/$(2)/5_route.odb: $(BUILD)/$(1)/$(2)/5_route.key $(BUILD)/$(1)/$(2)/5_1_grt.odb
	@mkdir -p $(BUILD)/$(1)/$(2)/logs
	$(call run_env,$(1),$(2)) \
	  $$(PNR) $(FLOW_DIR)/stages/route.tcl > $(BUILD)/$(1)/$(2)/logs/5_route.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/logs/5_route.log; exit 1; }
	@grep -h "Number of violations\|Total wire length =" $(BUILD)/$(1)/$(2)/logs/5_route.log | tail -2

$(BUILD)/$(1)/$(2)/6_final.key: $(BUILD)/$(1)/$(2)/5_route.key FORCE
	$$(call write_key,$(BUILD)/$(1)/$(2)/5_route.key $(FLOW_LIB) \
	  $(FLOW_DIR)/stages/final.tcl $(FLOW_DIR)/stages/gds.py $(FLOW_DIR)/$(2)/setup.tcl)

$(BUILD)/$(1)/$(2)/6_final.odb: $(BUILD)/$(1)/$(2)/6_final.key $(BUILD)/$(1)/$(2)/5_route.odb
	$(call run_stage,$(1),$(2),final,6_final)

$(BUILD)/$(1)/$(2)/7_eco.key: $(BUILD)/$(1)/$(2)/6_final.key FORCE
	$$(call write_key,$(BUILD)/$(1)/$(2)/6_final.key $(FLOW_LIB) \
	  $(FLOW_DIR)/stages/eco.tcl $(FLOW_DIR)/$(2)/setup.tcl $(FLOW_DIR)/$(2)/eco.tcl)

$(BUILD)/$(1)/$(2)/7_eco.odb: $(BUILD)/$(1)/$(2)/7_eco.key $(BUILD)/$(1)/$(2)/6_final.odb
	$(call run_stage,$(1),$(2),eco,7_eco)

$(BUILD)/$(1)/$(2)/4_cts.def: $(BUILD)/$(1)/$(2)/4_cts.odb
$(BUILD)/$(1)/$(2)/5_1_grt.def: $(BUILD)/$(1)/$(2)/5_1_grt.odb
$(BUILD)/$(1)/$(2)/5_route.def: $(BUILD)/$(1)/$(2)/5_route.odb
$(BUILD)/$(1)/$(2)/6_final.def $(BUILD)/$(1)/$(2)/6_final.v $(BUILD)/$(1)/$(2)/6_final.spef: $(BUILD)/$(1)/$(2)/6_final.odb
$(BUILD)/$(1)/$(2)/7_eco.def $(BUILD)/$(1)/$(2)/7_eco.v $(BUILD)/$(1)/$(2)/7_eco.spef: $(BUILD)/$(1)/$(2)/7_eco.odb

$(BUILD)/$(1)/$(2)/6_final.gds: $(BUILD)/$(1)/$(2)/6_final.odb
	$(call stream,$(1),$(2),6_final)

$(BUILD)/$(1)/$(2)/7_eco.gds: $(BUILD)/$(1)/$(2)/7_eco.odb $(call extra_gds,$(1),$(2))
	$(call stream,$(1),$(2),7_eco)

$(BUILD)/$(1)/$(2)/7_eco.png: $(BUILD)/$(1)/$(2)/7_eco.odb
	$(call picture,$(1),$(2),7_eco)

# Views of the routed hand-off for the top: the abstract and a timing view
# for each corner, each written in a session of its own.
$(BUILD)/$(1)/$(2)/views/views.key: $(BUILD)/$(1)/$(2)/7_eco.key FORCE
	$$(call write_key,$(BUILD)/$(1)/$(2)/7_eco.key $(FLOW_LIB) $(FLOW_DIR)/stages/views.tcl)

$(BUILD)/$(1)/$(2)/views/$(2).lef: $(BUILD)/$(1)/$(2)/views/views.key $(BUILD)/$(1)/$(2)/7_eco.odb
	$(call run_env,$(1),$(2)) VIEW_SOURCE=7_eco VIEW_LEF=$$@ \
	  $$(PNR) $(FLOW_DIR)/stages/views.tcl > $(BUILD)/$(1)/$(2)/logs/views.route.lef.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/logs/views.route.lef.log; exit 1; }

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(2)/views/$(2)_$(corner).lib): \
  $(BUILD)/$(1)/$(2)/views/$(2)_%.lib: $(BUILD)/$(1)/$(2)/views/views.key $(BUILD)/$(1)/$(2)/7_eco.odb
	$(call run_env,$(1),$(2)) SDC_WITHOUT_DRIVERS=1 VIEW_SOURCE=7_eco VIEW_CORNER=$$* VIEW_LIB=$$@ \
	  $$(PNR) $(FLOW_DIR)/stages/views.tcl > $(BUILD)/$(1)/$(2)/logs/views.route.$$*.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/logs/views.route.$$*.log; exit 1; }

floorplan-$(1)-$(2): $(BUILD)/$(1)/$(2)/2_floorplan.odb
place-$(1)-$(2): $(BUILD)/$(1)/$(2)/3_place.odb $(BUILD)/$(1)/$(2)/3_place.png \
  $(if $(filter ccsc_top,$(2)),$(BUILD)/$(1)/$(2)/3_place.congestion.png)
cts-$(1)-$(2): $(BUILD)/$(1)/$(2)/4_cts.odb
grt-$(1)-$(2): $(BUILD)/$(1)/$(2)/5_1_grt.odb \
  $(if $(filter ccsc_top,$(2)),$(BUILD)/$(1)/$(2)/5_1_grt.congestion_h.png $(BUILD)/$(1)/$(2)/5_1_grt.congestion_v.png)
route-$(1)-$(2): $(BUILD)/$(1)/$(2)/5_route.odb
final-$(1)-$(2): $(BUILD)/$(1)/$(2)/6_final.odb $(BUILD)/$(1)/$(2)/6_final.gds
eco-$(1)-$(2): $(BUILD)/$(1)/$(2)/7_eco.odb $(BUILD)/$(1)/$(2)/7_eco.gds $(BUILD)/$(1)/$(2)/7_eco.png
views-$(1)-$(2): $(BUILD)/$(1)/$(2)/views/$(2).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(2)/views/$(2)_$(corner).lib)
endef

# Macros of each level, and the partitions that the top holds as blocks:
# their abstracts for pictures and streaming, their GDS for the merge.
level_macros = $(if $(filter ccsc_bank,$(2)),fakeram_256x128 fakeram7_64x28) \
               $(if $(filter ccsc_sched,$(2)),fakeregfile_64x64)
macro_lefs   = $(foreach macro,$(call level_macros,$(1),$(2)),$(PLATFORM_DIR)/lef/$(macro).lef)
picture_lefs = $(call macro_lefs,$(1),$(2)) $(if $(filter ccsc_top,$(2)),$(call top_lefs,$(1)))
stream_lefs  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(call macro_lefs,$(1),$(2)) \
               $(if $(filter ccsc_top,$(2)),$(call top_lefs,$(1)))
stream_gds   = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
               $(if $(filter ccsc_top,$(2)),$(call extra_gds,$(1),$(2)))

# The SRAMs of the kit have abstracts only, so they stay empty cells in the
# GDS and are judged by their pins.
GDS_ALLOW_EMPTY := fakeram* fakeregfile*
KLAYOUT         ?= klayout
VIEW_CORNERS    := slow typical fast

# A layout stage: run_stage,REV,LEVEL,SCRIPT,STAGE
define run_stage
	@mkdir -p $(BUILD)/$(1)/$(2)/logs
	$(call run_env,$(1),$(2)) \
	  $$(PNR) $(FLOW_DIR)/stages/$(3).tcl > $(BUILD)/$(1)/$(2)/logs/$(4).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/logs/$(4).log; exit 1; }
	@cat $(BUILD)/$(1)/$(2)/$(4).timing.rpt
endef

# GDS of a finished stage: stream,REV,LEVEL,STAGE
# KLayout takes a relative LEF path from the DEF's folder and skips a file
# that it does not find there with a warning only: the top then placed its
# partitions as empty cells, and the mirrored banks at the wrong place. The
# LEF paths are therefore made absolute.
define stream
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stages/gds.py \
	  -rd def_file=$(BUILD)/$(1)/$(2)/$(3).def -rd out=$$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(call stream_lefs,$(1),$(2)))" -rd cell_gds="$(call stream_gds,$(1),$(2))" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(BUILD)/$(1)/$(2)/logs/$(3).gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(2)/logs/$(3).gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/$(2)/logs/$(3).gds.log
endef

# Picture of a stage's DEF: picture,REV,LEVEL,STAGE
define picture
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/$(1)/$(2)/$(3).def PICTURE_PNG=$$@ PICTURE_WIDTH=2400 \
	  PICTURE_LEFS="$(call picture_lefs,$(1),$(2))" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(FLOW_DIR)/stages/picture.tcl > $(BUILD)/$(1)/$(2)/logs/$(3).picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(2)/logs/$(3).picture.log; exit 1; }
	$(IMAGE_CONVERT) $$@ -resize 800x800 -colors 16 PNG8:$$@
endef

$(foreach rev,$(REVS),$(foreach level,$(LEVELS),$(eval $(call level_rules,$(rev),$(level)))))

.DELETE_ON_ERROR:
.PHONY: FORCE floorplan place cts grt route final eco views place-all layout-all
FORCE:

floorplan: floorplan-$(REV)-$(LEVEL)
place: place-$(REV)-$(LEVEL)
cts: cts-$(REV)-$(LEVEL)
grt: grt-$(REV)-$(LEVEL)
route: route-$(REV)-$(LEVEL)
final: final-$(REV)-$(LEVEL)
eco: eco-$(REV)-$(LEVEL)
views: views-$(REV)-$(LEVEL)
place-all: $(foreach rev,$(REVS),$(foreach level,$(LEVELS),place-$(rev)-$(level)))

# Every layout result: the scheduler and each revision's bank through ECO,
# GDS and their hand-off views, then each revision's top through ECO and GDS.
layout-all: eco-base-ccsc_sched views-base-ccsc_sched \
  $(foreach rev,$(REVS),eco-$(rev)-ccsc_bank views-$(rev)-ccsc_bank eco-$(rev)-ccsc_top)
