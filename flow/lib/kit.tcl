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

# Timing views of the kit's corners: slow (SS, 0.63 V, 100 C), typical
# (TT) and fast (FF). Up to placement only the slow corner is loaded; from
# the clock tree on, hold is repaired at the fast corner too. The macros
# have only a typical view, which serves every corner under the SDC's
# derates. A partition's views are read once its own run wrote them: the
# block dict names lib_<corner>, or lib for the slow corner alone.
set kit_corner_tags {slow SS typical TT fast FF}
set kit_lib_groups  {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

proc read_kit_lib {macros {blocks {}} {corners slow}} {
  set platform $::env(PLATFORM_DIR)
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {$several ? [list -corner $corner] : {}}]
    set tag [dict get $::kit_corner_tags $corner]
    foreach vt {RVT LVT SLVT} {
      foreach {group date} $::kit_lib_groups {
        read_liberty {*}$scope [check_file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date]
      }
    }
    foreach macro $macros {
      read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
    }
    foreach block $blocks {
      if {[dict exists $block lib_$corner]} {
        read_liberty {*}$scope [check_file [dict get $block lib_$corner]]
      } elseif {[dict exists $block lib] && $corner eq "slow"} {
        read_liberty {*}$scope [check_file [dict get $block lib]]
      }
    }
  }
}

# Constraints once the tree stands: the port budgets then count from the
# mean clock arrival at the registers, and every clock is propagated.
proc read_constraints_after_tree {path} {
  set ::clock_tree_built 1
  read_constraints $path
  set_propagated_clock [all_clocks]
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
