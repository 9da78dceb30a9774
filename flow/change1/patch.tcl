# ============================================================================
# patch.tcl
# Change 1: patch cones placed into the routed bank
# ============================================================================
# Loads the final bank's ECO-stage database and applies the edit that
# scripts/change1_cones.py wrote (PATCH_DATA): new cells and nets for the
# changed registers' fan-in cones, each cone leaf joined to the database net
# of its register output, port or macro pin, and each changed register's D
# pin moved to its new cone (or, where the old D net loads only the changed
# D pins, the old net kept with the cone's output as its new driver). Gates
# that then load nothing are removed, repeatedly. The new cells are placed
# into free sites near their drivers and loads with every start cell
# locked and outside a keep-out along the bank's edge; new cells alone are
# then sized for setup, and a changed register that misses hold would get a
# delay cell of its own. Filler cells that stand where a new cell goes are
# removed, all others are put back as they were. The patch is timed on the
# start's extracted wires for every unchanged net and on placement
# estimates for the changed ones, and every other register endpoint is
# compared with the start.
#
# Environment: FLOW_DIR, PLATFORM_DIR, THREADS, LEVEL, RESULTS, SDC as for
# every stage; START_DIR (the start's results folder, with 7_eco.odb and
# 7_eco.spef), PATCH_DATA, and EDGE_KEEPOUT (um kept free of new cells
# along the bank's edge).
#
# Writes to RESULTS: 8_1_patch.odb, .def, .v; .nets (every net whose pins
# changed, then "removed NAME" for each net removed with its last pin);
# .cells (added and removed instances with their masters, and the fillers
# removed under new cells); .held.spef (the start's SPEF less the changed
# nets); .timing.rpt; .stage.rpt.

set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

set start_dir $::env(START_DIR)
set edge_keepout $::env(EDGE_KEEPOUT)
# Setup slack that the sizing of new cells aims for, in ps, ahead of the
# routed wires; the delay cell of hold repair (the release's hold cell).
set patch_setup_margin 10
set hold_cell BUFx2_ASAP7_75t_R
set step_times {}
set step_start [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  lappend ::step_times $name [expr {($now - $::step_start) / 1000.0}]
  puts "step $name: [expr {($now - $::step_start) / 1000.0}] s"
  set ::step_start $now
}

# Copy of the start's SPEF without the given nets, which then keep the
# placement estimate.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc write_held_spef {source target nets} {
  set changed [dict create]
  foreach name $nets {
    dict set changed [plain_name $name] 1
  }
  set in [open [check_file $source]]
  set out [open $target w]
  set index_name [dict create]
  set in_map 0
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string match "\*NAME_MAP*" $line]} {
      set in_map 1
      puts $out $line
      continue
    }
    if {$in_map} {
      if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
        dict set index_name $index [plain_name $name]
        puts $out $line
        continue
      }
      if {[string match "\*D_NET*" $line] || [string match "\*PORTS*" $line]} {
        set in_map 0
      } else {
        puts $out $line
        continue
      }
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> ref]} {
      set name [expr {[dict exists $index_name $ref] ? [dict get $index_name $ref] : [plain_name $ref]}]
      set skip [dict exists $changed $name]
      if {$skip} {
        incr dropped
      }
    }
    if {!$skip} {
      puts $out $line
    }
    if {$skip && [string match "\*END*" $line]} {
      set skip 0
    }
  }
  close $in
  close $out
  puts "held SPEF: $dropped changed nets left to the estimate"
}

# Estimates for every net from the placement, then the start's wires for
# every net that did not change.
proc patch_parasitics {held_spef} {
  estimate_parasitics -placement
  read_spef $held_spef
}

# Setup and hold slack of every register data pin, the
# worst over the loaded corners, in ps.
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [all_registers -data_pins] {
    set setup [$pin slack max]
    set hold [$pin slack min]
    dict set slacks [get_full_name $pin] [list [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Start database and patch data
# ----------------------------------------------------------------------------

read_kit_lib $macros $block_views $repair_corners
read_db [check_file $start_dir/7_eco.odb]
read_constraints_after_tree $::env(SDC)
set_analysis
set_routing_layers -signal $signal_layers -clock $clock_layers
source [check_file $::env(PATCH_DATA)]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every start instance with its master, place and status
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getPlacementStatus]]
}
set masters [placed_masters]
read_spef [check_file $start_dir/7_eco.spef]
set start_slacks [endpoint_slacks]
step_done load

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# Nets whose pins change, by name; removed nets apart
set touched [dict create]
set removed_nets {}
proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc driver_point {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] ok x y
  } else {
    lassign [$object getAvgXY] ok x y
  }
  if {!$ok} {
    error "no location for [$object getName]"
  }
  return [list $x $y]
}

# Leaves: the database net of each register output, port or macro pin
set leaf_net [dict create]
set leaf_point [dict create]
foreach leaf $patch_leaves {
  lassign $leaf id kind name pin master
  switch $kind {
    register - macro {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "leaf $id: no instance $name in the start database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        error "leaf $id: $name has no output pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        # an output that nothing read in the start gets a net of its own
        set net [odb::dbNet_create $block change1_${id}]
        $iterm connect $net
      }
      set point [driver_point $iterm]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        error "leaf $id: no input port $name"
      }
      set net [$bterm getNet]
      set point [driver_point $bterm]
    }
    default {
      error "leaf $id: unknown kind $kind"
    }
  }
  if {[$net getSigType] in {CLOCK POWER GROUND}} {
    error "leaf $id: $name/$pin is on [$net getSigType] net [$net getName]"
  }
  dict set leaf_net $id $net
  dict set leaf_point $id $point
}

# New nets and cells
set new_net [dict create]
foreach entry $patch_nets {
  lassign $entry name source
  if {[$block findNet $name] ne "NULL"} {
    error "net $name already exists"
  }
  dict set new_net $name [odb::dbNet_create $block $name]
}
set new_cells {}
foreach entry $patch_cells {
  lassign $entry name master_name source
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name already exists"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}

proc patch_net {kind reference} {
  if {$kind eq "leaf"} {
    return [dict get $::leaf_net $reference]
  }
  return [dict get $::new_net $reference]
}

foreach entry $patch_pins {
  lassign $entry name pin kind reference
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  set net [patch_net $kind $reference]
  $iterm connect $net
  touch $net
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      incr loads
    }
  }
  return $loads
}

# A standard cell that may go: no register, clock gate, latch, macro, tap
# or filler, nothing on a clock net, nothing marked do-not-touch, and no
# cell of the patch.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} {
    return 0
  }
  if {[string match change1_* [$inst getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  set name [$master getName]
  foreach pattern {DFF* SDF* ICG* DHL* DLL*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Changed registers: D moves to the new cone; clock, scan and output pins
# stay as they are. Where a register's old D net loads that D pin alone and
# its new cone output feeds no other changed register, the old net is kept
# and takes the cone's output in place of its old driver, so that its
# wiring at the D pin can stay; otherwise the D pin moves to the new net.
set sweep_start {}
set d_points [dict create]
set kept_d_nets 0
set reused [dict create]
set reused_nets [dict create]

# Cell name without its threshold flavour
proc cell_family {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
  return $family
}

# Changed registers by cone output, with their old D nets
set groups [dict create]
foreach entry $patch_registers {
  lassign $entry name master start_master kind reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the start database"
  }
  if {[[$inst getMaster] getName] ne $start_master} {
    error "changed register $name is [[$inst getMaster] getName], the start netlist says $start_master"
  }
  dict lappend groups $kind:$reference $inst
}

dict for {key insts} $groups {
  lassign [split $key :] kind reference
  set net [patch_net $kind $reference]
  set olds {}
  foreach inst $insts {
    set old [[$inst findITerm D] getNet]
    if {$old ne "NULL"} {
      lappend olds $old
    }
  }
  set olds [lsort -unique $olds]
  set old [lindex $olds 0]
  set old_drivers {}
  if {[llength $olds] == 1} {
    foreach other [$old getITerms] {
      if {[$other isOutputSignal]} {
        lappend old_drivers $other
      }
    }
  }
  if {$kind eq "net" && [llength $olds] == 1 && [llength [$old getITerms]] == [llength $insts] + 1 &&
      [net_loads $old] == [llength $insts] && [llength [$old getBTerms]] == 0 && [llength $old_drivers] == 1 &&
      [$old getSigType] ni {CLOCK POWER GROUND}} {
    # the old net, which loads these D pins alone, takes every pin of the
    # new one in place of its old driver
    set driver [lindex $old_drivers 0]
    set old_inst [$driver getInst]
    set new_driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set new_driver [$other getInst]
      }
    }
    lappend sweep_start [$old_inst getName]
    $driver disconnect
    foreach other [$net getITerms] {
      $other disconnect
      $other connect $old
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    dict set new_net $reference $old
    set net $old
    incr kept_d_nets [llength $insts]
    # A new driver of the same cell as the old one, in any threshold
    # flavour (the same footprint and pins), takes the old driver's site
    # and orientation: the old net's wire then reaches its pins as it did,
    # and the net is not routed again.
    if {$new_driver ne "" && [$driver getMTerm] ne "NULL" &&
        [cell_family [[$new_driver getMaster] getName]] eq [cell_family [[$old_inst getMaster] getName]] &&
        [[$new_driver findITerm [[$driver getMTerm] getName]] getNet] eq $old} {
      lassign [$old_inst getLocation] x y
      dict set reused [$new_driver getName] [list $x $y [$old_inst getOrient] [$old_inst getName]]
      dict set reused_nets [$old getName] 1
    }
  } else {
    foreach inst $insts {
      set iterm [$inst findITerm D]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
        foreach other [$old getITerms] {
          if {[$other isOutputSignal]} {
            lappend sweep_start [[$other getInst] getName]
          }
        }
      }
      $iterm connect $net
    }
  }
  if {![dict exists $reused_nets [$net getName]]} {
    touch $net
  }
  foreach inst $insts {
    dict lappend d_points $reference [driver_point [$inst findITerm D]]
  }
}
puts "old D nets kept: $kept_d_nets of [llength $patch_registers], [dict size $reused] of their drivers on the old driver's site"
step_done edit

# ----------------------------------------------------------------------------
# Dead-gate sweep
# ----------------------------------------------------------------------------

set removed_cells {}
set queue $sweep_start
while {[llength $queue] > 0} {
  set inst [$block findInst [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$inst eq "NULL" || ![sweepable $inst]} {
    continue
  }
  set dead 1
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
      if {[net_loads $net] > 0} {
        set dead 0
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  if {!$dead} {
    continue
  }
  lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    touch $net
  }
  foreach net [lsort -unique $inputs] {
    touch $net
    if {[net_loads $net] == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend queue [[$iterm getInst] getName]
        }
      }
    }
  }
}

# Nets left without a pin go, with their wires
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets $name
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "sweep: [llength $removed_cells] cells and [llength $removed_nets] nets removed"
step_done sweep

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Start places: each new cell at the mean of its nets' centres, where a
# leaf net counts at its driver and a cone output at its register's D pin,
# relaxed over the cone's own nets.
set cell_nets [dict create]
set net_cells [dict create]
set fixed [dict create]
foreach entry $patch_pins {
  lassign $entry name pin kind reference
  set key $kind:$reference
  dict lappend cell_nets $name $key
  dict lappend net_cells $key $name
  if {$kind eq "leaf"} {
    dict set fixed $key [list [dict get $leaf_point $reference]]
  } elseif {[dict exists $d_points $reference]} {
    dict set fixed $key [dict get $d_points $reference]
  }
}
set sum_x 0.0
set sum_y 0.0
set count 0
dict for {key points} $fixed {
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
  }
}
set position [dict create]
foreach inst $new_cells {
  dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
# Each net pulls with the mean of its other pins, fixed points and cells,
# so that a wide net (a select line) pulls no harder than a two-pin one.
for {set round 0} {$round < 80} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    set sx 0.0
    set sy 0.0
    set weight 0.0
    foreach key [lsort -unique [dict get $cell_nets $name]] {
      set points [expr {[dict exists $fixed $key] ? [dict get $fixed $key] : {}}]
      set others {}
      foreach other [lsort -unique [dict get $net_cells $key]] {
        if {$other ne $name} {
          lappend points [dict get $position $other]
        }
      }
      set pins [llength $points]
      if {$pins == 0} {
        continue
      }
      set w [expr {1.0 / $pins}]
      foreach point $points {
        set sx [expr {$sx + $w * [lindex $point 0]}]
        set sy [expr {$sy + $w * [lindex $point 1]}]
        set weight [expr {$weight + $w}]
      }
    }
    if {$weight > 0} {
      dict set position $name [list [expr {$sx / $weight}] [expr {$sy / $weight}]]
    }
  }
}

# Fillers: recorded, then all removed so that the placer sees free sites
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
}
remove_fillers

# Keep-out along the bank's edge: hard placement blockages while the new
# cells are legalised, taken off again afterwards.
set die [$block getDieArea]
set margin [expr {round($edge_keepout * $dbu)}]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
set keepouts [list \
  [odb::dbBlockage_create $block $x0 $y0 $x1 [expr {$y0 + $margin}]] \
  [odb::dbBlockage_create $block $x0 [expr {$y1 - $margin}] $x1 $y1] \
  [odb::dbBlockage_create $block $x0 $y0 [expr {$x0 + $margin}] $y1] \
  [odb::dbBlockage_create $block [expr {$x1 - $margin}] $y0 $x1 $y1]]

foreach inst $new_cells {
  if {[dict exists $reused [$inst getName]]} {
    lassign [dict get $reused [$inst getName]] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    continue
  }
  lassign [dict get $position [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max($x0 + $margin, min($x1 - $margin - $width, round($x - $width / 2.0)))}]
  set y [expr {max($y0 + $margin, min($y1 - $margin - $height, round($y - $height / 2.0)))}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A new cell set flush against its neighbours left M2 end-of-line markers
# between their pins that the router could not clear with every other wire
# held: each new cell keeps one site free on either side.
# Drivers on an old driver's site stay locked there.
proc legalise {} {
  set standing [lock_unchanged $::masters]
  set padded {}
  foreach inst $::new_cells {
    if {![dict exists $::reused [$inst getName]]} {
      lappend padded [$inst getName]
    }
  }
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
  unlock_placement $standing
}
legalise
step_done place

# ----------------------------------------------------------------------------
# Timing repair of the patch: new cells are sized, start cells stay
# ----------------------------------------------------------------------------

write_held_spef $start_dir/7_eco.spef [results_file 8_1_patch.held.spef] [concat [dict keys $touched] $removed_nets]
patch_parasitics [results_file 8_1_patch.held.spef]
set new_masters [dict create]
foreach inst $new_cells {
  dict set new_masters [$inst getName] [[$inst getMaster] getName]
}

# Start instances and nets are marked do-not-touch for the repair, and
# unmarked after it, all but those that the start had marked.
set protected {}
foreach inst [$block getInsts] {
  if {![string match change1_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend protected $inst
  }
}
foreach net [$block getNets] {
  if {![string match change1_* [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend protected $net
  }
}
# Drivers on an old driver's site keep their footprint.
dict for {name place} $reused {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  lappend protected $inst
}
repair_timing -setup -sequence size -skip_last_gasp -setup_margin $patch_setup_margin
foreach object $protected {
  $object setDoNotTouch 0
}
set resized {}
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $new_masters [$inst getName]]} {
    lappend resized [list [$inst getName] [dict get $new_masters [$inst getName]] $master]
  }
}
puts "repair: [llength $resized] new cells resized"

# Hold: a changed register whose D pin misses hold at a corner gets a delay
# cell of its own in front of it, named change1_hold*.
patch_parasitics [results_file 8_1_patch.held.spef]
set hold_cells {}
foreach entry $patch_registers {
  set pin [get_pins -of_objects [get_cells [lindex $entry 0]] -filter "name == D"]
  if {[$pin slack min] < 0} {
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -buffer_name change1_hold -net_name change1_hold_n]
    lappend hold_cells $buffer
    lappend new_cells [$block findInst [get_full_name $buffer]]
  }
}
puts "hold: [llength $hold_cells] delay cells added"
step_done repair

legalise
dict for {name place} $reused {
  [$block findInst $name] setPlacementStatus PLACED
}
foreach blockage $keepouts {
  odb::dbBlockage_destroy $blockage
}

# No start cell moved or changed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master origin status
    if {[[$inst getMaster] getName] ne $master || [$inst getOrigin] ne $origin ||
        [$inst getPlacementStatus] ne $status} {
      lappend moved $name
    }
  }
}
if {[llength $moved] > 0} {
  error "start cells moved or changed: [lrange $moved 0 20]"
}

# New cells within the keep-out, and how far each went from its start place
set in_keepout {}
set displacement_sum 0.0
set displacement_max 0.0
foreach inst $new_cells {
  set box [$inst getBBox]
  if {[$box xMin] < $x0 + $margin || [$box yMin] < $y0 + $margin ||
      [$box xMax] > $x1 - $margin || [$box yMax] > $y1 - $margin} {
    lappend in_keepout [$inst getName]
  }
  lassign [dict get $position [$inst getName]] px py
  set d [expr {(abs([$box xMin] + [$box getDX] / 2.0 - $px) + abs([$box yMin] + [$box getDY] / 2.0 - $py)) / $dbu}]
  set displacement_sum [expr {$displacement_sum + $d}]
  set displacement_max [expr {max($displacement_max, $d)}]
}
if {[llength $in_keepout] > 0} {
  error "new cells within $edge_keepout um of the bank's edge: $in_keepout"
}

# Fillers back where no new cell stands
set rows [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set fillers_removed {}
set fillers_kept 0
foreach filler $fillers {
  lassign $filler name master_name x y orient status
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set overlap 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    lappend fillers_removed [list $name $master_name]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr fillers_kept
}
global_connect
check_placement
puts "fillers: $fillers_kept put back, [llength $fillers_removed] removed under new cells"
step_done fill

# ----------------------------------------------------------------------------
# Timing: the start's extracted wires for unchanged nets, placement
# estimates for the changed and new ones
# ----------------------------------------------------------------------------

patch_parasitics [results_file 8_1_patch.held.spef]

# Endpoints of the patch: the changed registers' D pins
set d_pins {}
foreach entry $patch_registers {
  lappend d_pins [get_pins -of_objects [get_cells [lindex $entry 0]] -filter "name == D"]
}


set timing_rpt [results_file 8_1_patch.timing.rpt]
set channel [open $timing_rpt w]
puts $channel "# Patch timing before routing: start SPEF for unchanged nets, placement estimates for changed nets"
foreach scene [sta::scenes] {
  set name [$scene name]
  puts $channel [format "%-6s setup: worst slack, all endpoints %9.1f ps" $name [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
  puts $channel [format "%-6s hold:  worst slack, all endpoints %9.1f ps" $name [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $channel
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -path_delay max -to $d_pins -scenes $name -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $timing_rpt
  report_checks -path_delay min -to $d_pins -scenes $name -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $timing_rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_rpt

# Endpoints outside the patch against the start: how many lost slack, and
# the worst that any of them now has
set patch_endpoints [dict create]
foreach pin $d_pins {
  dict set patch_endpoints [get_full_name $pin] 1
}
set end_slacks [endpoint_slacks]
set worse {0 0}
set worst_after {1e9 1e9}
set largest_loss {0 0}
dict for {name values} $end_slacks {
  if {[dict exists $patch_endpoints $name] || ![dict exists $start_slacks $name]} {
    continue
  }
  foreach index {0 1} {
    set after [lindex $values $index]
    set before [lindex [dict get $start_slacks $name] $index]
    if {$after > 1e6 || $before > 1e6} {
      continue
    }
    lset worst_after $index [expr {min([lindex $worst_after $index], $after)}]
    if {$after < $before - 0.5} {
      lset worse $index [expr {[lindex $worse $index] + 1}]
      lset largest_loss $index [expr {max([lindex $largest_loss $index], $before - $after)}]
    }
  }
}
set channel [open $timing_rpt a]
set other_lines {}
foreach index {0 1} side {setup hold} {
  lappend other_lines [format "endpoints outside the patch, %s: %d lost over 0.5 ps (largest loss %.1f ps), worst now %.1f ps" \
    $side [lindex $worse $index] [lindex $largest_loss $index] [lindex $worst_after $index]]
}
puts $channel [join $other_lines "\n"]
close $channel

# Worst slack at the patch's endpoints, per corner and side
set patch_slack [dict create]
foreach scene [sta::scenes] {
  set name [$scene name]
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -to $d_pins -scenes $name -format end -digits 1 -group_path_count 1
    dict set patch_slack $name $side [sta::redirect_string_end]
  }
}
step_done timing

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Every net on a new cell is one to route (hold cells' nets among them)
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
}

# An old D net whose new driver stands on the old driver's site keeps its
# pins where they were, and its wire.
dict for {name flag} $reused_nets {
  dict unset touched $name
}

# No clock or supply net is among them
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name to route is not in the database"
  }
  if {[$net getSigType] in {CLOCK POWER GROUND}} {
    error "the patch changed the pins of [$net getSigType] net $name"
  }
}

write_db [results_file 8_1_patch.odb]
write_def [results_file 8_1_patch.def]
write_verilog [results_file 8_1_patch.v]

set channel [open [results_file 8_1_patch.nets] w]
puts $channel "# Nets whose pins changed (new, gained or lost a pin); then nets removed with their last pin"
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
foreach name [lsort $removed_nets] {
  puts $channel "removed $name"
}
close $channel

set added {}
foreach inst $new_cells {
  lappend added [list [$inst getName] [[$inst getMaster] getName]]
}
set channel [open [results_file 8_1_patch.cells] w]
puts $channel "# Instances added and removed by the patch, with their masters"
foreach entry $added {
  puts $channel "added [lindex $entry 0] [lindex $entry 1]"
}
foreach entry $removed_cells {
  puts $channel "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach entry $fillers_removed {
  puts $channel "removed_filler [lindex $entry 0] [lindex $entry 1]"
}
close $channel

proc by_master {entries} {
  set counts [dict create]
  foreach entry $entries {
    dict incr counts [lindex $entry 1]
  }
  set lines {}
  foreach master [lsort [dict keys $counts]] {
    lappend lines [format "  %-28s %5d" $master [dict get $counts $master]]
  }
  return [join $lines "\n"]
}

step_done write
set channel [open [results_file 8_1_patch.stage.rpt] w]
puts $channel "registers changed             [llength $patch_registers]"
puts $channel "cells added                   [llength $added] ([llength $hold_cells] of them hold delay cells)"
puts $channel "new cells resized by repair   [llength $resized]"
puts $channel "cells removed                 [llength $removed_cells]"
puts $channel "fillers removed under cells   [llength $fillers_removed] (of [llength $fillers]; the rest put back in place)"
puts $channel "nets to route                 [dict size $touched]"
puts $channel "old D nets kept, new driver   $kept_d_nets of [llength $patch_registers] changed registers"
puts $channel "nets removed                  [llength $removed_nets]"
puts $channel "start cells moved             0 (checked)"
puts $channel [format "new cells' distance from the start place: mean %.2f um, largest %.2f um" \
  [expr {$displacement_sum / max(1, [llength $new_cells])}] $displacement_max]
puts $channel "new cells within $edge_keepout um of the edge: 0 (checked)"
puts $channel "\ncells added by master\n[by_master $added]"
puts $channel "\ncells removed by master\n[by_master $removed_cells]"
puts $channel "\ntiming before routing (8_1_patch.timing.rpt)"
puts $channel [join $other_lines "\n"]
set in [open $timing_rpt]
while {[gets $in line] >= 0 && ![string match Startpoint* $line]} {
  puts $channel $line
}
close $in
dict for {scene sides} $patch_slack {
  dict for {side text} $sides {
    puts $channel "worst $side path to a changed register, $scene:\n$text"
  }
}
puts $channel "\nwall time of each step (s)"
foreach {name seconds} $step_times {
  puts $channel [format "  %-10s %8.1f" $name $seconds]
}
close $channel
puts [read [set in [open [results_file 8_1_patch.stage.rpt]]]][close $in]
