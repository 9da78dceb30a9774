# ============================================================================
# synth.tcl
# Synthesis of one level and revision with gatesyn
# ============================================================================
# Run by tools.mk as 'gatesyn tools/synth.tcl'. The environment names the
# level (SYNTH_TOP), its source list (SYNTH_FILES, one path a line), the
# partitions kept as black boxes (SYNTH_BLACKBOXES), the Liberty files
# (SYNTH_LIBS, standard cells first, macros last), the threshold flavours
# (SYNTH_VT, the first one gives the flops), the SDC (SYNTH_SDC) and the
# results folder (SYNTH_RESULTS).

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set top     [setting SYNTH_TOP]
set results [setting SYNTH_RESULTS]
file mkdir $results

# Thread count is pinned, so that every run repeats exactly.
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file gives the units (ps, fF); the SRAMs' views, in ns and pF,
# come last.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}

# Cells that no stage may use: the platform's narrow cells, which crowd pin
# access; scan flops and clock gates, which come only from the RTL's wrapper
# and the scan swap; DFFHQx4, which has no scan twin; and the other flops and
# latches without one.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
}

# Flops and their clock pins come from the first flavour alone.
set vt_tags {LVT L RVT R SLVT SL SRAM SRAM}
foreach vt [lrange [setting SYNTH_VT] 1 end] {
  lappend dont_use DFF*_ASAP7_75t_[dict get $vt_tags $vt]
}
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the RTL check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

set channel [open [setting SYNTH_FILES]]
set files [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $top {*}$blackboxes {*}$files

# The SDC sources its neighbours and the sign-off budget procedures.
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Port budgets count from the mean clock arrival at the registers once the
# tree is built. An ideal clock gives port paths the same time here; without
# it, outputs would lose and inputs gain the estimated depth of the tree.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $results/synth_stages

write_netlist $results/1_synth.v
write_register_record $results/synth_registers.tsv

report_results                > $results/synth_results.rpt
report_cell_usage             > $results/synth_cells.rpt
report_design_area            > $results/synth_area.rpt
report_checks -path_count 20  > $results/synth_paths.rpt
report_estimate -path_count 4 > $results/synth_estimate.rpt
report_self_check             > $results/synth_self_check.rpt
