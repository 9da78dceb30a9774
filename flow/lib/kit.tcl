# ============================================================================
# kit.tcl
# Kit libraries, slow-corner analysis settings, run options
# ============================================================================

# Technology, the three Vt cell sets, the level's macros and, at the top,
# the partitions' abstracts.
proc read_kit_lef {macros {blocks {}}} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $blocks {
    read_lef [check_file [dict get $block lef]]
  }
}

# Timing views at the slow corner (SS, 0.63 V, 100 C). The macros have only
# a typical view; a partition's view is read once its placement wrote one.
proc read_kit_lib {macros {blocks {}}} {
  set platform $::env(PLATFORM_DIR)
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach block $blocks {
    if {[dict exists $block lib]} {
      read_liberty [check_file [dict get $block lib]]
    }
  }
}

# Wire values and the cells that no step may add. The SDC carries the
# clocks, port budgets, uncertainty and the OCV and macro derates.
proc set_analysis {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Clock nets are routed on M5 and above, not at the platform's M1-M3 mix.
  set_wire_rc -clock -layer M5

  # Narrow cells congest pin access; DFFHQx4 has no scan twin; scan flops
  # and clock gates come only from the netlist and the scan swap; clock
  # inverters are kept for the clock nets.
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* CKINVDC*}]
}

proc results_file {name} {
  return $::env(RESULTS)/$name
}

proc check_file {path} {
  if {![file exists $path]} {
    error "missing input $path"
  }
  return $path
}
