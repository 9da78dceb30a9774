# ============================================================================
# floorplan.tcl
# Die, partitions, keep-out and power grid of the top
# ============================================================================

# Partition outlines, as their abstracts give them
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bank_width   [expr {[[$db findMaster ccsc_bank] getWidth] / double($dbu)}]
set bank_height  [expr {[[$db findMaster ccsc_bank] getHeight] / double($dbu)}]
set sched_width  [expr {[[$db findMaster ccsc_sched] getWidth] / double($dbu)}]
set sched_height [expr {[[$db findMaster ccsc_sched] getHeight] / double($dbu)}]

# Die
# Height from the stacked contents: a bank row, the crossbar band and a
# bank row, 1.08 um from the north and south edges. The band is 59.94 um
# (222 rows), sized from the tracks at the worst cut between the west and
# east banks: some 1,320 nets against 34.2 M4 and M6 tracks a micron at
# 75% use. The global route of the placed base revision uses 59% of the M4
# and 44% of the M6 tracks at that cut, with no overflow. Width is 1.4
# times the height, on the 0.432 um step of sites and M3/M5 tracks.
set edge_space   1.08
set band_height  59.94
set die_height   [expr {2 * $bank_height + $band_height + 2 * $edge_space}]
set die_width    [expr {0.432 * round(1.4 * $die_height / 0.432)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

# Banks
# The north row stands 1.08 um or more west of the 25 um keep-out; the
# south row is 14.688 um further east, which leaves under 12 um to the east
# edge. North banks have their ports on the south edge, toward the band;
# the south banks are mirrored (MX) to face it from below.
set keep_out_size 25.0
set step          0.432
set bank_gap      4.32
set south_shift   14.688
set north_y  [expr {$die_height - $edge_space - $bank_height}]
set south_y  $edge_space

# The bank's pins are short stubs at its port edge (38 nm on M3), which
# the router reaches through an M4 track across the stub. In the north row
# an M4 track crosses each stub at some depth from the port edge; the
# mirrored south row would put the port edge at the stubs' other end. The
# south row is therefore set, within one M4 pitch below the edge spacing,
# so that an M4 track crosses its stubs at the same depth from its port
# edge as in the north row.
set m4_grid  [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin - m4_pitch
set m4_origin [expr {$m4_origin / double($dbu)}]
set m4_pitch  [expr {$m4_pitch / double($dbu)}]
set m4_depth  [expr {$m4_origin + $m4_pitch * ceil(($north_y - $m4_origin) / $m4_pitch - 1e-6) - $north_y}]
set south_edge [expr {$m4_origin + $m4_pitch * floor(($south_y + $bank_height - $m4_depth - $m4_origin) / $m4_pitch + 1e-6) \
  + $m4_depth}]
set south_y  [expr {round(($south_edge - $bank_height) * $dbu) / double($dbu)}]
puts [format "M4 tracks cross the bank port edges %.3f um in; south bank row at y = %.3f um" $m4_depth $south_y]
set ne_x     [expr {$step * floor(($die_width - $keep_out_size - $edge_space - $bank_width) / $step)}]
set nw_x     [expr {$ne_x - $bank_width - $bank_gap}]
set sw_x     [expr {$nw_x + $south_shift}]
set se_x     [expr {$ne_x + $south_shift}]
place_macro -macro_name u_bank0 -location [list $nw_x $north_y] -orientation R0
place_macro -macro_name u_bank1 -location [list $ne_x $north_y] -orientation R0
place_macro -macro_name u_bank2 -location [list $sw_x $south_y] -orientation MX
place_macro -macro_name u_bank3 -location [list $se_x $south_y] -orientation MX

# Scheduler
# In the north bank row, west of the north-west bank. Its west edge takes
# events and releases from the ingress and the return buffer, which sit
# south-west of it at the band's level beside the west pins; its east edge
# issues down the 8.64 um channel into the band's west end, which stays
# open to the west region.
set band_low   [expr {$south_y + $bank_height}]
set band_high  $north_y
set sched_gap  8.64
set sched_x    [expr {$nw_x - $sched_gap - $sched_width}]
set sched_y    [expr {$die_height - $edge_space - $sched_height}]
place_macro -macro_name u_sched -location [list $sched_x $sched_y] -orientation R0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Channels
# Every space between partitions, keep-out and edges that holds no top
# logic region must stay within 12 um.
set channels [list \
  "north banks to north edge"   $edge_space \
  "south banks to south edge"   $south_y \
  "scheduler to north-west"     $sched_gap \
  "north-west to north-east"    $bank_gap \
  "south-west to south-east"    $bank_gap \
  "north-east bank to keep-out" [expr {$die_width - $keep_out_size - $ne_x - $bank_width}]]
foreach {name width} $channels {
  puts [format "channel %-30s %7.3f um" $name $width]
  if {$width > 12.0} {
    error "channel $name is $width um wide"
  }
}

puts [format "band y %.3f to %.3f um; bank rows from x = %.3f (north) and %.3f (south)" \
  $band_low $band_high $nw_x $sw_x]

# Keep-out
# The process and thermal monitor: no cells and no signal metal below M5.
keep_out monitor [list [expr {$die_width - $keep_out_size}] [expr {$die_height - $keep_out_size}] \
  $die_width $die_height] {M1 M2 M3 M4}

# Rows and taps
cut_rows -halo_width_x 1.08 -halo_width_y 0.54
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# Power grid
# The top's own rows get M1/M2 rails and M5/M6 straps as in the
# partitions. M7 straps cover the die and join the partitions' M6 supply
# pins; the M6-M7 cut pitch keeps the V6 spacing of the rule deck.
connect_supplies
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.552 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.672 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.6 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ccsc_bank ccsc_sched} -halo 0.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
pdngen

# The VSS rail on the north edge ends beside the north-west corner of the
# monitor keep-out's M2 obstruction, within the kit's M2 end-of-line
# keep-out (31 nm ahead of a line end, 12.5 nm beside it, corners only):
# the rail's end is cut back out of it (pdn.tcl).
clear_rail_ends M2 0.031 0.0125

# The M7 pair in the channel between the south banks starts 9 nm below the
# die; the wires and the supply pins drawn on them are cut back to the
# die's edge (pdn.tcl).
clip_supply_to_die {M7}
