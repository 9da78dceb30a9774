# ============================================================================
# clock_insertion.tcl
# Clock insertion delay and skew of ccsc_top by level, linked flat across its
# hardened partitions
# ============================================================================
#
# Neither sta nor openroad passes arguments to a command file, so the
# sign-off output folders come in environment variables:
#
#   INSERTION_TOP=DIR INSERTION_BANK=DIR INSERTION_SCHED=DIR \
#     sta -no_splash -exit scripts/clock_insertion.tcl
#
#   INSERTION_TOP       ccsc_top
#   INSERTION_BANK      ccsc_bank, all four copies
#   INSERTION_SCHED     ccsc_sched
#   INSERTION_OUT       report folder (default build/clock-insertion/report)
#   INSERTION_CORNERS   default "slow fast"
#   INSERTION_MAX_SKEW  bound on the register skew of every level and clock,
#                       in ps (default: none)
#   INSERTION_THREADS   threads of each session (default 2)
#
# Each folder holds layout/final.v, parasitics/SS.spef and parasitics/FF.spef.
# The design is linked as scripts/flat_timing.tcl links it, and read with
# constraints/ccsc_top.sdc in mode func, clocks propagated. Each corner is
# measured in a session of its own; the script starts itself once a corner
# with INSERTION_CORNER set.
#
# For each clock and level (the top's own registers, each partition instance,
# all) the report gives the late arrival of the clock's rising edge at the
# register clock pins, with the SDC's derates: count, minimum, mean, maximum
# and skew (maximum less minimum), and the mean early arrival. Macro clock
# pins are counted apart, as are clock gates (cells that drive a clock),
# latches and registers that a falling clock edge triggers. The arrival at
# each partition's clock pin and at the registers behind each port group is
# reported as well.
#
# Exit 0 when every corner ran and every register and macro clock pin has a
# clock (and every skew is within INSERTION_MAX_SKEW when it is set), 1 when
# a clock pin has no clock or a skew exceeds the bound, 2 when the script
# cannot run (a missing file, no registers, an unparsed input, a clock net
# without parasitics).
#
# Set INSERTION_RELEASE and INSERTION_CHANGED instead of the folders above,
# and the script compares the clock arrival at every clock pin of the bank
# partition between two of its layouts, release 1.0 and a changed one:
#
#   INSERTION_RELEASE=DIR INSERTION_CHANGED=DIR \
#     sta -no_splash -exit scripts/clock_insertion.tcl
#
#   INSERTION_RELEASE         ccsc_bank of release 1.0
#   INSERTION_CHANGED         ccsc_bank changed, compared with it
#   INSERTION_MAX_DIFFERENCE  bound on each pin's late and early arrival
#                             difference, in ps (default 1.0)
#   INSERTION_OUT             report folder (default
#                             build/clock-insertion/arrival)
#   INSERTION_CORNERS and INSERTION_THREADS as above
#
# Each folder holds layout/final.v, parasitics/SS.spef and
# parasitics/FF.spef. The bank is read with constraints/ccsc_bank.sdc in
# mode func, clocks propagated, each side and corner in a session of its own
# (the two sides of a corner side by side), with INSERTION_CORNER and
# INSERTION_SIDE set. Each session writes SIDE-CORNER.tsv: the late and early
# arrival of clk's rising edge, with the SDC's derates, at every register
# clock pin and every pin whose Liberty port is a clock (macros and clock
# gates), and the transition of that edge at the pin.
# The comparison writes CORNER-compare.tsv, every pin with its differences.
#
# Exit 0 when both sides have the same clock pins and every pin's late and
# early arrival differ by at most the bound at every corner, 1 when a pin
# moves further, changes its transition, has no clock or is on one side
# only, 2 when the script cannot run (as above).
# ============================================================================

namespace eval insertion {
  variable script [file normalize [info script]]
  variable root   [file dirname [file dirname $script]]

  # Corner name, kit corner tag and parasitics file of each corner.
  variable corners {slow {SS SS.spef} fast {FF FF.spef}}

  # Kit Liberty groups and their dates, and the netlist suffix of each Vt.
  variable lib_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  variable vt_suffix  {R RVT L LVT SL SLVT SRAM SRAM}

  # Physical-only cells of the kit: they have no timing view.
  variable physical_only {^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER)_ASAP7_75t_}

  # Partition instances of the top and their modules.
  variable partitions {u_bank0 ccsc_bank u_bank1 ccsc_bank u_bank2 ccsc_bank u_bank3 ccsc_bank u_sched ccsc_sched}

  # Clocks that the top's SDC must define.
  variable clocks {clk aclk}

  # Port groups by interface, for the registers behind each port.
  # Partition and clock of the arrival comparison.
  variable arrival_block ccsc_bank
  variable arrival_clock clk

  # Name of the check in its messages.
  variable label "clock insertion"

  variable port_groups {
    evt_in   input  evt_*
    evt_out  output evt_*
    ret_in   input  ret_*
    ret_out  output ret_*
    disp_out output disp_*
    rate_out output rate_*
    axi_in   input  m_axi_*
    axi_out  output m_axi_*
  }
}

# A stop that the script cannot get past: exit status 2.
proc insertion::cannot_run {text} {
  return -code error -errorcode INSERTION_INPUT $text
}

proc insertion::env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc insertion::out_dir {{folder report}} {
  variable root
  set out [env INSERTION_OUT [file join $root build clock-insertion $folder]]
  file mkdir $out
  return [file normalize $out]
}

proc insertion::need_file {path} {
  if {![file exists $path]} {
    cannot_run "missing input $path"
  }
  return [file normalize $path]
}

proc insertion::read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Skew bound in ps, or "" when none is given.
proc insertion::skew_bound {} {
  set bound [env INSERTION_MAX_SKEW]
  if {$bound ne "" && (![string is double -strict $bound] || $bound < 0)} {
    cannot_run "INSERTION_MAX_SKEW is '$bound', not a number of ps"
  }
  return $bound
}

# The sign-off output folder of the top and of each partition instance.
proc insertion::level_dirs {} {
  variable partitions
  set top [env INSERTION_TOP]
  if {$top eq ""} {
    cannot_run "INSERTION_TOP is not set: the top's sign-off output folder"
  }
  set dirs [dict create top $top]
  foreach {inst module} $partitions {
    set var [expr {$module eq "ccsc_bank" ? "INSERTION_BANK" : "INSERTION_SCHED"}]
    set dir [env $var]
    if {$dir eq ""} {
      cannot_run "$var is not set: the sign-off output folder of $inst ($module)"
    }
    dict set dirs $inst $dir
  }
  return $dirs
}

# ----------------------------------------------------------------------------
# Linking, as scripts/flat_timing.tcl links the design
# ----------------------------------------------------------------------------

proc insertion::netlist_modules {text} {
  regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $text
}

proc insertion::netlist_masters {text} {
  set masters {}
  foreach {all master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $text] {
    if {$master in {module input output inout wire assign reg}} continue
    dict set masters $master 1
  }
  return [dict keys $masters]
}

# Kit Liberty of the Vt flavours that the netlists use, and the macros'
# Liberty, for one corner. Every master must have a view, a module of its
# own, or be a physical-only cell. Returns the files read and the macro
# masters.
proc insertion::read_libraries {netlists tag} {
  variable lib_groups
  variable vt_suffix
  variable physical_only
  set lib_dir [file join [env FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
  set masters {}
  set modules {}
  foreach file $netlists {
    set text [read_text $file]
    foreach master [netlist_masters $text] { dict set masters $master 1 }
    foreach {all name} [netlist_modules $text] { dict set modules $name 1 }
  }
  set flavours {}
  set macros {}
  set physical {}
  foreach master [dict keys $masters] {
    if {[dict exists $modules $master]} continue
    if {[regexp $physical_only $master]} {
      lappend physical $master
    } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> suffix]} {
      if {![dict exists $vt_suffix $suffix]} {
        cannot_run "cell $master has an unknown Vt suffix $suffix"
      }
      dict set flavours [dict get $vt_suffix $suffix] 1
    } else {
      lappend macros $master
    }
  }
  set read {}
  foreach vt [lsort [dict keys $flavours]] {
    foreach {group date} $lib_groups {
      set path [need_file [file join $lib_dir asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date]]
      read_liberty $path
      lappend read $path
    }
  }
  # The macros have a typical view only, which is read at both corners.
  foreach macro [lsort $macros] {
    set path [need_file [file join $lib_dir $macro.lib]]
    read_liberty $path
    lappend read $path
  }
  foreach master [dict keys $masters] {
    if {[dict exists $modules $master] || $master in $physical} continue
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      cannot_run "no timing view of cell $master"
    }
  }
  return [list $read [lsort $macros]]
}

# Output of a report command as text. The script runs in the caller's frame.
proc insertion::capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $result
  }
  return $text
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

proc insertion::say {text} {
  variable report
  puts $report $text
}

proc insertion::figure {key value} {
  variable figures
  puts $figures "$key\t$value"
}

proc insertion::stamp {step} {
  variable started
  variable label
  puts "$label: $step at [expr {[clock seconds] - $started}] s"
}

proc insertion::fmt {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.1f $value
}

proc insertion::level_of {name} {
  variable partitions
  foreach {inst module} $partitions {
    if {[string match $inst/* $name]} {
      return $inst
    }
  }
  return top
}

# Count, minimum, mean and maximum of a list of times.
proc insertion::stats {times} {
  if {![llength $times]} {
    return [list 0 "" "" ""]
  }
  set sum [tcl::mathop::+ {*}$times]
  list [llength $times] [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# Late and early arrival of the clock's rising edge at a clock pin that
# the rising edge triggers, through a non-inverting clock path.
proc insertion::arrival {pin} {
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# Clock pins of the macros: the pins of a cell that is not a kit cell whose
# Liberty port is a clock.
proc insertion::macro_clock_pins {} {
  set pins {}
  foreach inst [get_cells -hierarchical *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || [regexp {_ASAP7_75t_[A-Z]+$} [get_name $cell]]} continue
    foreach pin [get_pins -of_objects $inst] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# A register that drives a clock is a clock gate, not a sink of the tree.
proc insertion::drives_clock {inst} {
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 1
    }
  }
  return 0
}

# Registers of the instance clock pins that the fan-in or fan-out search
# returned, as {name pin} pairs.
proc insertion::behind {pins} {
  set clocks {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    foreach other [get_pins -of_objects [$pin instance]] {
      if {[get_property $other is_register_clock]} {
        dict set clocks [get_full_name $other] $other
      }
    }
  }
  return $clocks
}

# The clock drivers without parasitics: a clock arrival over a net without
# parasitics is no measure, so any such driver stops the script.
proc insertion::check_annotation {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set text [capture { report_parasitic_annotation -report_unannotated }]
  set total 0
  set counted 0
  set clock_drivers {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr total $count
      continue
    }
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      if {[string trim $line] ne ""} {
        cannot_run "unparsed line of report_parasitic_annotation: $line"
      }
      continue
    }
    incr counted
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set on_clock [sta::is_clock [lindex $pin 0]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set on_clock [expr {$name in $sources}]
    } else {
      cannot_run "report_parasitic_annotation named $name, which is neither a pin nor a port"
    }
    if {$on_clock} {
      lappend clock_drivers $name
    }
  }
  if {$counted != $total} {
    cannot_run "report_parasitic_annotation listed $counted of $total drivers without parasitics"
  }
  return [list $total $clock_drivers]
}

# ----------------------------------------------------------------------------
# One corner in one session
# ----------------------------------------------------------------------------

proc insertion::measure_corner {corner} {
  variable root
  variable corners
  variable partitions
  variable clocks
  variable port_groups
  if {![dict exists $corners $corner]} {
    cannot_run "unknown corner $corner: expected [dict keys $corners]"
  }
  lassign [dict get $corners $corner] tag spef_name
  variable started [clock seconds]
  set out [out_dir]
  set dirs [level_dirs]
  set sdc [need_file [file join $root constraints ccsc_top.sdc]]

  # One netlist per module: the four banks share theirs.
  set netlists {}
  set spefs {}
  dict for {level dir} $dirs {
    set netlist [need_file [file join $dir layout final.v]]
    if {$level ne "top" && $netlist ni $netlists} {
      lappend netlists $netlist
    }
    dict set spefs $level [need_file [file join $dir parasitics $spef_name]]
  }
  lappend netlists [need_file [file join [dict get $dirs top] layout final.v]]

  variable report [open [file join $out $corner.rpt] w]
  variable figures [open [file join $out $corner.tsv] w]

  say "Clock insertion delay and skew of ccsc_top, corner $corner ($tag), mode func"
  say "Written by scripts/clock_insertion.tcl"
  say "Netlists: [join $netlists {, }]"
  dict for {level spef} $spefs {
    say "Parasitics of $level: $spef"
  }
  say "Constraints: $sdc"

  lassign [read_libraries $netlists $tag] libs macro_masters
  say "Liberty: [join $libs {, }]"

  foreach file $netlists {
    read_verilog $file
  }
  link_design ccsc_top
  stamp "linked"
  set cells [llength [get_cells -hierarchical *]]
  say "Instances linked, physical-only cells included: $cells"
  figure cells $cells

  # Each level's parasitics: the top's as they are, each partition's under
  # its instance.
  dict for {level spef} $spefs {
    if {$level eq "top"} {
      read_spef $spef
    } else {
      read_spef -path $level $spef
    }
  }
  stamp "parasitics read"

  # The clocks are propagated after the SDC, so that its port budgets take
  # the clock as their reference without a timing run; they play no part in
  # the clock arrival.
  set ::SIGNOFF_MODE func
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach name $clocks {
    if {![llength [get_clocks -quiet $name]]} {
      cannot_run "the constraints define no clock $name"
    }
  }
  say "Clocks: [join [lmap clock [all_clocks] { get_name $clock }] {, }], propagated, with the SDC's derates"

  lassign [check_annotation] unannotated clock_drivers
  say "Drivers without parasitics: $unannotated, of which on a clock net: [llength $clock_drivers]"
  if {[llength $clock_drivers]} {
    cannot_run "clock drivers without parasitics: [join [lrange $clock_drivers 0 9] {, }]"
  }
  stamp "parasitics checked"

  # Register clock pins: registers that drive a clock are clock gates, and
  # latches are counted apart.
  set register_pins [all_registers -clock_pins]
  if {![llength $register_pins]} {
    cannot_run "no register found in the linked design"
  }
  set latch_cells {}
  foreach inst [all_registers -level_sensitive -cells] {
    dict set latch_cells [get_full_name $inst] 1
  }
  set unclocked {}
  set sinks {}
  set gates 0
  set latches 0
  set falling 0
  foreach pin $register_pins {
    set name [get_full_name $pin]
    set inst [$pin instance]
    set pin_clocks [get_property $pin clocks]
    if {![llength $pin_clocks]} {
      lappend unclocked $name
      continue
    }
    if {[drives_clock $inst]} {
      incr gates
      continue
    }
    if {[dict exists $latch_cells [get_full_name $inst]]} {
      incr latches
      continue
    }
    lappend sinks $pin
  }

  set unclocked_registers [llength $unclocked]

  # Rising and falling edge registers of each clock.
  set fall_pins {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
      dict set fall_pins [get_full_name $pin] 1
    }
  }

  # Late and early arrival of each sink, by clock and level. A register
  # that the falling edge of its clock triggers (a falling-edge register,
  # or one behind an inverting clock path) is counted and left out: the
  # arrival properties of a pin are kept by the transition at the pin, not
  # by the clock edge that caused it, so its figure would carry half a
  # period.
  array set late {}
  array set early {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $fall_pins $name]} {
      incr falling
      continue
    }
    lassign [arrival $pin] max min
    set level [level_of $name]
    foreach clock [get_property $pin clocks] {
      set clock [get_name $clock]
      lappend late($clock,$level) $max
      lappend early($clock,$level) $min
      lappend late($clock,all) $max
      lappend early($clock,all) $min
    }
  }

  # Macro clock pins.
  set macro_pins [macro_clock_pins]
  array set macro_late {}
  foreach pin $macro_pins {
    set name [get_full_name $pin]
    set pin_clocks [get_property $pin clocks]
    if {![llength $pin_clocks]} {
      lappend unclocked $name
      continue
    }
    set level [level_of $name]
    lassign [arrival $pin] max min
    foreach clock $pin_clocks {
      set clock [get_name $clock]
      lappend macro_late($clock,$level) $max
      lappend macro_late($clock,all) $max
    }
  }
  stamp "arrivals read"

  set measured [expr {[llength $sinks] - $falling}]
  say "\nRegister clock pins: [llength $register_pins], of which $measured registers measured; left out: $gates clock gates, $latches latches, $falling registers triggered by a falling clock edge, $unclocked_registers without a clock"
  say "Macro clock pins: [llength $macro_pins] ([join $macro_masters {, }])"
  figure registers $measured
  figure clock_gates $gates
  figure latches $latches
  figure falling $falling
  figure macro_pins [llength $macro_pins]

  say "\nClock pins without a clock: [llength $unclocked]"
  figure unclocked [llength $unclocked]
  set index 0
  foreach name $unclocked {
    say "  $name"
    figure unclocked.$index $name
    incr index
  }

  # Insertion delay and skew by clock and level.
  set levels [list top {*}[dict keys $partitions] all]
  foreach clock $clocks {
    if {![info exists late($clock,all)]} {
      cannot_run "clock $clock reaches no register"
    }
    say "\nClock $clock: late arrival of the active edge at the register clock pins (ps)"
    say [format "  %-8s %7s %8s %8s %8s %8s %11s" level registers min mean max skew "mean early"]
    foreach level $levels {
      set times [expr {[info exists late($clock,$level)] ? $late($clock,$level) : {}}]
      lassign [stats $times] count low mean high
      set skew [expr {$count ? $high - $low : ""}]
      set early_mean ""
      if {$count} {
        set early_mean [lindex [stats $early($clock,$level)] 2]
      }
      say [format "  %-8s %7d %8s %8s %8s %8s %11s" $level $count [fmt $low] [fmt $mean] [fmt $high] [fmt $skew] \
        [fmt $early_mean]]
      figure $clock.$level.registers $count
      figure $clock.$level.min [fmt $low]
      figure $clock.$level.mean [fmt $mean]
      figure $clock.$level.max [fmt $high]
      figure $clock.$level.skew [fmt $skew]
      figure $clock.$level.early_mean [fmt $early_mean]
    }
    say "  Macro clock pins:"
    say [format "  %-8s %7s %8s %8s %8s %8s" level pins min mean max spread]
    foreach level $levels {
      set times [expr {[info exists macro_late($clock,$level)] ? $macro_late($clock,$level) : {}}]
      lassign [stats $times] count low mean high
      if {!$count} continue
      say [format "  %-8s %7d %8s %8s %8s %8s" $level $count [fmt $low] [fmt $mean] [fmt $high] [fmt [expr {$high - $low}]]]
      figure $clock.$level.macro_pins $count
      figure $clock.$level.macro_min [fmt $low]
      figure $clock.$level.macro_mean [fmt $mean]
      figure $clock.$level.macro_max [fmt $high]
    }
  }

  # Arrival at each partition's clock pin: the first leaf pins on the
  # partition's own clock net.
  say "\nClock arrival (late, ps) at each partition's clock pin, at the first cell inside"
  foreach {inst module} $partitions {
    set net [get_nets -quiet $inst/clk]
    if {![llength $net]} {
      cannot_run "no clock net $inst/clk"
    }
    set times {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      lappend times [get_property $pin arrival_max_rise]
    }
    lassign [stats $times] count low mean high
    say [format "  %-8s %8s   (%d leaf pins)" $inst [fmt $low] $count]
    figure $inst.clock_pin [fmt $low]
  }

  # Registers behind each port group: those that the group's inputs reach
  # and those that reach its outputs, through logic alone.
  say "\nRegisters behind each port group: count, clock, arrival (late, ps) and the modules that hold them"
  say [format "  %-9s %7s %-5s %8s %8s %8s  %s" group count clock min mean max modules]
  foreach {group direction pattern} $port_groups {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {![llength $ports]} {
      cannot_run "no $direction port matches $pattern"
    }
    if {$direction eq "input"} {
      set found [behind [get_fanout -from $ports -endpoints_only -flat]]
    } else {
      set found [behind [get_fanin -to $ports -startpoints_only -flat]]
    }
    set times {}
    set modules {}
    set names {}
    dict for {name pin} $found {
      lassign [arrival $pin] max min
      lappend times $max
      foreach clock [get_property $pin clocks] {
        dict set names [get_name $clock] 1
      }
      set module [lindex [split [lindex [split $name /] 0] .] 0]
      regsub {\[.*$} $module {} module
      dict incr modules $module
    }
    lassign [stats $times] count low mean high
    set held [lmap {module count_of} [lsort -stride 2 -integer -index 1 -decreasing $modules] { string cat "$module $count_of" }]
    say [format "  %-9s %7d %-5s %8s %8s %8s  %s" $group $count [join [dict keys $names] ,] [fmt $low] [fmt $mean] \
      [fmt $high] [join $held {, }]]
    figure port.$group.registers $count
    figure port.$group.mean [fmt $mean]
    figure port.$group.min [fmt $low]
    figure port.$group.max [fmt $high]
  }
  stamp "reports written"
  figure complete 1
  close $figures
  close $report
}

# ----------------------------------------------------------------------------
# All corners: one session each, then the summary and the verdict
# ----------------------------------------------------------------------------

proc insertion::read_figures {path} {
  set figures {}
  foreach line [split [read_text $path] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 2} {
      cannot_run "unparsed line in $path: $line"
    }
    dict set figures {*}$fields
  }
  return $figures
}

proc insertion::run_all {} {
  variable script
  variable partitions
  variable clocks
  set out [out_dir]
  level_dirs
  set bound [skew_bound]
  set tool [info nameofexecutable]
  # openroad.bin is started through its wrapper, which sets the path.
  if {[file tail $tool] eq "openroad.bin" && [file exists [file rootname $tool]]} {
    set tool [file rootname $tool]
  }
  set threads [env INSERTION_THREADS 2]
  set status 0
  set results {}
  set lines {}
  foreach corner [env INSERTION_CORNERS "slow fast"] {
    file delete [file join $out $corner.tsv]
    set log [file join $out $corner.log]
    set ::env(INSERTION_CORNER) $corner
    set started [clock seconds]
    set failed [catch {exec $tool -no_splash -threads $threads -exit $script >$log 2>@1} text]
    unset ::env(INSERTION_CORNER)
    set seconds [expr {[clock seconds] - $started}]
    set tsv [file join $out $corner.tsv]
    if {$failed || ![file exists $tsv]} {
      set reason ""
      if {[file exists $log]} {
        set reason [lindex [regexp -all -inline -line {^clock insertion: CANNOT RUN: .*$} [read_text $log]] end]
      }
      lappend lines "clock insertion, $corner: the session failed after $seconds s; see $log" $reason
      set status 2
      continue
    }
    set figures [read_figures $tsv]
    if {![dict exists $figures complete]} {
      lappend lines "clock insertion, $corner: the session ended before its last report; see $log"
      set status 2
      continue
    }
    dict set results $corner $figures
    lappend lines "clock insertion, $corner: $seconds s, [dict get $figures cells] instances,\
      [dict get $figures registers] registers measured, [dict get $figures macro_pins] macro clock pins;\
      left out: [dict get $figures clock_gates] clock gates, [dict get $figures latches] latches,\
      [dict get $figures falling] registers on a falling clock edge"
  }

  set levels [list top {*}[dict keys $partitions] all]
  dict for {corner figures} $results {
    foreach clock $clocks {
      lappend lines "" "Corner $corner, clock $clock: late arrival at the register clock pins (ps)"
      lappend lines [format "  %-8s %9s %8s %8s %8s %8s   %-8s %8s %8s" level registers min mean max skew \
        macros "min" max]
      foreach level $levels {
        set row [list $level]
        foreach key {registers min mean max skew macro_pins macro_min macro_max} {
          lappend row [expr {[dict exists $figures $clock.$level.$key] ? [dict get $figures $clock.$level.$key] : "-"}]
        }
        if {[lindex $row 1] == 0} continue
        lappend lines [format "  %-8s %9s %8s %8s %8s %8s   %-8s %8s %8s" {*}$row]
        set skew [dict get $figures $clock.$level.skew]
        if {$bound ne "" && $skew ne "-" && $skew > $bound} {
          lappend lines "  MISS: skew of $clock at $level, $skew ps, exceeds $bound ps"
          set status [expr {$status == 2 ? 2 : 1}]
        }
      }
    }
    lappend lines "" "Corner $corner: clock arrival (late, ps) at the partitions' clock pins"
    foreach {inst module} $partitions {
      lappend lines [format "  %-8s %8s" $inst [dict get $figures $inst.clock_pin]]
    }
    set missing [dict get $figures unclocked]
    if {$missing > 0} {
      lappend lines "  MISS: $missing clock pins of registers or macros without a clock:"
      for {set index 0} {$index < min($missing, 20)} {incr index} {
        lappend lines "    [dict get $figures unclocked.$index]"
      }
      set status [expr {$status == 2 ? 2 : 1}]
    }
  }
  lappend lines "" "Skew bound: [expr {$bound eq {} ? {none} : "$bound ps"}]" "Reports in $out"
  lappend lines [lindex {"clock insertion: PASS" "clock insertion: MISS" "clock insertion: CANNOT RUN"} $status]
  set summary [open [file join $out summary.txt] w]
  foreach line $lines {
    puts $line
    puts $summary $line
  }
  close $summary
  return $status
}

# ----------------------------------------------------------------------------
# Clock arrival at each clock pin of the bank, release 1.0 against a change
# ----------------------------------------------------------------------------

# The two layouts of the bank, by side.
proc insertion::arrival_dirs {} {
  if {[env INSERTION_TOP] ne ""} {
    cannot_run "INSERTION_TOP is set with INSERTION_RELEASE or INSERTION_CHANGED: set the one or the others"
  }
  set dirs {}
  foreach {side var} {release INSERTION_RELEASE changed INSERTION_CHANGED} {
    set dir [env $var]
    if {$dir eq ""} {
      cannot_run "$var is not set: the sign-off output folder of the $side bank"
    }
    dict set dirs $side $dir
  }
  return $dirs
}

# Bound on each pin's arrival difference in ps.
proc insertion::difference_bound {} {
  set bound [env INSERTION_MAX_DIFFERENCE 1.0]
  if {![string is double -strict $bound] || $bound < 0} {
    cannot_run "INSERTION_MAX_DIFFERENCE is '$bound', not a number of ps"
  }
  return $bound
}

# Every pin whose Liberty port is a clock: registers, clock gates and
# macros.
proc insertion::liberty_clock_pins {} {
  set pins {}
  set clocked {}
  foreach inst [get_cells -hierarchical *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    set name [get_name $cell]
    if {![dict exists $clocked $name]} {
      set ports [lmap port [get_lib_pins -of_objects $cell] {
        expr {[get_property $port is_clock] ? [get_name $port] : [continue]}
      }]
      dict set clocked $name $ports
    }
    foreach port [dict get $clocked $name] {
      lappend pins [get_pins -of_objects $inst -filter "name == $port"]
    }
  }
  return $pins
}

# One side at one corner: the arrival of the clock's rising edge at every
# register clock pin and every pin whose Liberty port is a clock, in
# SIDE-CORNER.tsv.
proc insertion::measure_arrivals {corner side} {
  variable root
  variable corners
  variable arrival_block
  variable arrival_clock
  if {![dict exists $corners $corner]} {
    cannot_run "unknown corner $corner: expected [dict keys $corners]"
  }
  set dirs [arrival_dirs]
  if {![dict exists $dirs $side]} {
    cannot_run "unknown side '$side': expected [dict keys $dirs]"
  }
  lassign [dict get $corners $corner] tag spef_name
  variable started [clock seconds]
  set out [out_dir arrival]
  set dir [dict get $dirs $side]
  set netlist [need_file [file join $dir layout final.v]]
  set spef [need_file [file join $dir parasitics $spef_name]]
  set sdc [need_file [file join $root constraints $arrival_block.sdc]]
  puts "$side $arrival_block, corner $corner ($tag), mode func: $netlist, $spef, $sdc"

  lassign [read_libraries [list $netlist] $tag] libs macro_masters
  read_verilog $netlist
  link_design $arrival_block
  read_spef $spef
  stamp "linked and parasitics read"

  set ::SIGNOFF_MODE func
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {![llength [get_clocks -quiet $arrival_clock]]} {
    cannot_run "the constraints define no clock $arrival_clock"
  }
  lassign [check_annotation] unannotated clock_drivers
  puts "drivers without parasitics: $unannotated, of which on a clock net: [llength $clock_drivers]"
  if {[llength $clock_drivers]} {
    cannot_run "clock drivers without parasitics: [join [lrange $clock_drivers 0 9] {, }]"
  }

  set register_pins [all_registers -clock_pins]
  if {![llength $register_pins]} {
    cannot_run "no register found in the linked design"
  }
  set liberty_pins [liberty_clock_pins]

  # The rising edge reaches a pin as a rise through a non-inverting clock
  # path and as a fall through an inverting one; the falling edge comes
  # half a period later, so the earlier transition is the rising edge's.
  set path [file join $out $side-$corner.tsv]
  file delete $path
  set channel [open $path.part w]
  puts $channel "pin\tlate_ps\tearly_ps\ttransition"
  set written {}
  foreach pin [concat $register_pins $liberty_pins] {
    set name [get_full_name $pin]
    if {[dict exists $written $name]} continue
    dict set written $name 1
    set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $pin_clocks]} {
      puts $channel "$name\t-\t-\t-"
      continue
    }
    if {$pin_clocks ne [list $arrival_clock]} {
      cannot_run "clock pin $name is reached by [join $pin_clocks {, }], not by $arrival_clock alone"
    }
    if {[get_property $pin arrival_max_rise] < [get_property $pin arrival_max_fall]} {
      set transition rise
    } else {
      set transition fall
    }
    set late [get_property $pin arrival_max_$transition]
    set early [get_property $pin arrival_min_$transition]
    puts $channel [format "%s\t%.3f\t%.3f\t%s" $name $late $early $transition]
  }
  close $channel
  file rename -force $path.part $path
  stamp "[dict size $written] clock pins written to $path: [llength $register_pins] of registers (macros\
    included) and [expr {[dict size $written] - [llength $register_pins]}] other pins whose Liberty port is a clock"
}

# Arrivals of one side and corner, by pin.
proc insertion::read_arrivals {path} {
  set lines [split [string trimright [read_text [need_file $path]] \n] \n]
  if {[lindex $lines 0] ne "pin\tlate_ps\tearly_ps\ttransition"} {
    cannot_run "unparsed header in $path: [lindex $lines 0]"
  }
  set arrivals {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields name late early transition
    if {[llength $fields] != 4 || [dict exists $arrivals $name]
        || !($transition in {rise fall} && [string is double -strict $late] && [string is double -strict $early]
             || "$late $early $transition" eq "- - -")} {
      cannot_run "unparsed line in $path: $line"
    }
    dict set arrivals $name [list $late $early $transition]
  }
  if {![dict size $arrivals]} {
    cannot_run "no clock pin in $path"
  }
  return $arrivals
}

# Compares the two sides of one corner. Writes CORNER-compare.tsv and
# returns the summary lines and the pins that miss.
proc insertion::compare_arrivals {corner release changed bound out} {
  set path [file join $out $corner-compare.tsv]
  set channel [open $path w]
  puts $channel "pin\trelease_late_ps\tchanged_late_ps\tlate_difference_ps\trelease_early_ps\tchanged_early_ps\tearly_difference_ps\tstatus"
  set misses {}
  set both 0
  set worst [dict create late {0 -} early {0 -}]
  foreach name [lsort -unique [concat [dict keys $release] [dict keys $changed]]] {
    lassign [expr {[dict exists $release $name] ? [dict get $release $name] : {- - -}}] \
      old_late old_early old_transition
    lassign [expr {[dict exists $changed $name] ? [dict get $changed $name] : {- - -}}] \
      new_late new_early new_transition
    set late_difference -
    set early_difference -
    if {![dict exists $changed $name]} {
      set status "release side only"
    } elseif {![dict exists $release $name]} {
      set status "changed side only"
    } elseif {$old_transition eq "-" || $new_transition eq "-"} {
      incr both
      set status "no clock"
    } elseif {$old_transition ne $new_transition} {
      incr both
      set status "transition $old_transition to $new_transition"
    } else {
      incr both
      set status ok
      set late_difference [format %.3f [expr {$new_late - $old_late}]]
      set early_difference [format %.3f [expr {$new_early - $old_early}]]
      foreach kind {late early} difference [list $late_difference $early_difference] {
        lassign [dict get $worst $kind] largest pin
        if {$pin eq "-" || abs($difference) > abs($largest)} {
          dict set worst $kind [list $difference $name]
        }
        if {abs($difference) > $bound} {
          set status moved
        }
      }
    }
    set row [list $name $old_late $new_late $late_difference $old_early $new_early $early_difference]
    puts $channel [join [concat $row [list $status]] \t]
    if {$status ne "ok"} {
      lappend misses [concat [list $name $status] [lrange $row 1 end]]
    }
  }
  close $channel
  set lines {}
  lappend lines "Corner $corner: [dict size $release] clock pins on the release side, [dict size $changed] on the\
    changed side, $both on both"
  foreach kind {late early} {
    lassign [dict get $worst $kind] value pin
    if {$pin eq "-"} {
      lappend lines "  largest $kind arrival difference: none, no pin compared"
    } else {
      lappend lines "  largest $kind arrival difference, changed less release: [format %+.3f $value] ps at $pin"
    }
  }
  return [list $lines $misses $path]
}

# Both sides of every corner, two sessions at a time, then the comparison
# and the verdict.
proc insertion::run_arrivals {} {
  variable script
  variable label
  set out [out_dir arrival]
  set dirs [arrival_dirs]
  set bound [difference_bound]
  set tool [info nameofexecutable]
  if {[file tail $tool] eq "openroad.bin" && [file exists [file rootname $tool]]} {
    set tool [file rootname $tool]
  }
  set threads [env INSERTION_THREADS 2]
  set status 0
  set lines [list "Clock arrival at the clock pins of ccsc_bank, changed against release 1.0, mode func"]
  dict for {side dir} $dirs {
    lappend lines "  $side: [file normalize $dir]"
  }
  lappend lines "  bound on each pin's late and early arrival difference: $bound ps"
  foreach corner [env INSERTION_CORNERS "slow fast"] {
    # The two sides of a corner side by side, each in a session of its own.
    set sessions {}
    foreach side [dict keys $dirs] {
      file delete [file join $out $side-$corner.tsv]
      set log [file join $out $side-$corner.log]
      set ::env(INSERTION_CORNER) $corner
      set ::env(INSERTION_SIDE) $side
      set channel [open |[list $tool -no_splash -threads $threads -exit $script >$log 2>@1] w]
      unset ::env(INSERTION_CORNER) ::env(INSERTION_SIDE)
      dict set sessions $side [list $channel $log [clock seconds]]
    }
    set ran 1
    dict for {side session} $sessions {
      lassign $session channel log started
      set failed [catch {close $channel}]
      set seconds [expr {[clock seconds] - $started}]
      if {$failed || ![file exists [file join $out $side-$corner.tsv]]} {
        set reason ""
        if {[file exists $log]} {
          set reason [lindex [regexp -all -inline -line "^$label: CANNOT RUN: .*\$" [read_text $log]] end]
        }
        lappend lines "$label, $corner, $side side: the session failed after $seconds s; see $log" $reason
        set ran 0
      } else {
        lappend lines "$label, $corner, $side side: $seconds s"
      }
    }
    if {!$ran} {
      set status 2
      continue
    }
    set release [read_arrivals [file join $out release-$corner.tsv]]
    set changed [read_arrivals [file join $out changed-$corner.tsv]]
    lassign [compare_arrivals $corner $release $changed $bound $out] corner_lines misses path
    lappend lines {*}$corner_lines
    if {[llength $misses]} {
      set kinds {}
      foreach miss $misses {
        dict incr kinds [regsub {^transition .*} [lindex $miss 1] "changed transition"]
      }
      set counts [lmap {kind count} $kinds { string cat "$count " [expr {$kind eq "moved" ? "moved by more than $bound ps" : $kind}] }]
      lappend lines "$label, $corner: FAIL, clock pins that miss: [join $counts {, }] (all in $path):"
      foreach miss [lrange $misses 0 19] {
        lassign $miss name reason old_late new_late late_difference old_early new_early early_difference
        lappend lines "  $name: $reason, late $old_late to $new_late ($late_difference), early $old_early to\
          $new_early ($early_difference) ps"
      }
      if {[llength $misses] > 20} {
        lappend lines "  and [expr {[llength $misses] - 20}] more"
      }
      set status [expr {$status == 2 ? 2 : 1}]
    } else {
      lappend lines "$label, $corner: PASS, every clock pin on both sides within $bound ps"
    }
  }
  lappend lines "Reports in $out"
  lappend lines [lindex [list "$label: PASS" "$label: FAIL" "$label: CANNOT RUN"] $status]
  set summary [open [file join $out summary.txt] w]
  foreach line $lines {
    puts $line
    puts $summary $line
  }
  close $summary
  return $status
}

proc insertion::main {} {
  variable label
  set corner [env INSERTION_CORNER]
  set arrival [expr {[env INSERTION_RELEASE] ne "" || [env INSERTION_CHANGED] ne ""}]
  if {$arrival} {
    set label "clock arrival"
  }
  if {[catch {
    if {$arrival && $corner ne ""} {
      measure_arrivals $corner [env INSERTION_SIDE]
      set status 0
    } elseif {$arrival} {
      set status [run_arrivals]
    } elseif {$corner ne ""} {
      measure_corner $corner
      set status 0
    } else {
      set status [run_all]
    }
  } text options]} {
    if {[dict get $options -errorcode] eq "INSERTION_INPUT"} {
      puts "$label: CANNOT RUN: $text"
    } else {
      puts "$label: CANNOT RUN: [dict get $options -errorinfo]"
    }
    exit 2
  }
  exit $status
}

insertion::main
