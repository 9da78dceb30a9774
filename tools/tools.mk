# ============================================================================
# tools.mk
# Tool commands and the synthesis rule
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

GATESYN ?= gatesyn
PNR     ?= laypnr -no_init -no_splash -threads 4 -exit
SIM     ?= poppy sim
EQCHECK ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------

# Threshold flavours; the first gives the flops.
SYNTH_VT ?= LVT RVT SLVT

SYNTH_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_MACROS  = fakeram7_64x28 fakeram_256x128 fakeregfile_64x64

# Slow corner (SS, 0.63 V, 100 C) of each flavour, then the SRAMs.
synth_libs = $(foreach vt,$(SYNTH_VT),$(sort $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
             $(foreach macro,$(SYNTH_MACROS),$(SYNTH_LIB_DIR)/$(macro).lib)

# The top is built with its partitions as black boxes, which are hardened
# and timed by their own views.
synth_blackboxes = $(if $(filter ccsc_top,$(1)),ccsc_sched ccsc_bank)

# Constraint files that a level's SDC reads
synth_sdc = constraints/$(1).sdc constraints/mode.sdc constraints/derate.sdc constraints/budget.sdc \
            $(if $(filter-out ccsc_top,$(1)),constraints/partition.sdc) /opt/signoff/sdc.tcl

# Design description of a level and revision; a level that is the same in
# both revisions has one.
design_json = $(firstword $(wildcard designs/$(2)-$(1).json) designs/$(2).json)

# ----------------------------------------------------------------------------
# Synthesis rule
# ----------------------------------------------------------------------------
# synth.files lists the sources; synth.key holds the checksums of all that
# synthesis reads. Both are rewritten only when their content changes, so a
# new date alone never reruns synthesis.

define write_if_changed
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

define synth_rules
$(BUILD)/$(1)/$(2)/synth.files: $(call design_json,$(1),$(2)) FORCE
	@mkdir -p $$(dir $$@)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $$< > $$@.new
	$$(write_if_changed)

$(BUILD)/$(1)/$(2)/synth.key: $(BUILD)/$(1)/$(2)/synth.files FORCE
	@{ $(GATESYN) --version; \
	   echo "flavours $(SYNTH_VT)"; \
	   echo "black boxes $(call synth_blackboxes,$(2))"; \
	   sha256sum tools/synth.tcl $(call synth_sdc,$(2)) $$(call synth_libs) $$$$(cat $$<); } > $$@.new
	$$(write_if_changed)

$(BUILD)/$(1)/$(2)/1_synth.v: $(BUILD)/$(1)/$(2)/synth.key
	@mkdir -p $(BUILD)/$(1)/$(2)/logs
	env -u SIGNOFF_MODE \
	  SYNTH_TOP=$(2) \
	  SYNTH_RESULTS=$(BUILD)/$(1)/$(2) \
	  SYNTH_FILES=$(BUILD)/$(1)/$(2)/synth.files \
	  SYNTH_BLACKBOXES="$(call synth_blackboxes,$(2))" \
	  SYNTH_LIBS="$$(call synth_libs)" \
	  SYNTH_VT="$(SYNTH_VT)" \
	  SYNTH_SDC=constraints/$(2).sdc \
	  $(GATESYN) tools/synth.tcl > $(BUILD)/$(1)/$(2)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(BUILD)/$(1)/$(2)/logs/1_synth.log

# SLVT share of the netlist; a phony target, so that a failed check fails
# again on every call.
vt-$(1)-$(2): $(BUILD)/$(1)/$(2)/1_synth.v
	@tclsh scripts/vt_share.tcl $$< $(2) > $(BUILD)/$(1)/$(2)/synth_vt.rpt; \
	  status=$$$$?; cat $(BUILD)/$(1)/$(2)/synth_vt.rpt; exit $$$$status

synth-$(1)-$(2): $(BUILD)/$(1)/$(2)/1_synth.v
endef

$(foreach rev,base final,$(foreach level,ccsc_sched ccsc_bank ccsc_top,$(eval $(call synth_rules,$(rev),$(level)))))

.PHONY: FORCE synth synth-all vt-all $(foreach rev,base final,$(foreach level,ccsc_sched ccsc_bank ccsc_top,vt-$(rev)-$(level) synth-$(rev)-$(level)))
FORCE:

synth: synth-$(REV)-$(LEVEL)
synth-all: $(foreach rev,base final,$(foreach level,ccsc_sched ccsc_bank ccsc_top,synth-$(rev)-$(level)))
vt-all: $(foreach rev,base final,$(foreach level,ccsc_sched ccsc_bank ccsc_top,vt-$(rev)-$(level)))
