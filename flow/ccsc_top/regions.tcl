# ============================================================================
# regions.tcl
# Top logic regions from the partitions' places
# ============================================================================

# Three regions that, with the partitions, the keep-out and the channels,
# cover the die. Band: between the bank rows, from 30 um west of the
# north-west bank to the south-east bank's east edge. Its west end lies in
# open space, so that the wires from the west region and the scheduler's
# channel into the input queues spread over the band's whole height
# instead of crowding the corners of the west banks. West region: the rest
# west of the bank rows but the channel east of the scheduler, which holds
# only the issue wires. It has the ingress, configuration and return
# buffer beside the west pins and the AXI4 manager in the south part above
# its pins. East region: east of the south-east bank, and the pocket
# between the north-east bank and the keep-out. The placer closes a region
# that holds cells to all others, so the regions are made after a first
# pass without them, and every cell joins one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set box [[$block findInst $name] getBBox]
  set $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set keep_out_y [expr {$die_height - 25.0}]

lassign $u_bank0 nw_x1 band_high
lassign $u_bank1 - - ne_x2
lassign $u_bank2 sw_x1 - - band_low
lassign $u_bank3 - - se_x2

set band_west [expr {$nw_x1 - 30.0}]
logic_region west [list \
  [list 0 $band_low $band_west $die_height] \
  [list 0 0 $sw_x1 $band_low]]
logic_region band [list \
  [list $band_west $band_low $se_x2 $band_high]]
logic_region east [list \
  [list $se_x2 0 $die_width $keep_out_y] \
  [list $ne_x2 $band_high $se_x2 $keep_out_y]]
assign_regions $region_modules

# The nets between the west region and the band cross the band's west edge
# and, from the AXI4 manager, its south edge west of the south-west bank.
# With a hard region edge the placer packs the cells of both regions
# against it, three to four times as dense as around them, and the global
# route overflows in the one gcell column or row along it. Partial
# placement blockages on both sides of those edges cap the cell density
# there, so that the crossing wires find tracks and pin access beside them.
set edge_depth 4.0
set edge_density 40
# They guide the second global placement pass only (place.tcl destroys
# them after it).
set placement_guides {}
lappend placement_guides [region_edge_blockage [list [expr {$band_west - $edge_depth}] $band_low \
  [expr {$band_west + $edge_depth}] $band_high] $edge_density]
lappend placement_guides [region_edge_blockage [list $band_west [expr {$band_low - $edge_depth}] \
  $sw_x1 [expr {$band_low + $edge_depth}]] $edge_density]
