# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# Replaces each DFFHQNx<n> by SDFHx<n> of the same Vt, under the same name:
# D, CLK and QN move over, SE goes to scan_en, SI stays open until stitching.
# Flops matching an exclude pattern (synchronisers) stay as they are.
proc scan_swap {{exclude {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "no scan_en net"
  }
  set swapped 0
  set unswappable {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {[regexp {^DFFHQx4_} $master] || [regexp {^DFF[HL]Q} $master] && ![regexp {^DFFHQNx[123]_} $master]} {
      if {!$skip} {
        lappend unswappable "$name ($master)"
      }
      continue
    }
    if {$skip || ![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}__swap
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  if {[llength $unswappable]} {
    error "flops without a scan twin: [lrange $unswappable 0 9] ([llength $unswappable] in all)"
  }
  puts "scan swap: $swapped flops"
  return $swapped
}

# Port or clock-gate root of a clock net, followed back through buffers,
# inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set source ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set source [$iterm getNet]
        break
      }
    }
    if {$source eq ""} {
      return ""
    }
    set net $source
  }
  return ""
}

# CHAINS is a list of {scan_in_port scan_out_port clock_port}. The scan
# flops of each clock are split by x among that clock's chains; each chain
# runs up one half of its column and down the other, in serpentine bands,
# so that both ends lie near the port edge. SDFH has only QN, so every
# stage inverts; the scan shift test accounts for that.
#
# With BY_LEAF, once the clock tree stands, the chains are stitched again
# and each flop is ordered by the centre of the flops on its leaf clock
# net: a chain then runs through one leaf's flops before it moves on.
# Flops on one leaf share their clock arrival, so only the hops between
# leaves carry skew into the shift path's hold check.
proc scan_stitch {chains band_height {by_leaf 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend by_clock $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set chain_clocks [lsort -unique [lmap chain $chains {lindex $chain 2}]]
  foreach root [dict keys $by_clock] {
    if {[lsearch $chain_clocks $root] < 0} {
      error "[llength [dict get $by_clock $root]] scan flops on clock '$root', which has no chain"
    }
  }

  set tie_cells {}
  foreach clock $chain_clocks {
    set own_chains [lsearch -all -inline -index 2 $chains $clock]
    set flops [lsort -real -index 1 [dict get $by_clock $clock]]
    set per_chain [expr {int(ceil([llength $flops] / double([llength $own_chains])))}]
    set index 0
    foreach chain $own_chains {
      lassign $chain scan_in scan_out
      set members [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
      incr index
      set middle [lindex [lindex $members [expr {[llength $members] / 2}]] 1]
      set centres [dict create]
      if {$by_leaf} {
        foreach flop $members {
          lassign $flop inst x y
          set leaf [[[$inst findITerm CLK] getNet] getName]
          dict lappend centres $leaf [list $x $y]
        }
        dict for {leaf places} $centres {
          set xs [lmap place $places {lindex $place 0}]
          set ys [lmap place $places {lindex $place 1}]
          dict set centres $leaf [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
      }
      set ordered {}
      foreach half {up down} {
        set keyed {}
        foreach flop $members {
          lassign $flop inst own_x own_y
          set x $own_x
          set y $own_y
          if {$by_leaf} {
            lassign [dict get $centres [[[$inst findITerm CLK] getNet] getName]] x y
          }
          if {($half eq "up") != ($x < $middle)} {
            continue
          }
          set band [expr {int($y / $band_height)}]
          set along [expr {($band % 2) ? -$x : $x}]
          set own_along [expr {($band % 2) ? -$own_x : $own_x}]
          if {$half eq "down"} {
            set band [expr {-$band}]
            set along [expr {-$along}]
            set own_along [expr {-$own_along}]
          }
          lappend keyed [list $inst $band $along $own_along]
        }
        set keyed [lsort -real -index 3 $keyed]
        set keyed [lsort -real -index 2 $keyed]
        foreach item [lsort -integer -index 1 $keyed] {
          lappend ordered [lindex $item 0]
        }
      }

      set previous [[$block findBTerm $scan_in] getNet]
      foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
          $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan_q]
          [$inst findITerm QN] connect $previous
        }
      }

      # In the netlist the output port's net is driven by a tie cell or
      # left open: take the port onto the last flop's output. Once the port
      # has its buffer, and maybe repair buffers before it, the last flop
      # drives the first buffer of that string instead.
      set port [$block findBTerm $scan_out]
      set old_net [$port getNet]
      set port_buffer ""
      set net $old_net
      while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" \
             && [string match BUF* [[[$driver getInst] getMaster] getName]] \
             && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
        set port_buffer [$driver getInst]
        set net [[$port_buffer findITerm A] getNet]
      }
      if {$port_buffer ne ""} {
        set buffer_input [$port_buffer findITerm A]
        $buffer_input disconnect
        $buffer_input connect $previous
      } else {
        if {$old_net ne "NULL"} {
          foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
              lappend tie_cells [$iterm getInst]
            }
          }
          $port disconnect
        }
        $port connect $previous
      }
      puts "scan chain $scan_in to $scan_out on $clock: [llength $ordered] flops[expr {$by_leaf ? {, by clock leaf} : {}}]"
    }
  }

  foreach inst [lsort -unique $tie_cells] {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
