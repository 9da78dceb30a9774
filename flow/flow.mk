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

# Constraints of the functional mode, per level; the files it sources are
# part of every key.
sdc_file ?= constraints/$(1).sdc
SDC_ALL  := $(sort $(wildcard constraints/*.sdc))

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

# The top reads its partitions' abstracts and slow-corner timing views, both
# written from the partitions' placement.
top_lefs  = $(BUILD)/$(1)/ccsc_bank/ccsc_bank.place.lef $(BUILD)/$(1)/ccsc_sched/ccsc_sched.place.lef
top_libs  = $(BUILD)/$(1)/ccsc_bank/ccsc_bank_slow.lib $(BUILD)/$(1)/ccsc_sched/ccsc_sched_slow.lib
extra_fp  = $(if $(filter ccsc_top,$(2)),$(call top_lefs,$(1)))
extra_pl  = $(if $(filter ccsc_top,$(2)),$(call top_libs,$(1)))

define level_rules
$(BUILD)/$(1)/$(2)/2_floorplan.key: $(BUILD)/$(1)/$(2)/1_synth.v $(call pin_file,$(1),$(2)) $(call extra_fp,$(1),$(2)) FORCE
	$$(call write_key,$(BUILD)/$(1)/$(2)/1_synth.v $(call sdc_file,$(2)) $(SDC_ALL) $(FLOW_LIB) \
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

$(BUILD)/$(1)/$(2)/views.key: $(BUILD)/$(1)/$(2)/3_place.key FORCE
	$$(call write_key,$(BUILD)/$(1)/$(2)/3_place.key $(FLOW_LIB) $(FLOW_DIR)/stages/views.tcl)

$(BUILD)/$(1)/$(2)/$(2).place.lef: $(BUILD)/$(1)/$(2)/$(2)_slow.lib

$(BUILD)/$(1)/$(2)/$(2)_slow.lib: $(BUILD)/$(1)/$(2)/views.key $(BUILD)/$(1)/$(2)/3_place.odb
	$(call run_env,$(1),$(2)) SDC_WITHOUT_DRIVERS=1 \
	  $$(PNR) $(FLOW_DIR)/stages/views.tcl > $(BUILD)/$(1)/$(2)/logs/views.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/logs/views.log; exit 1; }

$(BUILD)/$(1)/$(2)/3_place.png: $(BUILD)/$(1)/$(2)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/$(1)/$(2)/3_place.def PICTURE_PNG=$$@ PICTURE_WIDTH=2400 \
	  PICTURE_LEFS="$(call picture_lefs,$(1),$(2))" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(FLOW_DIR)/stages/picture.tcl > $(BUILD)/$(1)/$(2)/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(2)/logs/picture.log; exit 1; }
	$(IMAGE_CONVERT) $$@ -resize 800x -colors 16 PNG8:$$@

$(BUILD)/$(1)/$(2)/3_place.congestion.png: $(BUILD)/$(1)/$(2)/3_place.odb
	$(IMAGE_CONVERT) $(BUILD)/$(1)/$(2)/3_place.congestion.ppm -scale 800x -colors 32 PNG8:$$@

$(BUILD)/$(1)/$(2)/4_cts.key: $(BUILD)/$(1)/$(2)/3_place.key FORCE
	$$(call write_key,$(BUILD)/$(1)/$(2)/3_place.key $(FLOW_LIB) \
	  $(FLOW_DIR)/stages/cts.tcl $(FLOW_DIR)/$(2)/setup.tcl $(FLOW_DIR)/$(2)/clock.tcl)

$(BUILD)/$(1)/$(2)/4_cts.odb: $(BUILD)/$(1)/$(2)/4_cts.key $(BUILD)/$(1)/$(2)/3_place.odb
	$(call run_env,$(1),$(2)) \
	  $$(PNR) $(FLOW_DIR)/stages/cts.tcl > $(BUILD)/$(1)/$(2)/logs/4_cts.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/logs/4_cts.log; exit 1; }
	@cat $(BUILD)/$(1)/$(2)/4_cts.timing.rpt

floorplan-$(1)-$(2): $(BUILD)/$(1)/$(2)/2_floorplan.odb
place-$(1)-$(2): $(BUILD)/$(1)/$(2)/3_place.odb $(BUILD)/$(1)/$(2)/3_place.png \
  $(if $(filter-out ccsc_top,$(2)),$(BUILD)/$(1)/$(2)/$(2)_slow.lib,$(BUILD)/$(1)/$(2)/3_place.congestion.png)
cts-$(1)-$(2): $(BUILD)/$(1)/$(2)/4_cts.odb
endef

macro_lefs   = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)
picture_lefs = $(if $(filter ccsc_bank,$(2)),$(call macro_lefs,fakeram_256x128 fakeram7_64x28)) \
               $(if $(filter ccsc_sched,$(2)),$(call macro_lefs,fakeregfile_64x64)) \
               $(if $(filter ccsc_top,$(2)),$(call top_lefs,$(1)))

$(foreach rev,$(REVS),$(foreach level,$(LEVELS),$(eval $(call level_rules,$(rev),$(level)))))

.DELETE_ON_ERROR:
.PHONY: FORCE floorplan place cts place-all
FORCE:

floorplan: floorplan-$(REV)-$(LEVEL)
place: place-$(REV)-$(LEVEL)
cts: cts-$(REV)-$(LEVEL)
place-all: $(foreach rev,$(REVS),$(foreach level,$(LEVELS),place-$(rev)-$(level)))
