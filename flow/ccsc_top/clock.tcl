# ============================================================================
# clock.tcl
# Top clock trees: clk trunk along the band, aclk in the south-west
# ============================================================================

# clk enters on the west edge level with the band. aclk enters on the
# south edge and clocks the AXI manager alone. The trees are built of LVT
# buffers on M4-M7, their wires priced at M5, as in the partitions.
#
# clk has two parts behind an input buffer at its pin:
# - The partition trunk: a buffer chain east along the band's centre line,
#   and a buffer beside each of the five partition clock pins, fed from the
#   nearest trunk node.
# - The register tree, which the tree builder makes for the top's
#   registers and clock gates, fed through a delay chain.
# A partition's registers lie its insertion delay behind its clock pin.
# The delay chain brings the top's mean register latency to the latest
# partition's register latency, and the other partitions' pin buffers get
# as much extra delay as they lack, so that the registers on the two sides
# of every path between the top and a partition share one latency at the
# slow corner. The tree builder is not given the partition pins, since it
# would hang them on a branch of its own near the root, with long
# unbuffered wires to the far banks.
#
# The east output registers (disp_, rate_) stay on the register tree, at
# the top's mean latency. The port budgets count from the mean register
# arrival, so an earlier branch would gain their output paths nothing that
# they lack, and the sign-off clock check holds the registers on port paths
# near that mean.

set trunk_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set trunk_step   60.0

# Clock insertion delay of a partition at the slow corner, in ps: the mean
# register insertion delay of its routed hand-off's clock report, which is
# what the top's mean is measured as; without that report, the midpoint of
# the min and max clock tree path of its slow timing view at a 40 ps slew.
proc partition_insertion_delay {master} {
  if {[info exists ::insertion_delays] && [dict exists $::insertion_delays $master]} {
    return [dict get $::insertion_delays $master]
  }
  set delay [read_insertion_delay $master]
  dict set ::insertion_delays $master $delay
  return $delay
}

proc read_insertion_delay {master} {
  set folder [dict get $::partition_dirs $master]
  foreach stage {7_eco 6_final} {
    set report $folder/$stage.clock.rpt
    if {![file exists $report]} {
      continue
    }
    set in [open $report]
    set text [read $in]
    close $in
    if {[regexp {slow\s+clk\s+mean register insertion delay\s+([\d.]+) ps} $text -> delay]} {
      puts "insertion delay of $master: $delay ps, from [file tail $report]"
      return $delay
    }
  }
  set view $folder/views/${master}_slow.lib
  if {![file exists $view]} {
    error "no clock report and no routed slow view of $master in $folder"
  }
  set in [open $view]
  set text [read $in]
  close $in
  set at [string first {pin("clk")} $text]
  if {$at < 0} {
    error "$view has no clk pin"
  }
  set paths {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)} $kind]
    if {![regexp -start $at $pattern $text -> values]} {
      error "$view states no ${kind}_clock_tree_path at clk"
    }
    # The tables are indexed by the clock slew 0, 5, 10, 20, 40, ... ps.
    lappend paths [lindex [split $values ,] 4]
  }
  set delay [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  puts "insertion delay of $master: $delay ps, midpoint of [join $paths { and }] in [file tail $view]"
  return $delay
}

# The partition clock pins on a clock net, taken off it: {iterm} list.
proc detach_partition_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
        continue
      }
      lappend detached $iterm
      $iterm disconnect
    }
  }
  puts "partition clock pins taken off the clock: [llength $detached]"
  return $detached
}

# Arrival of the rising clock edge at a pin at the slow corner, midway
# between early and late, in ps.
proc clock_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 2 $pin
  set text [sta::redirect_string_end]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# A buffer of MASTER at X Y (um), fed from IN_NET; returns its output net.
proc clock_buffer {name master x y in_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block clknet_$name]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out
  return $out
}

# Moves every load of NET onto a new buffer of MASTER at X Y; returns the
# buffer's output net.
proc buffer_loads {name master x y net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [insert_before $loads $name $master $x $y]
}

# Puts a new buffer of MASTER at X Y between the net of the input pins
# LOADS and those pins; returns the buffer's output net.
proc insert_before {loads name master x y} {
  set net [[lindex $loads 0] getNet]
  foreach iterm $loads {
    $iterm disconnect
  }
  set out [clock_buffer $name $master $x $y $net]
  foreach iterm $loads {
    $iterm connect $out
  }
  return $out
}

proc mean_register_latency {} {
  estimate_parasitics -placement
  return [mean_clock_arrival clk slow]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The logic regions have served global placement. The cells that the tree
# and the repairs add belong to none of them, and the legaliser keeps such
# cells out of every region, so the regions are removed before the tree is
# built.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

set partition_clocks [detach_partition_clocks]
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_skew 30
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Input buffer at the clk pin; the register tree hangs on its output.
set clk_port [$block findBTerm clk]
lassign [$clk_port getFirstPinLocation] - port_x port_y
set port_x [expr {$port_x / double($dbu)}]
set port_y [expr {$port_y / double($dbu)}]
set register_roots {}
foreach iterm [[$clk_port getNet] getITerms] {
  lappend register_roots $iterm
}
set trunk_root [buffer_loads clk_input $trunk_buffer [expr {$port_x + 1.0}] $port_y [$clk_port getNet]]

# Partition trunk along the band's centre line, which the clk pin faces,
# to the easternmost partition clock pin.
set east_end 0.0
foreach iterm $partition_clocks {
  lassign [$iterm getAvgXY] - x y
  set east_end [expr {max($east_end, $x / double($dbu))}]
}
set nodes [list [list [expr {$port_x + 1.0}] $trunk_root]]
set node_net $trunk_root
for {set step 1} {$port_x + $step * $trunk_step < $east_end} {incr step} {
  set x [expr {$port_x + 1.0 + $step * $trunk_step}]
  set node_net [clock_buffer clk_trunk_$step $trunk_buffer $x $port_y $node_net]
  lappend nodes [list $x $node_net]
}

# A buffer beside each partition clock pin, 2 um outside the partition
# edge that holds it, fed from the trunk node nearest in x.
set pin_buffers {}
foreach iterm $partition_clocks {
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [$iterm getAvgXY] - px py
  set px [expr {$px / double($dbu)}]
  set py [expr {$py / double($dbu)}]
  set box [$inst getBBox]
  set x_low  [expr {[$box xMin] / double($dbu)}]
  set x_high [expr {[$box xMax] / double($dbu)}]
  set y_low  [expr {[$box yMin] / double($dbu)}]
  set y_high [expr {[$box yMax] / double($dbu)}]
  set bx $px
  set by $py
  if {abs($px - $x_high) < 0.5} {
    set bx [expr {$x_high + 2.0}]
  } elseif {abs($px - $x_low) < 0.5} {
    set bx [expr {$x_low - 4.0}]
  } elseif {abs($py - $y_low) < abs($py - $y_high)} {
    set by [expr {$y_low - 3.0}]
  } else {
    set by [expr {$y_high + 2.0}]
  }
  set nearest [lindex [lsort -real -index 0 [lmap node $nodes {list [expr {abs([lindex $node 0] - $bx)}] [lindex $node 1]}]] 0 1]
  set feed_net [clock_buffer clk_partition_$name $trunk_buffer $bx $by $nearest]
  $iterm connect $feed_net
  dict set pin_buffers $name [list $iterm $bx $by [$inst getMaster]]
}

# Register latency that each partition gives its registers.
proc partition_register_latency {iterm} {
  set inst [$iterm getInst]
  set at [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] clk]
  return [expr {$at + [partition_insertion_delay [[$inst getMaster] getName]]}]
}

estimate_parasitics -placement
set latest 0.0
dict for {name entry} $pin_buffers {
  set latest [expr {max($latest, [partition_register_latency [lindex $entry 0]])}]
}
puts [format "latest partition register latency at the slow corner: %.1f ps" $latest]

# Delay chain ahead of the register tree, one buffer at a time, until the
# top's mean register latency comes within half a stage of the latest
# partition's.
set mean [mean_register_latency]
set stage 0
while {$mean < $latest - 10.0} {
  incr stage
  insert_before $register_roots clk_register_delay_$stage $delay_buffer [expr {$port_x + 1.0 + 0.6 * $stage}] \
    [expr {$port_y + 1.0}]
  set mean [mean_register_latency]
  puts [format "register delay stage %d: mean register latency %.1f ps" $stage $mean]
  if {$stage > 12} {
    error "the register tree needs over 12 delay stages"
  }
}

# Extra delay for the partitions whose registers come earlier than the
# top's mean by more than 10 ps.
dict for {name entry} $pin_buffers {
  lassign $entry iterm bx by
  set extra 0
  while {[set at [partition_register_latency $iterm]] < $mean - 10.0} {
    incr extra
    set pin_input [[[ord::get_db_block] findInst clk_partition_$name] findITerm A]
    insert_before [list $pin_input] clk_partition_delay_${name}_$extra $delay_buffer [expr {$bx + 0.6 * $extra}] $by
    estimate_parasitics -placement
    if {$extra > 12} {
      error "the clock of $name needs over 12 delay stages"
    }
  }
  puts [format "partition %-8s registers at %6.1f ps, clock pin at %6.1f ps, %d delay stages" $name $at \
    [clock_arrival [get_pins $name/[[$iterm getMTerm] getName]] clk] $extra]
}
puts [format "top mean register latency of clk at the slow corner: %.1f ps" $mean]
repair_clock_nets

# Port buffers
# Every signal port is to meet only buffers, so that the wire outside sees
# known loads or a known driver. Placement buffers every port, but its
# repairs, and those after the tree, take a port's buffer out where the
# port feeds registers directly (rst_n into its two synchronisers, and
# ret_data bits into the return buffer's entries, in the final revision).
# Here each port that meets other cells gets a buffer at the port again,
# and every buffer at a port is held from here on.
set port_buffer_cell BUFx2_ASAP7_75t_R
proc hold_port_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  set held 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set other 0
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set other 1
      }
    }
    if {$other} {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net
      puts "port [$bterm getName]: buffer put back"
      incr added
      set net [$bterm getNet]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        error "port [$bterm getName] still meets [[$inst getMaster] getName] [$inst getName]"
      }
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "port buffers: $added put back, $held held"
}
hold_port_buffers
