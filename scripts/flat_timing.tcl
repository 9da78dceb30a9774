# ============================================================================
# flat_timing.tcl
# Flat static timing of ccsc_top across its hardened partitions
# ============================================================================
#
# Neither sta nor openroad passes arguments to a command file, so the
# sign-off output folders come in environment variables:
#
#   FLAT_TOP=DIR FLAT_BANK=DIR FLAT_SCHED=DIR sta -no_splash -exit scripts/flat_timing.tcl
#
#   FLAT_TOP       ccsc_top
#   FLAT_BANK      ccsc_bank, all four copies
#   FLAT_BANK0..3  one copy (u_bank0..u_bank3), ahead of FLAT_BANK
#   FLAT_SCHED     ccsc_sched
#   FLAT_OUT       report folder (default build/flat/report)
#   FLAT_CORNERS   default "slow fast"
#   FLAT_PATHS     crossing paths listed (default 20)
#   FLAT_THREADS   threads of each session (default 4)
#
# Each corner is timed in a session of its own, as sign-off times each
# corner alone; the script starts itself once a corner with FLAT_CORNER set.
# ============================================================================

namespace eval flat {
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
}

# A stop that the check cannot get past: exit status 2.
proc flat::cannot_run {text} {
  return -code error -errorcode FLAT_INPUT $text
}

proc flat::env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flat::out_dir {} {
  variable root
  set out [env FLAT_OUT [file join $root build flat report]]
  file mkdir $out
  return [file normalize $out]
}

proc flat::need_file {path} {
  if {![file exists $path]} {
    cannot_run "missing input $path"
  }
  return [file normalize $path]
}

# The sign-off output folder of each partition instance and of the top.
proc flat::level_dirs {} {
  variable partitions
  set top [env FLAT_TOP]
  if {$top eq ""} {
    cannot_run "FLAT_TOP is not set: the top's sign-off output folder"
  }
  set dirs [dict create top $top]
  foreach {inst module} $partitions {
    if {$module eq "ccsc_bank"} {
      set dir [env FLAT_BANK[string index $inst end] [env FLAT_BANK]]
      set var "FLAT_BANK or FLAT_BANK[string index $inst end]"
    } else {
      set dir [env FLAT_SCHED]
      set var FLAT_SCHED
    }
    if {$dir eq ""} {
      cannot_run "$var is not set: the sign-off output folder of $inst ($module)"
    }
    dict set dirs $inst $dir
  }
  return $dirs
}

proc flat::read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc flat::write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Module names defined in a netlist, and the masters that it instantiates.
proc flat::netlist_modules {text} {
  regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $text
}

proc flat::netlist_masters {text} {
  set masters {}
  foreach {all master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $text] {
    if {$master in {module input output inout wire assign reg}} continue
    dict set masters $master 1
  }
  return [dict keys $masters]
}

# Netlist files to read, in order: the partitions first, then the top. Where
# the four bank copies come from different runs, each copy's module is
# renamed after its instance in a copy of its netlist and of the top's, so
# that each instance links to its own netlist.
proc flat::prepare_netlists {dirs out} {
  variable partitions
  set top_file [need_file [file join [dict get $dirs top] layout final.v]]
  set top_text [read_text $top_file]
  set files {}
  set by_module {}
  foreach {inst module} $partitions {
    set file [need_file [file join [dict get $dirs $inst] layout final.v]]
    dict lappend by_module $module [list $inst $file]
  }
  set renamed 0
  dict for {module copies} $by_module {
    set distinct [lsort -unique [lmap copy $copies { lindex $copy 1 }]]
    if {[llength $distinct] == 1} {
      lappend files [lindex $distinct 0]
      continue
    }
    foreach copy $copies {
      lassign $copy inst file
      set text [read_text $file]
      set defined [lmap {all name} [netlist_modules $text] { set name }]
      if {$defined ne [list $module]} {
        cannot_run "$file defines [llength $defined] modules ($defined); copies from different runs need one module, $module"
      }
      set name ${module}_$inst
      regsub -line "^(\\s*module\\s+)$module\\M" $text "\\1$name" text
      set copy_file [file join $out netlist $name.v]
      file mkdir [file dirname $copy_file]
      write_text $copy_file $text
      lappend files $copy_file
      if {![regsub -line "^(\\s*)$module(\\s+$inst\\s*\\()" $top_text "\\1$name\\2" top_text]} {
        cannot_run "the top's netlist has no instance $inst of $module"
      }
      set renamed 1
    }
  }
  if {$renamed} {
    set top_file [file join $out netlist ccsc_top.v]
    write_text $top_file $top_text
  }
  lappend files $top_file
  return $files
}

# Kit Liberty of the Vt flavours that the netlists use, and the macros'
# Liberty, for one corner. Every master must have a view, a module of its
# own, or be a physical-only cell.
proc flat::read_libraries {netlists tag} {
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
  # The macros have a typical view only; the SDC derates them.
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
  return [list $read [lsort $physical]]
}

# Output of a report command as text. The script runs in the caller's frame.
proc flat::capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $result
  }
  return $text
}

# A driver that reaches no load: its timing graph vertex has no wire edge
# (a cell's arc between outputs, such as a full adder's carry to sum, is no
# load). An input port is searched by its fan-out.
proc flat::no_load {driver is_port} {
  if {$is_port} {
    return [expr {[llength [get_fanout -from $driver -flat -pin_levels 1]] <= 1}]
  }
  foreach vertex [$driver vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 0
      }
    }
    $edges finish
  }
  return 1
}

proc flat::stamp {step} {
  variable started
  puts "flat timing: $step at [expr {[clock seconds] - $started}] s"
}

proc flat::say {text} {
  variable report
  puts $report $text
}

proc flat::figure {key value} {
  variable figures
  puts $figures "$key\t$value"
}

proc flat::level_of {name} {
  variable partitions
  foreach {inst module} $partitions {
    if {[string match $inst/* $name]} {
      return $inst
    }
  }
  return top
}

proc flat::fmt {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.1f $value
}

# The worst paths through the partitions' data pins, one per endpoint.
proc flat::crossing_paths {pins side} {
  find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack
}

proc flat::clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return "-"
  }
  get_name $clock
}

# Register clock pins among pins that the fan-in or fan-out search returned:
# a register's clock pin is kept as it is, a data pin is taken to the clock
# pin of its instance. Ports and macro pins are counted apart.
proc flat::register_clock_pins {pins} {
  set clocks {}
  set others 0
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      incr others
      continue
    }
    if {[get_property $pin is_register_clock]} {
      dict set clocks [get_full_name $pin] $pin
      continue
    }
    set found 0
    foreach other [get_pins -of_objects [$pin instance]] {
      if {[get_property $other is_register_clock]} {
        dict set clocks [get_full_name $other] $other
        set found 1
      }
    }
    if {!$found} {
      incr others
    }
  }
  return [list $clocks $others]
}

# Count, minimum, maximum and mean of the late rising clock arrival.
proc flat::arrival_stats {clock_pins} {
  set times {}
  dict for {name pin} $clock_pins {
    set time [get_property $pin arrival_max_rise]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return [list 0 "" "" ""]
  }
  set sum [tcl::mathop::+ {*}$times]
  list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$sum / [llength $times]}]
}

# ----------------------------------------------------------------------------
# One corner in one session
# ----------------------------------------------------------------------------

proc flat::time_corner {corner} {
  variable root
  variable corners
  variable partitions
  if {![dict exists $corners $corner]} {
    cannot_run "unknown corner $corner: expected [dict keys $corners]"
  }
  lassign [dict get $corners $corner] tag spef_name
  variable started [clock seconds]
  set out [out_dir]
  set dirs [level_dirs]
  set paths [env FLAT_PATHS 20]
  set sdc [need_file [file join $root constraints ccsc_top.sdc]]

  set spefs {}
  dict for {level dir} $dirs {
    dict set spefs $level [need_file [file join $dir parasitics $spef_name]]
  }
  set netlists [prepare_netlists $dirs $out]

  variable report [open [file join $out $corner.rpt] w]
  variable figures [open [file join $out $corner.tsv] w]

  say "Flat timing of ccsc_top, corner $corner ($tag), mode func"
  say "Netlists: [join $netlists {, }]"
  dict for {level spef} $spefs {
    say "Parasitics of $level: $spef"
  }
  say "Constraints: $sdc"

  lassign [read_libraries $netlists $tag] libs physical
  say "Liberty: [join $libs {, }]"
  say "Physical-only cells without a timing view: [join $physical {, }]"

  foreach file $netlists {
    read_verilog $file
  }
  link_design ccsc_top
  stamp "linked"
  set cells [llength [get_cells -hierarchical *]]
  say "Cells linked: $cells"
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
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The SDC counts the port budgets from the register nearest the mean clock
  # arrival; flat, the mean counts the partitions' registers as well.
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock pin
      set at [get_property $::clock_arrival::chosen($key) arrival_max_rise]
      say "Port budget reference of $clock: $pin, late clock arrival [fmt $at] ps"
    }
  }

  # Every register needs a clock.
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  figure unclocked [llength $unclocked]
  say "\nRegister clock pins without a clock: [llength $unclocked]"
  foreach name [lrange $unclocked 0 19] {
    say "  $name"
  }

  # Every driver of a load needs parasitics. A driver whose net reaches no
  # load (an unused adder carry, an unread input) and a tie cell may have
  # none. The report lists the drivers without parasitics, then those with
  # only part of their net, each under a count.
  set text [capture { report_parasitic_annotation -report_unannotated }]
  set unannotated {}
  set tie_only 0
  set no_load 0
  set total 0
  set counted 0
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
    set master port
    if {[llength $pin]} {
      set pin [lindex $pin 0]
      set master [get_name [[$pin instance] cell]]
    } else {
      set pin [get_ports -quiet $name]
      if {![llength $pin]} {
        cannot_run "report_parasitic_annotation named $name, which is neither a pin nor a port"
      }
    }
    if {[regexp {^TIE(HI|LO)} $master]} {
      incr tie_only
      continue
    }
    if {[no_load $pin [expr {$master eq "port"}]]} {
      incr no_load
      continue
    }
    lappend unannotated "$name ($master)"
  }
  if {$counted != $total} {
    cannot_run "report_parasitic_annotation listed $counted of $total drivers without parasitics"
  }
  figure unannotated [llength $unannotated]
  figure unannotated_tie $tie_only
  figure unannotated_no_load $no_load
  say "Drivers without parasitics: $total, of which $tie_only tie cells and $no_load with no load; the others:"
  foreach item [lrange $unannotated 0 19] {
    say "  $item"
  }

  stamp "clocks and parasitics checked"
  # Whole design.
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  figure setup_wns [fmt $setup]
  figure hold_wns [fmt $hold]
  figure setup_tns [fmt [total_negative_slack -max]]
  figure hold_tns [fmt [total_negative_slack -min]]
  figure setup_violations [sta::endpoint_violation_count max]
  figure hold_violations [sta::endpoint_violation_count min]
  say "\nWorst setup slack [fmt $setup] ps, worst hold slack [fmt $hold] ps"

  stamp "whole design timed"
  # Worst path per endpoint, by the levels of its startpoint and endpoint:
  # the diagonal holds the paths inside one level, to set beside that
  # level's own sign-off.
  foreach side {max min} check {setup hold} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set key "[level_of [get_full_name [get_property $end startpoint]]] [level_of [get_full_name [get_property $end endpoint]]]"
      set slack [get_property $end slack]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
    say "\nWorst $check slack (ps) by the levels of startpoint and endpoint"
    foreach key [lsort [dict keys $worst]] {
      say [format "  %-8s -> %-8s %9s" {*}$key [fmt [dict get $worst $key]]]
      lassign $key from to
      if {$from eq $to} {
        figure $from.inside_$check [fmt [dict get $worst $key]]
      }
    }
  }

  stamp "levels sorted"
  # Data pins of the partitions. A clock pin carries no data path and a
  # constant pin no timed one; both are told by the leaf pins on the port's
  # net inside the partition.
  set boundary {}
  set by_partition {}
  foreach {inst module} $partitions {
    set inputs {}
    set outputs {}
    set skipped {}
    foreach pin [get_pins $inst/*] {
      set name [get_full_name $pin]
      set leaves {}
      set net [get_nets -quiet $name]
      if {[llength $net]} {
        set leaves [get_pins -quiet -of_objects $net]
      }
      set clock 0
      set constant 0
      foreach leaf $leaves {
        if {[sta::is_clock $leaf]} { set clock 1 }
        if {[sta::pin_sim_logic_value $leaf] in {0 1}} { set constant 1 }
      }
      if {$clock || $constant} {
        lappend skipped [get_name $pin]
        continue
      }
      lappend boundary $pin
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    dict set by_partition $inst [list $inputs $outputs]
    say "$inst: [llength $inputs] input and [llength $outputs] output data pins; clock or constant: [join $skipped { }]"
  }

  # Crossing paths: the worst per endpoint through any partition data pin.
  foreach side {max min} check {setup hold} {
    set ends [crossing_paths $boundary $side]
    set rows {}
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set stop  [get_full_name [get_property $end endpoint]]
      set from [level_of $start]
      set to   [level_of $stop]
      set slack [get_property $end slack]
      lappend rows [list $slack $from $to $start $stop \
        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]]
    }
    figure crossing_${check}_paths [llength $rows]
    figure crossing_${check}_wns [fmt [expr {[llength $rows] ? [lindex $rows 0 0] : ""}]]
    say "\nWorst crossing paths, $check ([llength $rows] endpoints reached through a partition pin)"
    say [format "  %9s  %-8s %-8s %-6s %-6s %s" slack from to launch catch "startpoint -> endpoint"]
    foreach row [lrange $rows 0 [expr {$paths - 1}]] {
      lassign $row slack from to start stop launch catch
      say [format "  %9s  %-8s %-8s %-6s %-6s %s -> %s" [fmt $slack] $from $to $launch $catch $start $stop]
    }
    # Worst slack into and out of each partition, from a search through its
    # own pins, so that a worse path of another partition to the same
    # endpoint hides none of them. A path that ends inside goes in.
    foreach {inst module} $partitions {
      set worst [dict create in "" out ""]
      lassign [dict get $by_partition $inst] inputs outputs
      foreach end [crossing_paths [concat $inputs $outputs] $side] {
        set stop [level_of [get_full_name [get_property $end endpoint]]]
        set direction [expr {$stop eq $inst ? "in" : "out"}]
        set slack [get_property $end slack]
        if {[dict get $worst $direction] eq "" || $slack < [dict get $worst $direction]} {
          dict set worst $direction $slack
        }
      }
      foreach direction {in out} {
        figure $inst.${check}_$direction [fmt [dict get $worst $direction]]
      }
    }
    if {[llength $rows]} {
      set text [capture {
        report_checks -through $boundary -path_delay $side -format full_clock_expanded \
          -fields {fanout cap slew input_pin} -digits 1
      }]
      say "\nWorst crossing path, $check:\n$text"
    }
  }

  stamp "crossing paths"
  # Clock arrival at the registers on both sides of each partition boundary:
  # inside, the registers that a partition input reaches and those that
  # reach a partition output; outside, those on the other end of the same
  # pins.
  say "\nClock arrival (late, rising, ps) at the registers on both sides of each partition boundary"
  say [format "  %-8s %-8s %7s %8s %8s %8s %8s" partition side count min max mean spread]
  foreach {inst module} $partitions {
    lassign [dict get $by_partition $inst] inputs outputs
    set inside  {}
    set outside {}
    if {[llength $inputs]} {
      lappend inside  {*}[get_fanout -from $inputs -endpoints_only -flat]
      lappend outside {*}[get_fanin -to $inputs -startpoints_only -flat]
    }
    if {[llength $outputs]} {
      lappend inside  {*}[get_fanin -to $outputs -startpoints_only -flat]
      lappend outside {*}[get_fanout -from $outputs -endpoints_only -flat]
    }
    lassign [register_clock_pins $inside] inside_regs inside_other
    lassign [register_clock_pins $outside] outside_regs outside_other
    # A feed-through or a neighbour's register is sorted by its name.
    set in_regs {}
    set out_regs {}
    dict for {name pin} [dict merge $inside_regs $outside_regs] {
      if {[level_of $name] eq $inst} {
        dict set in_regs $name $pin
      } else {
        dict set out_regs $name $pin
      }
    }
    set all {}
    foreach side {inside outside} regs [list $in_regs $out_regs] {
      lassign [arrival_stats $regs] count low high mean
      say [format "  %-8s %-8s %7d %8s %8s %8s %8s" $inst $side $count [fmt $low] [fmt $high] [fmt $mean] \
        [fmt [expr {$count ? $high - $low : ""}]]]
      figure $inst.clock_$side.count $count
      figure $inst.clock_$side.min [fmt $low]
      figure $inst.clock_$side.max [fmt $high]
      figure $inst.clock_$side.mean [fmt $mean]
      if {$count} {
        lappend all $low $high
        set means($side) $mean
      }
    }
    if {[llength $all]} {
      set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
      figure $inst.clock_spread [fmt $spread]
      say [format "  %-8s %-8s %7s %8s %8s %8s %8s" $inst both "" "" "" "" [fmt $spread]]
    }
    if {[info exists means(inside)] && [info exists means(outside)]} {
      figure $inst.clock_offset [fmt [expr {$means(inside) - $means(outside)}]]
    }
    array unset means
    say "  $inst: [expr {$inside_other + $outside_other}] ports and macro pins on the same paths are not registers"
  }

  stamp "clock arrival"
  # Worst path of each path group, worst first.
  foreach side {max min} {
    set text [capture {
      report_checks -path_delay $side -sort_by_slack -format full_clock_expanded \
        -fields {fanout cap slew input_pin} -digits 1
    }]
    say "\nWorst path of each path group, [expr {$side eq {max} ? {setup} : {hold}}]:\n$text"
  }
  figure complete 1
  close $figures
  close $report
}

# ----------------------------------------------------------------------------
# All corners: one session each, then the summary and the verdict
# ----------------------------------------------------------------------------

proc flat::read_figures {path} {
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

proc flat::negative {value} {
  expr {$value ne "-" && $value < 0}
}

proc flat::run_all {} {
  variable script
  variable partitions
  set out [out_dir]
  level_dirs
  set tool [info nameofexecutable]
  # openroad.bin is started through its wrapper, which sets the path.
  if {[file tail $tool] eq "openroad.bin" && [file exists [file rootname $tool]]} {
    set tool [file rootname $tool]
  }
  set threads [env FLAT_THREADS 4]
  set status 0
  set results {}
  foreach corner [env FLAT_CORNERS "slow fast"] {
    file delete [file join $out $corner.tsv]
    set log [file join $out $corner.log]
    set ::env(FLAT_CORNER) $corner
    set started [clock seconds]
    set failed [catch {exec $tool -no_splash -threads $threads -exit $script >$log 2>@1} text]
    unset ::env(FLAT_CORNER)
    set seconds [expr {[clock seconds] - $started}]
    set tsv [file join $out $corner.tsv]
    if {$failed || ![file exists $tsv]} {
      puts "flat timing, $corner: the session failed after $seconds s; see $log"
      set status 2
      continue
    }
    set figures [read_figures $tsv]
    if {![dict exists $figures complete]} {
      puts "flat timing, $corner: the session ended before its last report; see $log"
      set status 2
      continue
    }
    dict set results $corner $figures
    puts "flat timing, $corner: $seconds s, [dict get $figures cells] cells"
  }

  dict for {corner figures} $results {
    puts ""
    puts "Corner $corner"
    puts [format "  %-34s %10s" "worst setup slack (ps)" [dict get $figures setup_wns]]
    puts [format "  %-34s %10s" "worst hold slack (ps)" [dict get $figures hold_wns]]
    puts [format "  %-34s %10s" "setup endpoints failing" [dict get $figures setup_violations]]
    puts [format "  %-34s %10s" "hold endpoints failing" [dict get $figures hold_violations]]
    puts [format "  %-34s %10s" "worst crossing setup slack (ps)" [dict get $figures crossing_setup_wns]]
    puts [format "  %-34s %10s" "worst crossing hold slack (ps)" [dict get $figures crossing_hold_wns]]
    puts [format "  %-34s %10s" "register clock pins without clock" [dict get $figures unclocked]]
    puts [format "  %-34s %10s" "drivers without parasitics" [dict get $figures unannotated]]
    puts "  slack (ps) of paths inside each level, into and out of each partition;"
    puts "  mean clock arrival (ps) at the registers inside and outside its boundary"
    puts [format "  %-9s %7s %7s %7s %7s %7s %7s %7s %7s %7s" level setup "in" out hold "in" out "clk in" out spread]
    foreach level [list top {*}[dict keys $partitions]] {
      set row [list $level]
      foreach key {inside_setup setup_in setup_out inside_hold hold_in hold_out clock_inside.mean clock_outside.mean clock_spread} {
        lappend row [expr {[dict exists $figures $level.$key] ? [dict get $figures $level.$key] : "-"}]
      }
      puts [format "  %-9s %7s %7s %7s %7s %7s %7s %7s %7s %7s" {*}$row]
    }
    if {[dict get $figures unannotated] > 0} {
      puts "  cannot judge: drivers without parasitics (see $corner.rpt)"
      set status 2
    }
    foreach key {setup_wns hold_wns} {
      if {[negative [dict get $figures $key]]} {
        puts "  MISS: $key [dict get $figures $key] ps"
        set status [expr {$status == 2 ? 2 : 1}]
      }
    }
    if {[dict get $figures unclocked] > 0} {
      puts "  MISS: [dict get $figures unclocked] register clock pins without a clock"
      set status [expr {$status == 2 ? 2 : 1}]
    }
  }
  puts ""
  puts "Reports in $out"
  puts [lindex {"flat timing: PASS" "flat timing: MISS" "flat timing: CANNOT RUN"} $status]
  return $status
}

proc flat::main {} {
  set corner [env FLAT_CORNER]
  if {[catch {
    if {$corner ne ""} {
      time_corner $corner
      set status 0
    } else {
      set status [run_all]
    }
  } text options]} {
    if {[dict get $options -errorcode] eq "FLAT_INPUT"} {
      puts "flat timing: CANNOT RUN: $text"
    } else {
      puts "flat timing: CANNOT RUN: [dict get $options -errorinfo]"
    }
    exit 2
  }
  exit $status
}

flat::main
