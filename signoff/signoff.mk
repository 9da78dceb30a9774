# ============================================================================
# signoff.mk
# make signoff: every level rebuilt to GDS, a whole sign-off run of each
# configuration, and the project's own checks on the hand-off
# ============================================================================
# Included after tools/tools.mk, flow/flow.mk, tools/eqcheck.mk and
# tools/checks.mk, whose targets it calls.
#
#   make signoff          layouts, the five whole sign-off runs (with
#                         --record, or $(SIGNOFF_RUN_MODE)), then the own
#                         checks and the fault test
#                         of each own check
#   make signoff-checks   the own checks and fault tests alone, on the
#                         layouts in $(BUILD) and the run folders in
#                         $(SIGNOFF_DIR) as they stand; it depends on no
#                         layout rule and starts no sign-off run
#
# Each item is run by scripts/signoff_all.sh, which keeps its log in
# $(SIGNOFF_OUT)/signoff-logs/<item>.log and its verdict (PASS, FAIL or
# CANNOT RUN) with its wall time, and goes on to the next item whatever the
# verdict. The summary, one line per item and the total wall time, ends the
# output and is written to $(SIGNOFF_OUT)/signoff-summary.txt; the target
# exits non-zero unless every item passed. A sign-off run passes only with
# SIGNOFF PASS. The checks' own outputs go to $(SIGNOFF_OUT)/signoff-work.
#
# Order, with $(SIGNOFF_SLOTS) items at a time:
#   1. the partitions through ECO, GDS and their hand-off views, side by
#      side ($(SIGNOFF_LAYOUT_JOBS) at a time, each stage on the flow's
#      THREADS = 4); the scheduler once, in the base revision
#   2. the two tops on the partitions' hand-off, side by side, while the
#      partitions' whole runs go one after the other
#   3. each top's whole run, after every partition's run: the top's levels
#      check reads them under build/signoff
#   4. own checks as soon as their inputs exist: layout checks beside the
#      whole runs, flat timing and the summed drop of a revision after its
#      top's run, beside the next run
# Only one whole sign-off run goes at a time.
#
# Example of the checks alone on an existing hand-off, with outputs kept
# apart from the default build folder:
#   make signoff-checks BUILD=build/final-pass SIGNOFF_OUT=build/signoff-dev

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

SIGNOFF_DIR           ?= build/signoff
SIGNOFF_OUT           ?= build
SIGNOFF_SLOTS         ?= 2
SIGNOFF_LAYOUT_JOBS   ?= 3
SIGNOFF_PART_JOBS     ?= 6
SIGNOFF_TOP_JOBS      ?= 8
SIGNOFF_CHECK_THREADS ?= 4
SIGNOFF_CHECKS_ONLY   ?=
SIGNOFF_RUN_MODE      ?= --record
SIGNOFF_PART_RUN_MODE ?= $(SIGNOFF_RUN_MODE)
SIGNOFF_TOP_RUN_MODE  ?= $(SIGNOFF_RUN_MODE)

# SIGNOFF_RUN_MODE
#               flag of each whole run: --record writes the run's main
#               figures to runs/signoff.csv; --release runs the release
#               bars instead, and its record check compares the figures
#               with the committed runs/signoff.csv (make signoff
#               SIGNOFF_RUN_MODE=--release at a release commit).
#               sign-off refuses the two flags together (SIGNOFF ERROR: a
#               release compares with the record, which is written in a
#               run of its own)
# SIGNOFF_PART_RUN_MODE, SIGNOFF_TOP_RUN_MODE
#               the same flag for the partitions' runs and for the tops'
#               runs apart, e.g. the tops recorded anew (--record) after a
#               change to the top alone, without running the partitions'
#               runs in record mode
# SIGNOFF_DIR   whole-run folders (--out), one per configuration; the top's
#               levels check finds the partitions' runs under build/signoff
# SIGNOFF_OUT   folder of the logs, the checks' outputs and the summary
# SIGNOFF_SLOTS items at a time: one whole run and one layout or check
# SIGNOFF_PART_JOBS, SIGNOFF_TOP_JOBS
#               cores of a partition's and of a top's whole run. A top's
#               run took 74 to 91 minutes at 8 to 12 cores, most of it in
#               drc (run 007). An ASAP7 run above 90,000 cells needs -j 4
#               where memory is short (113,000 cells fitted in 48 GB at
#               -j 4); the tops count about 111,000 and 116,000 cells over
#               all levels and passed at -j 8 and -j 12
# SIGNOFF_CHECK_THREADS
#               threads of flat timing and of each equivalence check

signoff_logs    := $(SIGNOFF_OUT)/signoff-logs
signoff_work    := $(SIGNOFF_OUT)/signoff-work
signoff_summary := $(SIGNOFF_OUT)/signoff-summary.txt
signoff_item    := bash scripts/signoff_all.sh item $(signoff_logs)

# A sub-make that make -n does not start; layout items name $(MAKE) itself,
# so that make -n prints the layout plan.
signoff_make    = $(MAKE) --no-print-directory

# What an item waits for in the whole target; nothing in signoff-checks.
signoff_wait  = $(if $(SIGNOFF_CHECKS_ONLY),,| $(addprefix signoff-,$(1)))
signoff_after = $(if $(SIGNOFF_CHECKS_ONLY),,$(foreach item,$(1),--after $(item)))
signoff_ran   = $(if $(SIGNOFF_CHECKS_ONLY),,$(foreach item,$(1),--after-run $(item)))

# The hand-off layouts, rev-level; the scheduler is in the base revision only.
signoff_handoff := base-ccsc_sched base-ccsc_bank final-ccsc_bank base-ccsc_top final-ccsc_top
signoff_rev      = $(word 1,$(subst -, ,$(1)))
signoff_level    = $(word 2,$(subst -, ,$(1)))
signoff_layout   = $(if $(filter ccsc_top,$(1)),layout-tops,layout-partitions)

# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

signoff_layout_items := layout-partitions layout-tops

signoff_run_items := run-ccsc_bank-base run-ccsc_bank-final run-ccsc_sched \
                     run-ccsc_top-base run-ccsc_top-final

signoff_check_items := \
  scan-flush-base scan-flush-final \
  flat-timing-base flat-timing-final \
  ir-sum-base ir-sum-final \
  clock-insertion-base clock-insertion-final \
  $(addprefix floorplan-,$(signoff_handoff)) \
  $(addprefix slvt-,$(signoff_handoff)) \
  reset-xcheck-base reset-xcheck-final

# ----------------------------------------------------------------------------
# Fault tests added with new checks
# ----------------------------------------------------------------------------
# Each fault test of an own check that is added to tests/faults/ gets an
# entry in this list and its rule in the block below, so that `make signoff`
# sees the check fail on its bad input. An entry stands only for a script
# that is in tests/faults/.
#
#   fault-eq-state-<rev>-<level>   tests/faults/netlist_state_fault.py, by
#                                  the target eq-state-fault-<rev>-<level>
#   fault-eq-assign                tests/faults/netlist_assign_fault.py on the
#                                  routed base bank
#   fault-scan-balance-base        tests/faults/scan_balance_fault.py: the
#                                  base top with chains 10 and 11 joined,
#                                  which the scan balance check must fail
#   fault-clock-insertion          tests/faults/clock_insertion_fault.py: the
#                                  base top's sign-off netlist with one
#                                  register's clock pin left open
signoff_added_faults := \
  $(addprefix fault-eq-state-,$(signoff_handoff)) \
  fault-scan-balance-base \
  fault-eq-assign \
  fault-clock-insertion

define signoff_added_fault_rules
signoff-fault-eq-state-$(1): $(call signoff_wait,$(call signoff_layout,$(call signoff_level,$(1))))
	@$(signoff_item) fault-eq-state-$(1) make $(call signoff_after,$(call signoff_layout,$(call signoff_level,$(1)))) -- \
	  bash scripts/signoff_all.sh eq-fault eq-state-fault $(call signoff_rev,$(1)) $(call signoff_level,$(1)) \
	  $(BUILD) $(signoff_work)/eq-state/$(1)/build $(signoff_work)/eq-state/$(1) $(SIGNOFF_CHECK_THREADS)
endef
$(foreach handoff,$(signoff_handoff),$(eval $(call signoff_added_fault_rules,$(handoff))))

signoff-fault-scan-balance-base: $(call signoff_wait,layout-tops)
	@$(signoff_item) fault-scan-balance-base check $(call signoff_after,layout-tops) -- \
	  python3 tests/faults/scan_balance_fault.py $(BUILD)/base/ccsc_top/7_eco.v \
	  $(BUILD)/base/ccsc_bank/7_eco.v $(BUILD)/base/ccsc_sched/7_eco.v \
	  --work $(signoff_work)/faults/scan_balance

# Equivalence check's netlist copy: the routed base bank with one continuous
# assignment added must be refused.
signoff-fault-eq-assign: $(call signoff_wait,layout-partitions)
	@$(signoff_item) fault-eq-assign check $(call signoff_after,layout-partitions) -- \
	  python3 tests/faults/netlist_assign_fault.py $(BUILD)/base/ccsc_bank/7_eco.v \
	  $(signoff_work)/faults/eq_assign

# Clock insertion: one register's clock pin left open in a copy of the base
# top's sign-off netlist; the check must fail and name that pin alone.
signoff-fault-clock-insertion: $(call signoff_wait,run-ccsc_top-base)
	@$(signoff_item) fault-clock-insertion check \
	  $(call signoff_ran,run-ccsc_bank-base run-ccsc_sched run-ccsc_top-base) -- \
	  env INSERTION_THREADS=$(SIGNOFF_CHECK_THREADS) \
	  python3 tests/faults/clock_insertion_fault.py $(SIGNOFF_DIR)/ccsc_top-base \
	  $(SIGNOFF_DIR)/ccsc_bank-base $(SIGNOFF_DIR)/ccsc_sched $(signoff_work)/faults/clock_insertion
# ----------------------------------------------------------------------------
# End of the added fault tests
# ----------------------------------------------------------------------------

signoff_fault_items := \
  fault-floorplan fault-scan fault-reset fault-flat-timing \
  fault-ir-sum case-ir-sum-pass fault-slvt \
  $(addprefix fault-eq-gate-,$(signoff_handoff)) \
  $(signoff_added_faults)

signoff_all_items    := $(signoff_layout_items) $(signoff_run_items) $(signoff_check_items) $(signoff_fault_items)
signoff_checks_items := $(signoff_check_items) $(signoff_fault_items)

# ----------------------------------------------------------------------------
# Top-level targets
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-checks $(addprefix signoff-,$(signoff_all_items))

signoff:
	@bash scripts/signoff_all.sh start $(signoff_logs)
	-+$(MAKE) --no-print-directory -k -j$(SIGNOFF_SLOTS) $(addprefix signoff-,$(signoff_all_items))
	@bash scripts/signoff_all.sh summary $(signoff_logs) $(signoff_summary) $(signoff_all_items)

signoff-checks:
	@bash scripts/signoff_all.sh start $(signoff_logs)
	-+$(MAKE) --no-print-directory -k -j$(SIGNOFF_SLOTS) SIGNOFF_CHECKS_ONLY=1 $(addprefix signoff-,$(signoff_checks_items))
	@bash scripts/signoff_all.sh summary $(signoff_logs) $(signoff_summary) $(signoff_checks_items)

# ----------------------------------------------------------------------------
# 1. Layouts: the targets of layout-all, partitions first
# ----------------------------------------------------------------------------

signoff-layout-partitions:
	+@$(signoff_item) layout-partitions make -- \
	  $(MAKE) --no-print-directory -j$(SIGNOFF_LAYOUT_JOBS) \
	  eco-base-ccsc_sched views-base-ccsc_sched \
	  eco-base-ccsc_bank views-base-ccsc_bank \
	  eco-final-ccsc_bank views-final-ccsc_bank

# Both tops in one make call, so that the keys of the partitions that they
# read are checked by one process only.
signoff-layout-tops: | signoff-layout-partitions
	+@$(signoff_item) layout-tops make --after layout-partitions -- \
	  $(MAKE) --no-print-directory -j2 eco-base-ccsc_top eco-final-ccsc_top

# ----------------------------------------------------------------------------
# 2. Whole sign-off runs, one at a time, partitions first
# ----------------------------------------------------------------------------

signoff-run-ccsc_bank-base: | signoff-layout-partitions
	@$(signoff_item) run-ccsc_bank-base signoff --after layout-partitions \
	  --report $(SIGNOFF_DIR)/ccsc_bank-base/report.json -- \
	  signoff run signoff/ccsc_bank.toml -D build=$(BUILD) -D rev=base \
	  -j $(SIGNOFF_PART_JOBS) $(SIGNOFF_PART_RUN_MODE) --out $(SIGNOFF_DIR)/ccsc_bank-base

signoff-run-ccsc_bank-final: | signoff-run-ccsc_bank-base
	@$(signoff_item) run-ccsc_bank-final signoff --after layout-partitions \
	  --report $(SIGNOFF_DIR)/ccsc_bank-final/report.json -- \
	  signoff run signoff/ccsc_bank.toml -D build=$(BUILD) -D rev=final \
	  -j $(SIGNOFF_PART_JOBS) $(SIGNOFF_PART_RUN_MODE) --out $(SIGNOFF_DIR)/ccsc_bank-final

signoff-run-ccsc_sched: | signoff-run-ccsc_bank-final
	@$(signoff_item) run-ccsc_sched signoff --after layout-partitions \
	  --report $(SIGNOFF_DIR)/ccsc_sched/report.json -- \
	  signoff run signoff/ccsc_sched.toml -D build=$(BUILD) \
	  -j $(SIGNOFF_PART_JOBS) $(SIGNOFF_PART_RUN_MODE) --out $(SIGNOFF_DIR)/ccsc_sched

signoff-run-ccsc_top-base: | signoff-run-ccsc_sched signoff-layout-tops
	@$(signoff_item) run-ccsc_top-base signoff --after layout-tops \
	  --report $(SIGNOFF_DIR)/ccsc_top-base/report.json -- \
	  signoff run signoff/ccsc_top.toml -D build=$(BUILD) -D rev=base \
	  -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_TOP_RUN_MODE) --out $(SIGNOFF_DIR)/ccsc_top-base

signoff-run-ccsc_top-final: | signoff-run-ccsc_top-base
	@$(signoff_item) run-ccsc_top-final signoff --after layout-tops \
	  --report $(SIGNOFF_DIR)/ccsc_top-final/report.json -- \
	  signoff run signoff/ccsc_top.toml -D build=$(BUILD) -D rev=final \
	  -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_TOP_RUN_MODE) --out $(SIGNOFF_DIR)/ccsc_top-final

# ----------------------------------------------------------------------------
# 3. Own checks on the hand-off of each revision
# ----------------------------------------------------------------------------

define signoff_revision_checks
signoff-scan-flush-$(1): $(call signoff_wait,layout-tops)
	@$(signoff_item) scan-flush-$(1) check $(call signoff_after,layout-tops) -- \
	  python3 scripts/scan_flush.py $(BUILD)/$(1)/ccsc_top/7_eco.v \
	  --block $(BUILD)/$(1)/ccsc_bank/7_eco.v --block $(BUILD)/base/ccsc_sched/7_eco.v \
	  --work $(signoff_work)/scan_flush/$(1)

signoff-flat-timing-$(1): $(call signoff_wait,run-ccsc_top-$(1))
	@$(signoff_item) flat-timing-$(1) check \
	  $(call signoff_ran,run-ccsc_bank-$(1) run-ccsc_sched run-ccsc_top-$(1)) -- \
	  env FLAT_TOP=$(SIGNOFF_DIR)/ccsc_top-$(1) FLAT_BANK=$(SIGNOFF_DIR)/ccsc_bank-$(1) \
	  FLAT_SCHED=$(SIGNOFF_DIR)/ccsc_sched FLAT_OUT=$(signoff_work)/flat/$(1) \
	  FLAT_THREADS=$(SIGNOFF_CHECK_THREADS) sta -no_splash -exit scripts/flat_timing.tcl

signoff-ir-sum-$(1): $(call signoff_wait,run-ccsc_top-$(1))
	@$(signoff_item) ir-sum-$(1) check \
	  $(call signoff_ran,run-ccsc_bank-$(1) run-ccsc_sched run-ccsc_top-$(1)) -- \
	  python3 scripts/ir_sum.py $(SIGNOFF_DIR)/ccsc_top-$(1) --def $(BUILD)/$(1)/ccsc_top/7_eco.def \
	  --lef $(BUILD)/$(1)/ccsc_bank/ccsc_bank.lef --lef $(BUILD)/base/ccsc_sched/ccsc_sched.lef \
	  --part ccsc_bank=$(SIGNOFF_DIR)/ccsc_bank-$(1) --part ccsc_sched=$(SIGNOFF_DIR)/ccsc_sched

signoff-clock-insertion-$(1): $(call signoff_wait,run-ccsc_top-$(1))
	@$(signoff_item) clock-insertion-$(1) check \
	  $(call signoff_ran,run-ccsc_bank-$(1) run-ccsc_sched run-ccsc_top-$(1)) -- \
	  env INSERTION_TOP=$(SIGNOFF_DIR)/ccsc_top-$(1) INSERTION_BANK=$(SIGNOFF_DIR)/ccsc_bank-$(1) \
	  INSERTION_SCHED=$(SIGNOFF_DIR)/ccsc_sched INSERTION_OUT=$(signoff_work)/clock_insertion/$(1) \
	  INSERTION_THREADS=$(SIGNOFF_CHECK_THREADS) sta -no_splash -exit scripts/clock_insertion.tcl

signoff-reset-xcheck-$(1): $(call signoff_wait,layout-partitions)
	@$(signoff_item) reset-xcheck-$(1) make -- \
	  $(signoff_make) reset-xcheck-$(1) XCHECK_DIR=$(signoff_work)/reset_xcheck
endef

$(foreach rev,base final,$(eval $(call signoff_revision_checks,$(rev))))

# ----------------------------------------------------------------------------
# 4. Own checks on the hand-off of each level
# ----------------------------------------------------------------------------

define signoff_level_checks
signoff-floorplan-$(1): $(call signoff_wait,$(call signoff_layout,$(call signoff_level,$(1))))
	@$(signoff_item) floorplan-$(1) check $(call signoff_after,$(call signoff_layout,$(call signoff_level,$(1)))) -- \
	  python3 scripts/check_floorplan.py $(BUILD)/$(call signoff_rev,$(1))/$(call signoff_level,$(1))/7_eco.def \
	  --rev $(call signoff_rev,$(1)) --routed

signoff-slvt-$(1): $(call signoff_wait,$(call signoff_layout,$(call signoff_level,$(1))))
	@$(signoff_item) slvt-$(1) check $(call signoff_after,$(call signoff_layout,$(call signoff_level,$(1)))) -- \
	  tclsh scripts/vt_share.tcl $(BUILD)/$(call signoff_rev,$(1))/$(call signoff_level,$(1))/7_eco.v \
	  $(call signoff_level,$(1))

signoff-fault-eq-gate-$(1): $(call signoff_wait,$(call signoff_layout,$(call signoff_level,$(1))))
	@$(signoff_item) fault-eq-gate-$(1) make $(call signoff_after,$(call signoff_layout,$(call signoff_level,$(1)))) -- \
	  bash scripts/signoff_all.sh eq-fault eq-fault $(call signoff_rev,$(1)) $(call signoff_level,$(1)) \
	  $(BUILD) $(signoff_work)/eq-gate/$(1)/build $(signoff_work)/eq-gate/$(1) $(SIGNOFF_CHECK_THREADS)
endef

$(foreach handoff,$(signoff_handoff),$(eval $(call signoff_level_checks,$(handoff))))

# ----------------------------------------------------------------------------
# 5. Each own check seen failing on its bad input
# ----------------------------------------------------------------------------

# Floorplan and scan targets: edited placed DEFs of the base revision.
signoff-fault-floorplan: $(call signoff_wait,layout-tops)
	@$(signoff_item) fault-floorplan check $(call signoff_after,layout-tops) -- \
	  python3 tests/faults/floorplan_faults.py $(BUILD)/base $(signoff_work)/faults/floorplan

# Scan shift: a cut chain link and a scan enable tied low in the routed
# scheduler (the script writes to build/checks/faults/scan).
signoff-fault-scan: $(call signoff_wait,layout-partitions)
	@$(signoff_item) fault-scan check $(call signoff_after,layout-partitions) -- \
	  python3 tests/faults/scan_faults.py $(BUILD)/base/ccsc_sched/7_eco.v

# Four-state reset: the clean RTL passes and a removed reset fails (the
# script writes to build/checks/faults/reset).
signoff-fault-reset: $(call signoff_wait,layout-partitions)
	@$(signoff_item) fault-reset check -- \
	  python3 tests/faults/reset_faults.py base

# Flat timing: one net of the base top's parasitics made 40 times heavier.
signoff-fault-flat-timing: $(call signoff_wait,run-ccsc_top-base)
	@$(signoff_item) fault-flat-timing check \
	  $(call signoff_ran,run-ccsc_bank-base run-ccsc_sched run-ccsc_top-base) -- \
	  bash scripts/signoff_all.sh flat-fault $(SIGNOFF_DIR)/ccsc_top-base $(SIGNOFF_DIR)/ccsc_bank-base \
	  $(SIGNOFF_DIR)/ccsc_sched $(signoff_work)/faults/flat $(SIGNOFF_CHECK_THREADS)

# Summed drop: the failing and the passing case of tests/cases/ir_sum.
signoff-fault-ir-sum: $(call signoff_wait,layout-partitions)
	@$(signoff_item) fault-ir-sum fails --says "FAIL:" -- \
	  python3 scripts/ir_sum.py tests/cases/ir_sum/fail/top --def tests/cases/ir_sum/top.def \
	  --lef tests/cases/ir_sum/partitions.lef \
	  --part ccsc_bank=tests/cases/ir_sum/fail/bank --part ccsc_sched=tests/cases/ir_sum/fail/sched

signoff-case-ir-sum-pass: $(call signoff_wait,layout-partitions)
	@$(signoff_item) case-ir-sum-pass check -- \
	  python3 scripts/ir_sum.py tests/cases/ir_sum/pass/top --def tests/cases/ir_sum/top.def \
	  --lef tests/cases/ir_sum/partitions.lef \
	  --part ccsc_bank=tests/cases/ir_sum/pass/bank --part ccsc_sched=tests/cases/ir_sum/pass/sched

# SLVT share: a netlist with two thirds SLVT cells.
signoff-fault-slvt: $(call signoff_wait,layout-partitions)
	@$(signoff_item) fault-slvt fails --says "FAIL: SLVT" -- \
	  tclsh scripts/vt_share.tcl tests/cases/vt_share_over_limit.v vt_share_over_limit
