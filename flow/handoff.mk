# ============================================================================
# handoff.mk
# Hand-off views of each revision, and the comparison of their pins
# ============================================================================

# Release 1.1 hands off release 1.0's base revision unchanged, and the final
# revision with change 1 (empty RTT history slots), made of:
#   ccsc_bank   change 1's stage 8_change1 and its views/, under
#               change1/ccsc_bank, signed off in the run ccsc_bank-change1
#   ccsc_top    release 1.0's final top (7_eco database, DEF, netlist and
#               SPEF, not laid out again) with the GDS streamed again with
#               the changed bank (change1/ccsc_top/8_change1.gds), and
#               timing views written with the changed bank's timing views;
#               signed off in the run ccsc_top-change1
#   ccsc_sched  the base revision's layout and run, as in release 1.0

# Each revision's hand-off is written to HANDOFF_DIR/<rev>/ from the routed
# hand-off of every level (the ECO stage: 7_eco.odb, .def, .spef, .gds,
# and the partitions' views/), found under HANDOFF_SOURCE/<rev>/<level>/
# as the layout rules of flow.mk write it, and for the final revision's
# bank and top GDS under HANDOFF_SOURCE/change1/ as change1.mk writes them.
# With the default HANDOFF_SOURCE those rules bring each layout up to date
# first; another HANDOFF_SOURCE names a tree of finished layouts, which is
# only read. The constraints
# are read from HANDOFF_CONSTRAINTS, and each level's sign-off results
# from its run folder under SIGNOFF_DIR.
HANDOFF_SOURCE      ?= $(BUILD)
HANDOFF_DIR         ?= $(BUILD)/handoff
HANDOFF_CONSTRAINTS ?= constraints
SIGNOFF_DIR         ?= $(BUILD)/signoff
HANDOFF_MODES       := func shift
HANDOFF_TCL         := $(FLOW_DIR)/stages/handoff_views.tcl $(FLOW_DIR)/stages/views.tcl
# budget.sdc sources the sign-off command's port budget procedures.
HANDOFF_SDC_FILES    = $(sort $(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc)) /opt/signoff/sdc.tcl

# The scheduler is the same in both revisions: both hand-offs take the
# base revision's layout and its sign-off run. The final bank is change 1's
# stage (ho_stage) and views; the final top keeps release 1.0's layout
# files but for its GDS (ho_gds), and both are change 1's sign-off runs.
ho_change1 = $(filter final-ccsc_bank final-ccsc_top,$(1)-$(2))
ho_src     = $(HANDOFF_SOURCE)/$(if $(filter ccsc_sched,$(2)),base,$(if $(filter final-ccsc_bank,$(1)-$(2)),change1,$(1)))/$(2)
ho_stage   = $(if $(filter final-ccsc_bank,$(1)-$(2)),8_change1,7_eco)
ho_file    = $(call ho_src,$(1),$(2))/$(call ho_stage,$(1),$(2)).$(3)
ho_gds     = $(if $(filter final-ccsc_top,$(1)-$(2)),$(HANDOFF_SOURCE)/change1/ccsc_top/8_change1.gds,$(call ho_file,$(1),$(2),gds))
ho_out     = $(HANDOFF_DIR)/$(1)
ho_run     = $(SIGNOFF_DIR)/$(if $(filter ccsc_sched,$(2)),ccsc_sched,$(2)-$(if $(call ho_change1,$(1),$(2)),change1,$(1)))
ho_views   = $(call ho_src,$(1),$(2))/views/$(2).lef \
             $(foreach corner,$(VIEW_CORNERS),$(call ho_src,$(1),$(2))/views/$(2)_$(corner).lib)
ho_parts   = $(foreach part,$(PARTITIONS),$(call ho_views,$(1),$(part)))
ho_inputs  = $(foreach ext,odb def spef,$(call ho_file,$(1),$(2),$(ext))) $(call ho_gds,$(1),$(2)) \
             $(if $(filter ccsc_top,$(2)),$(call ho_parts,$(1)),$(call ho_views,$(1),$(2)))
ho_reports = $(call ho_run,$(1),$(2))/report.json \
             $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(foreach report,setup hold,\
               $(call ho_run,$(1),$(2))/timing/$(mode)/$(corner)/$(report).rpt)))

# A layout tool session of a hand-off view: ho_session,REV,LEVEL,SCRIPT,SETTINGS
# HANDOFF_STAGE names the stage whose database and SPEF are read. At the
# top, HANDOFF_PARTITION_VIEWS names the views folder of each partition
# (those in the level's key), whose timing views then take the place of
# those that setup.tcl names: the final top's are change 1's bank views.
ho_part_views = $(foreach part,$(PARTITIONS),$(part) $(call ho_src,$(1),$(part))/views)
ho_session = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) LEVEL=$(2) REV=$(1) \
             RESULTS=$(call ho_src,$(1),$(2)) SDC=$(HANDOFF_CONSTRAINTS)/$(2).sdc \
             HANDOFF_STAGE=$(call ho_stage,$(1),$(2)) \
             $(if $(filter ccsc_top,$(2)),HANDOFF_PARTITION_VIEWS="$(call ho_part_views,$(1))") $(4) \
             $(PNR) $(FLOW_DIR)/stages/$(3)

# Runs a command with its output to a log, and prints the target and the
# time it took: timed,LOG,COMMAND
define timed
	@mkdir -p $(dir $@) $(dir $(1))
	@start=$$(date +%s%N); $(2) > $(1) 2>&1 || { tail -30 $(1); exit 1; }; \
	  echo "wrote $@ ($$(stat -c %s $@) bytes) in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
endef

# Views of one level of one revision: handoff_level,REV,LEVEL
# A level's key holds the checksums of its routed hand-off, with the path
# of each file, and so names where every view comes from; the key of its
# written views adds the scripts, the level's settings and the
# constraints, so that a view is written again when one of them changes.
define handoff_level
$(call ho_out,$(1))/keys/$(2).key: $(call ho_inputs,$(1),$(2)) FORCE
	$$(call write_key,$(call ho_inputs,$(1),$(2)))

$(call ho_out,$(1))/keys/$(2).views.key: $(call ho_out,$(1))/keys/$(2).key FORCE
	$$(call write_key,$(call ho_out,$(1))/keys/$(2).key $(FLOW_LIB) $(HANDOFF_TCL) \
	  $(FLOW_DIR)/$(2)/setup.tcl $(HANDOFF_SDC_FILES))

$(call ho_out,$(1))/keys/$(2).pins.key: $(call ho_out,$(1))/keys/$(2).key FORCE
	$$(call write_key,$(call ho_out,$(1))/keys/$(2).key $(FLOW_DIR)/stages/handoff_pins.py scripts/layout_db.py)

$(call ho_out,$(1))/keys/$(2).signoff.key: $(call ho_out,$(1))/keys/$(2).key $(call ho_reports,$(1),$(2)) FORCE
	$$(call write_key,$(call ho_out,$(1))/keys/$(2).key $(call ho_reports,$(1),$(2)) \
	  $(FLOW_DIR)/stages/handoff_signoff.py $(HANDOFF_SDC_FILES))

# GDS: the stage's stream; the top's holds the partitions and macros.
$(call ho_out,$(1))/gds/$(2).gds: $(call ho_out,$(1))/keys/$(2).key
	$$(call timed,$(call ho_out,$(1))/logs/$(2).gds.log,cp -v $(call ho_gds,$(1),$(2)) $$@)

# Parasitics of the flow's extraction, in the stage's SPEF.
$(call ho_out,$(1))/spef/$(2).spef: $(call ho_out,$(1))/keys/$(2).key
	$$(call timed,$(call ho_out,$(1))/logs/$(2).spef.log,cp -v $(call ho_file,$(1),$(2),spef) $$@)

# Netlists without and with the physical-only cells, from one session.
$(call ho_out,$(1))/netlist/$(2).v $(call ho_out,$(1))/netlist/$(2).phys.v &: $(call ho_out,$(1))/keys/$(2).views.key
	$$(call timed,$(call ho_out,$(1))/logs/$(2).netlist.log,$$(call ho_session,$(1),$(2),handoff_views.tcl,HANDOFF_VIEW=netlist NETLIST_OUT=$(call ho_out,$(1))/netlist/$(2).v PHYS_OUT=$(call ho_out,$(1))/netlist/$(2).phys.v))

# Constraints of each mode, as the routed design is timed.
$(foreach mode,$(HANDOFF_MODES),$(call ho_out,$(1))/sdc/$(2).$(mode).sdc): \
  $(call ho_out,$(1))/sdc/$(2).%.sdc: $(call ho_out,$(1))/keys/$(2).views.key
	$$(call timed,$(call ho_out,$(1))/logs/$(2).sdc.$$*.log,$$(call ho_session,$(1),$(2),handoff_views.tcl,SIGNOFF_MODE=$$* HANDOFF_VIEW=sdc SDC_OUT=$$@))

# Outline and pins.
$(call ho_out,$(1))/pins/$(2).pins.def: $(call ho_out,$(1))/keys/$(2).pins.key
	$$(call timed,$(call ho_out,$(1))/logs/$(2).pins.log,python3 $(FLOW_DIR)/stages/handoff_pins.py $(call ho_file,$(1),$(2),def) $$@)

# Sign-off results of the run that signed the level off.
$(call ho_out,$(1))/signoff/$(2)/inputs.tsv: $(call ho_out,$(1))/keys/$(2).signoff.key
	$$(call timed,$(call ho_out,$(1))/logs/$(2).signoff.log,python3 $(FLOW_DIR)/stages/handoff_signoff.py $(call ho_run,$(1),$(2)) $(call ho_out,$(1))/signoff/$(2) $(HANDOFF_SOURCE) $(HANDOFF_CONSTRAINTS))
	@cat $(call ho_out,$(1))/logs/$(2).signoff.log

ho_files_$(1)_$(2) := $(call ho_out,$(1))/gds/$(2).gds $(call ho_out,$(1))/spef/$(2).spef \
  $(call ho_out,$(1))/netlist/$(2).v $(call ho_out,$(1))/netlist/$(2).phys.v \
  $(foreach mode,$(HANDOFF_MODES),$(call ho_out,$(1))/sdc/$(2).$(mode).sdc) \
  $(call ho_out,$(1))/pins/$(2).pins.def $(call ho_out,$(1))/signoff/$(2)/inputs.tsv \
  $(call ho_out,$(1))/lef/$(2).lef \
  $(foreach corner,$(VIEW_CORNERS),$(call ho_out,$(1))/lib/$(2)_$(corner).lib)
endef

# The partitions' abstract and timing views are those that the top was
# built with (views/ of the ECO stage, written by views.tcl); the final
# bank's are change 1's, written as the release's from its stage.
define handoff_partition
$(call ho_out,$(1))/lef/$(2).lef: $(call ho_out,$(1))/keys/$(2).key
	$$(call timed,$(call ho_out,$(1))/logs/$(2).lef.log,cp -v $(call ho_src,$(1),$(2))/views/$(2).lef $$@)

$(foreach corner,$(VIEW_CORNERS),$(call ho_out,$(1))/lib/$(2)_$(corner).lib): \
  $(call ho_out,$(1))/lib/$(2)_%.lib: $(call ho_out,$(1))/keys/$(2).key
	$$(call timed,$(call ho_out,$(1))/logs/$(2).lib.$$*.log,cp -v $(call ho_src,$(1),$(2))/views/$(2)_$$*.lib $$@)
endef

# The top's abstract: views.tcl writes it as for a partition, then the
# monitor keep-out's obstructions on M1 to M4 are added, with a note of
# what the abstract leaves open above it. The top's timing view at each
# corner is written in a session of its own, from the constraints of the
# layout flow's mode without input drivers, as the partitions' are, with
# the partitions' timing views of the revision's hand-off (the final top's
# with change 1's bank).
define handoff_top
$(call ho_out,$(1))/lef/$(2).lef: $(call ho_out,$(1))/keys/$(2).views.key
	$$(call timed,$(call ho_out,$(1))/logs/$(2).lef.log,{ $$(call ho_session,$(1),$(2),views.tcl,VIEW_SOURCE=$(call ho_stage,$(1),$(2)) VIEW_LEF=$$@) && $$(call ho_session,$(1),$(2),handoff_views.tcl,HANDOFF_VIEW=keepout LEF_OUT=$$@); })
	@grep "^# Keep-out\|^#   " $$@

$(foreach corner,$(VIEW_CORNERS),$(call ho_out,$(1))/lib/$(2)_$(corner).lib): \
  $(call ho_out,$(1))/lib/$(2)_%.lib: $(call ho_out,$(1))/keys/$(2).views.key
	$$(call timed,$(call ho_out,$(1))/logs/$(2).lib.$$*.log,env -u SIGNOFF_MODE $$(call ho_session,$(1),$(2),handoff_views.tcl,SDC_WITHOUT_DRIVERS=1 HANDOFF_VIEW=lib VIEW_CORNER=$$* LIB_OUT=$$@ LIB_SDC=$(call ho_out,$(1))/logs/$(2)_$$*.lib.sdc))
endef

# A revision: every level's views, and a manifest of the files with their
# sizes and checksums.
define handoff_rev
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(1),$(level))))
$(foreach part,$(PARTITIONS),$(eval $(call handoff_partition,$(1),$(part))))
$(eval $(call handoff_top,$(1),ccsc_top))

$(call ho_out,$(1))/MANIFEST.tsv: $(foreach level,$(LEVELS),$$(ho_files_$(1)_$(level)))
	@cd $(call ho_out,$(1)) && { printf 'file\tbytes\tsha256\n'; \
	  find . -type f ! -path './keys/*' ! -path './logs/*' ! -name 'MANIFEST.tsv*' | sort | \
	  while read -r file; do \
	    printf '%s\t%s\t%s\n' "$$$${file#./}" "$$$$(stat -c %s "$$$$file")" "$$$$(sha256sum "$$$$file" | cut -c1-64)"; \
	  done; } > MANIFEST.tsv.new && mv MANIFEST.tsv.new MANIFEST.tsv
	@echo "$(call ho_out,$(1))/MANIFEST.tsv: $$$$(($$$$(wc -l < $(call ho_out,$(1))/MANIFEST.tsv) - 1)) files"

handoff-$(1): $(call ho_out,$(1))/MANIFEST.tsv
endef

$(foreach rev,$(REVS),$(eval $(call handoff_rev,$(rev))))

# The final revision reuses the base's outline and pins: the top's and the
# bank's outline and pin files, and the bank's abstract (size and pins),
# must be the same in both. A phony target, so that a difference fails
# again on every call.
HANDOFF_COMPARED = --def $(HANDOFF_DIR)/base/pins/ccsc_top.pins.def $(HANDOFF_DIR)/final/pins/ccsc_top.pins.def \
                   --def $(HANDOFF_DIR)/base/pins/ccsc_bank.pins.def $(HANDOFF_DIR)/final/pins/ccsc_bank.pins.def \
                   --lef $(HANDOFF_DIR)/base/lef/ccsc_bank.lef $(HANDOFF_DIR)/final/lef/ccsc_bank.lef

handoff-compare: $(filter-out --def --lef,$(HANDOFF_COMPARED))
	python3 scripts/compare_pins.py $(HANDOFF_COMPARED)

handoff: handoff-base handoff-final handoff-compare

.PHONY: handoff handoff-compare $(foreach rev,$(REVS),handoff-$(rev))
