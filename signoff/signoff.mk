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
# Release 1.1 ships release 1.0's base revision and the final revision with
# change 1 (flow/change1/change1.mk): release 1.0 is rebuilt as the
# change's start, the change is laid into its final bank, and the changed
# final bank and the final top with it are signed off in their own
# configurations (signoff/ccsc_bank-change1.toml, ccsc_top-change1.toml).
# Release 1.0's final bank and top are not signed off again; every own check
# of the final revision judges the shipped, changed files.
#
# Order, with $(SIGNOFF_SLOTS) items at a time:
#   1. the partitions through ECO, GDS and their hand-off views, side by
#      side ($(SIGNOFF_LAYOUT_JOBS) at a time, each stage on the flow's
#      THREADS = 4); the scheduler once, in the base revision
#   2. change 1 on the final bank, while the base bank's whole run goes;
#      the changed bank's whole run follows it
#   3. the two tops on the partitions' hand-off, side by side, and the
#      final top's GDS streamed again with the changed bank, while the
#      partitions' whole runs go one after the other
#   4. each top's whole run, after every partition's run: the top's levels
#      check reads them under build/signoff
#   5. own checks as soon as their inputs exist: layout checks beside the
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

signoff_layout_items := layout-partitions layout-change1 layout-tops

signoff_run_items := run-ccsc_bank-base run-ccsc_bank-change1 run-ccsc_sched \
                     run-ccsc_top-base run-ccsc_top-change1

# The shipped files of each revision: run folder of the bank and of the top,
# and the bank's routed netlist and DEF; the final's are change 1's.
signoff_bank_run  = $(SIGNOFF_DIR)/$(if $(filter final,$(1)),ccsc_bank-change1,ccsc_bank-$(1))
signoff_top_run   = $(SIGNOFF_DIR)/$(if $(filter final,$(1)),ccsc_top-change1,ccsc_top-$(1))
signoff_bank_item = $(if $(filter final,$(1)),run-ccsc_bank-change1,run-ccsc_bank-$(1))
signoff_top_item  = $(if $(filter final,$(1)),run-ccsc_top-change1,run-ccsc_top-$(1))
signoff_bank_file = $(if $(filter final,$(1)),$(c1_bank)/8_change1.$(2),$(BUILD)/$(1)/ccsc_bank/7_eco.$(2))
signoff_revision_layout = layout-tops

signoff_check_items := \
  scan-flush-base scan-flush-final \
  flat-timing-base flat-timing-final \
  ir-sum-base ir-sum-final \
  clock-insertion-base clock-insertion-final \
  $(addprefix floorplan-,$(signoff_handoff)) \
  $(addprefix slvt-,$(signoff_handoff)) \
  reset-xcheck-base reset-xcheck-final \
  change1-lef change1-edge change1-masks change1-clock-arrival change1-gds-cell change1-top-def \
  change1-release-parasitics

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
#   fault-reset-bench              tests/faults/reset_bench_fault.py, by the
#                                  target reset-bench-fault: the top bench's
#                                  resets at the port pass at the minimum low
#                                  time of rst_n and fail at 3.4 ns
#   fault-rate-output              tests/faults/rate_output_fault.py, by the
#                                  target rate-output-fault: the top bench's
#                                  configuration test passes, and fails on
#                                  a rate unit in which responses always go
#                                  ahead of rate updates
signoff_added_faults := \
  $(addprefix fault-eq-state-,$(signoff_handoff)) \
  fault-scan-balance-base \
  fault-eq-assign \
  fault-clock-insertion \
  fault-reset-bench \
  fault-rate-output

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
# The top bench's resets at the port: at the interface's minimum low time of
# rst_n the reset test passes, at 3.4 ns it fails on an AR, AW or W valid
# after the rise (RTL of the base revision, in the simulator).
signoff-fault-reset-bench: $(call signoff_wait,layout-partitions)
	@$(signoff_item) fault-reset-bench make -- \
	  $(signoff_make) reset-bench-fault RESET_BENCH_DIR=$(signoff_work)/faults/reset_bench
# The top bench's rate output part: the configuration test passes on the RTL
# and fails on a copy in which a configuration response always goes ahead of
# a waiting rate update (RTL of the base revision, in the simulator).
signoff-fault-rate-output: $(call signoff_wait,layout-partitions)
	@$(signoff_item) fault-rate-output make -- \
	  $(signoff_make) rate-output-fault RATE_FAULT_DIR=$(signoff_work)/faults/rate_output
# ----------------------------------------------------------------------------
# End of the added fault tests
# ----------------------------------------------------------------------------

signoff_fault_items := \
  fault-floorplan fault-scan fault-reset fault-flat-timing \
  fault-ir-sum case-ir-sum-pass fault-slvt \
  $(addprefix fault-eq-gate-,$(signoff_handoff)) \
  $(signoff_added_faults) \
  fault-change1-wires fault-change1-gds-cell fault-change1-clock-arrival change1-bench-fault \
  change1-frozen-list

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

# Change 1: the patched copy of the sources, the final bank's change stages
# and views, on release 1.0's final bank. It goes beside the base bank's
# whole run, so that the changed bank's run can follow that at once.
signoff-layout-change1: | signoff-layout-partitions
	+@$(signoff_item) layout-change1 make --after layout-partitions -- \
	  $(MAKE) --no-print-directory change1-src change1-bank

# Both tops in one make call, so that the keys of the partitions that they
# read are checked by one process only; then the final top's GDS streamed
# again with the changed bank (after layout-change1, so that no two make
# calls build the changed bank).
signoff-layout-tops: | signoff-layout-change1
	+@$(signoff_item) layout-tops make --after layout-change1 -- \
	  $(MAKE) --no-print-directory -j2 eco-base-ccsc_top eco-final-ccsc_top change1-top

# ----------------------------------------------------------------------------
# 2. Whole sign-off runs, one at a time, partitions first
# ----------------------------------------------------------------------------

signoff-run-ccsc_bank-base: | signoff-layout-partitions
	@$(signoff_item) run-ccsc_bank-base signoff --after layout-partitions \
	  --report $(SIGNOFF_DIR)/ccsc_bank-base/report.json -- \
	  signoff run signoff/ccsc_bank.toml -D build=$(BUILD) -D rev=base \
	  -j $(SIGNOFF_PART_JOBS) $(SIGNOFF_PART_RUN_MODE) --out $(SIGNOFF_DIR)/ccsc_bank-base

signoff-run-ccsc_bank-change1: | signoff-run-ccsc_bank-base signoff-layout-change1
	@$(signoff_item) run-ccsc_bank-change1 signoff --after layout-change1 \
	  --report $(SIGNOFF_DIR)/ccsc_bank-change1/report.json -- \
	  signoff run signoff/ccsc_bank-change1.toml -D build=$(BUILD) \
	  -j $(SIGNOFF_PART_JOBS) $(SIGNOFF_PART_RUN_MODE) --out $(SIGNOFF_DIR)/ccsc_bank-change1

signoff-run-ccsc_sched: | signoff-run-ccsc_bank-change1
	@$(signoff_item) run-ccsc_sched signoff --after layout-partitions \
	  --report $(SIGNOFF_DIR)/ccsc_sched/report.json -- \
	  signoff run signoff/ccsc_sched.toml -D build=$(BUILD) \
	  -j $(SIGNOFF_PART_JOBS) $(SIGNOFF_PART_RUN_MODE) --out $(SIGNOFF_DIR)/ccsc_sched

signoff-run-ccsc_top-base: | signoff-run-ccsc_sched signoff-layout-tops
	@$(signoff_item) run-ccsc_top-base signoff --after layout-tops \
	  --report $(SIGNOFF_DIR)/ccsc_top-base/report.json -- \
	  signoff run signoff/ccsc_top.toml -D build=$(BUILD) -D rev=base \
	  -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_TOP_RUN_MODE) --out $(SIGNOFF_DIR)/ccsc_top-base

# The final top of release 1.0 with the changed banks; its levels check reads
# the changed bank's run.
signoff-run-ccsc_top-change1: | signoff-run-ccsc_top-base
	@$(signoff_item) run-ccsc_top-change1 signoff --after layout-tops \
	  --report $(SIGNOFF_DIR)/ccsc_top-change1/report.json -- \
	  signoff run signoff/ccsc_top-change1.toml -D build=$(BUILD) \
	  -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_TOP_RUN_MODE) --out $(SIGNOFF_DIR)/ccsc_top-change1

# ----------------------------------------------------------------------------
# 3. Own checks on the hand-off of each revision
# ----------------------------------------------------------------------------

define signoff_revision_checks
signoff-scan-flush-$(1): $(call signoff_wait,$(call signoff_revision_layout,$(1)))
	@$(signoff_item) scan-flush-$(1) check $(call signoff_after,$(call signoff_revision_layout,$(1))) -- \
	  python3 scripts/scan_flush.py $(BUILD)/$(1)/ccsc_top/7_eco.v \
	  --block $(call signoff_bank_file,$(1),v) --block $(BUILD)/base/ccsc_sched/7_eco.v \
	  --work $(signoff_work)/scan_flush/$(1)

signoff-flat-timing-$(1): $(call signoff_wait,$(call signoff_top_item,$(1)))
	@$(signoff_item) flat-timing-$(1) check \
	  $(call signoff_ran,$(call signoff_bank_item,$(1)) run-ccsc_sched $(call signoff_top_item,$(1))) -- \
	  env FLAT_TOP=$(call signoff_top_run,$(1)) FLAT_BANK=$(call signoff_bank_run,$(1)) \
	  FLAT_SCHED=$(SIGNOFF_DIR)/ccsc_sched FLAT_OUT=$(signoff_work)/flat/$(1) \
	  FLAT_THREADS=$(SIGNOFF_CHECK_THREADS) sta -no_splash -exit scripts/flat_timing.tcl

signoff-ir-sum-$(1): $(call signoff_wait,$(call signoff_top_item,$(1)))
	@$(signoff_item) ir-sum-$(1) check \
	  $(call signoff_ran,$(call signoff_bank_item,$(1)) run-ccsc_sched $(call signoff_top_item,$(1))) -- \
	  python3 scripts/ir_sum.py $(call signoff_top_run,$(1)) --def $(BUILD)/$(1)/ccsc_top/7_eco.def \
	  --lef $(BUILD)/$(1)/ccsc_bank/ccsc_bank.lef --lef $(BUILD)/base/ccsc_sched/ccsc_sched.lef \
	  --part ccsc_bank=$(call signoff_bank_run,$(1)) --part ccsc_sched=$(SIGNOFF_DIR)/ccsc_sched

signoff-clock-insertion-$(1): $(call signoff_wait,$(call signoff_top_item,$(1)))
	@$(signoff_item) clock-insertion-$(1) check \
	  $(call signoff_ran,$(call signoff_bank_item,$(1)) run-ccsc_sched $(call signoff_top_item,$(1))) -- \
	  env INSERTION_TOP=$(call signoff_top_run,$(1)) INSERTION_BANK=$(call signoff_bank_run,$(1)) \
	  INSERTION_SCHED=$(SIGNOFF_DIR)/ccsc_sched INSERTION_OUT=$(signoff_work)/clock_insertion/$(1) \
	  INSERTION_THREADS=$(SIGNOFF_CHECK_THREADS) sta -no_splash -exit scripts/clock_insertion.tcl

signoff-reset-xcheck-$(1): $(call signoff_wait,$(call signoff_revision_layout,$(1)))
	@$(signoff_item) reset-xcheck-$(1) make -- \
	  $(signoff_make) reset-xcheck-$(1) XCHECK_DIR=$(signoff_work)/reset_xcheck \
	  $(if $(filter final,$(1)),XCHECK_JSON=$(CHANGE1_SRC)/designs/ccsc_top-final.json)
endef

$(foreach rev,base final,$(eval $(call signoff_revision_checks,$(rev))))

# ----------------------------------------------------------------------------
# 4. Own checks on the hand-off of each level
# ----------------------------------------------------------------------------

# The final bank is judged on change 1's files; its placed DEF, which the
# utilisation target is read from, is release 1.0's, whose placement the
# change keeps.
signoff_shipped_layout = $(if $(filter final-ccsc_bank,$(1)),layout-change1,$(call signoff_layout,$(call signoff_level,$(1))))
signoff_shipped_file   = $(if $(filter final-ccsc_bank,$(1)),$(c1_bank)/8_change1.$(2),$(BUILD)/$(call signoff_rev,$(1))/$(call signoff_level,$(1))/7_eco.$(2))

define signoff_level_checks
signoff-floorplan-$(1): $(call signoff_wait,$(call signoff_shipped_layout,$(1)))
	@$(signoff_item) floorplan-$(1) check $(call signoff_after,$(call signoff_shipped_layout,$(1))) -- \
	  python3 scripts/check_floorplan.py $(call signoff_shipped_file,$(1),def) \
	  --rev $(call signoff_rev,$(1)) --routed \
	  $(if $(filter final-ccsc_bank,$(1)),--placed $(BUILD)/final/ccsc_bank/3_place.def)

signoff-slvt-$(1): $(call signoff_wait,$(call signoff_shipped_layout,$(1)))
	@$(signoff_item) slvt-$(1) check $(call signoff_after,$(call signoff_shipped_layout,$(1))) -- \
	  tclsh scripts/vt_share.tcl $(call signoff_shipped_file,$(1),v) \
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

# ----------------------------------------------------------------------------
# 6. Change 1's own targets on the changed final bank and top
# ----------------------------------------------------------------------------
# The bank's abstract is release 1.0's, byte for byte; no wire within 2 um of
# the bank's edge changed; M5 and M6 with their vias unchanged (an aim); the
# clock arrival at every bank register within 1 ps of release 1.0 at the slow
# and fast corners; the bank cell in the final top's GDS is the changed
# bank's GDS. Release 1.0's final bank is timed with sign-off's parasitics
# (--only parasitics) for the clock comparison.

signoff_release_final_bank := $(SIGNOFF_DIR)/ccsc_bank-final-parasitics

signoff-change1-lef: $(call signoff_wait,layout-change1)
	@$(signoff_item) change1-lef check $(call signoff_after,layout-change1) -- \
	  cmp $(BUILD)/final/ccsc_bank/views/ccsc_bank.lef $(c1_bank)/views/ccsc_bank.lef

signoff-change1-edge: $(call signoff_wait,layout-change1)
	@$(signoff_item) change1-edge check $(call signoff_after,layout-change1) -- \
	  python3 scripts/compare_wires.py $(BUILD)/final/ccsc_bank/7_eco.def $(c1_bank)/8_change1.def --edge-um 2

signoff-change1-masks: $(call signoff_wait,layout-change1)
	@$(signoff_item) change1-masks check $(call signoff_after,layout-change1) -- \
	  python3 scripts/compare_wires.py $(BUILD)/final/ccsc_bank/7_eco.def $(c1_bank)/8_change1.def \
	  --frozen-layer M5 --frozen-layer M6

# The final top is not laid out again: its DEF written for change 1 is
# release 1.0's, byte for byte (sign-off's [frozen] refuses to compare a
# layout with itself).
signoff-change1-top-def: $(call signoff_wait,layout-tops)
	@$(signoff_item) change1-top-def check $(call signoff_after,layout-tops) -- \
	  cmp $(BUILD)/final/ccsc_top/7_eco.def $(c1_top)/8_change1.def

signoff-change1-gds-cell: $(call signoff_wait,layout-tops)
	@$(signoff_item) change1-gds-cell check $(call signoff_after,layout-tops) -- \
	  python3 scripts/compare_gds_cell.py $(c1_top)/8_change1.gds ccsc_bank $(c1_bank)/8_change1.gds

# Clock arrival at every register and macro clock pin of the changed bank
# against release 1.0's, both on sign-off's extraction, within 1 ps.
signoff-change1-clock-arrival: $(call signoff_wait,run-ccsc_bank-change1 change1-release-parasitics)
	@$(signoff_item) change1-clock-arrival check \
	  $(call signoff_ran,run-ccsc_bank-change1) $(call signoff_after,change1-release-parasitics) -- \
	  env INSERTION_RELEASE=$(signoff_release_final_bank) INSERTION_CHANGED=$(SIGNOFF_DIR)/ccsc_bank-change1 \
	  INSERTION_MAX_DIFFERENCE=1.0 INSERTION_OUT=$(signoff_work)/clock_arrival \
	  INSERTION_THREADS=$(SIGNOFF_CHECK_THREADS) sta -no_splash -exit scripts/clock_insertion.tcl

signoff-change1-release-parasitics: $(call signoff_wait,layout-partitions)
	@$(signoff_item) change1-release-parasitics make --after layout-partitions -- \
	  $(signoff_make) change1-release-parasitics SIGNOFF_DIR=$(SIGNOFF_DIR)

# Sign-off's extraction of release 1.0's final bank alone; it passes only
# where the parasitics check of that run passed.
.PHONY: change1-release-parasitics
change1-release-parasitics:
	signoff run signoff/ccsc_bank.toml -D build=$(BUILD) -D rev=final -j 4 --only parasitics \
	  --out $(signoff_release_final_bank)
	python3 -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["parasitics"]; \
	  print("parasitics of release 1.0 final bank:", check["status"]); sys.exit(check["status"] != "pass")' \
	  $(signoff_release_final_bank)/report.json

# Change 1's own checks seen failing: a wire near the edge and an M5 wire
# moved in a copy of the release's DEF; the final top's merged GDS against
# the base bank's GDS; the clock arrival with one clock leaf's load raised
# in a copy of the release bank's parasitics.
signoff-fault-change1-wires: $(call signoff_wait,layout-partitions)
	@$(signoff_item) fault-change1-wires check $(call signoff_after,layout-partitions) -- \
	  python3 tests/faults/compare_wires_fault.py $(BUILD)/final/ccsc_bank/7_eco.def $(signoff_work)/faults/compare_wires

signoff-fault-change1-gds-cell: $(call signoff_wait,layout-tops)
	@$(signoff_item) fault-change1-gds-cell fails --says "FAIL: layer" $(call signoff_after,layout-tops) -- \
	  python3 scripts/compare_gds_cell.py $(c1_top)/8_change1.gds ccsc_bank $(BUILD)/base/ccsc_bank/7_eco.gds

signoff-fault-change1-clock-arrival: $(call signoff_wait,change1-release-parasitics)
	@$(signoff_item) fault-change1-clock-arrival check $(call signoff_after,change1-release-parasitics) -- \
	  env INSERTION_THREADS=$(SIGNOFF_CHECK_THREADS) \
	  python3 tests/faults/clock_arrival_fault.py $(signoff_release_final_bank) $(signoff_work)/faults/clock_arrival

# The patched bench on release 1.0's RTT unit, and on dispatch entries that
# keep release 1.0's field: each must fail on the RTT field alone.
signoff-change1-bench-fault: $(call signoff_wait,layout-change1)
	@$(signoff_item) change1-bench-fault make $(call signoff_after,layout-change1) -- \
	  $(signoff_make) -o $(CHANGE1_STAMP) change1-bench-fault change1-bench-fault-entries

# The committed list of removed start cells is the patch stage's.
signoff-change1-frozen-list: $(call signoff_wait,layout-change1)
	@$(signoff_item) change1-frozen-list make $(call signoff_after,layout-change1) -- \
	  $(signoff_make) change1-frozen-check
