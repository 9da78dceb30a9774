# ============================================================================
# floorplan.tcl
# Bank outline, macros and power grid
# ============================================================================

# Outline
# Height: the 84.0 um data macro plus 7.8 um on the port side, so that no
# macro stands on the port edge (340 rows). Width: the base netlist's
# standard cells as placed, after the scan swap, timing repair and taps
# (3,829 um2), at 51%, plus the 3,160 um2 of macros, over that height,
# rounded up to 269 times 0.432 um, the common step of sites and M3/M5
# tracks, so that every copy sits on the top's tracks. The final netlist
# fills the same outline to about 55%. The port edge is south; the top
# mirrors the south banks.
set die_width  116.208
set die_height 91.800
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Data macros
# Record bits 127:0 along the west edge, 255:128 along the east edge, both
# flush with the north edge and pins facing inward: read data at the south
# end near the port edge, address and controls at the north end.
set data_width  16.72
set data_height 84.00
set data_y      [expr {$die_height - $data_height}]
place_macro_column fakeram_256x128 {*low*} [list [list 0.0 $data_y MY]]
place_macro_column fakeram_256x128 {*high*} [list [list [expr {$die_width - $data_width}] $data_y R0]]

# Tag macros
# Two ways beside each data macro's address pins, 5 um apart for the
# address escape, pins facing the compare logic in the middle.
set tag_width   14.63
set tag_height  6.00
set tag_gap     5.00
set tag_west_x  [expr {$data_width + $tag_gap}]
set tag_east_x  [expr {$die_width - $data_width - $tag_gap - $tag_width}]
set tag_upper_y [expr {$die_height - $tag_height}]
set tag_lower_y [expr {$tag_upper_y - $tag_height - 0.54}]
place_macro_column fakeram7_64x28 {*} [list \
  [list $tag_west_x $tag_upper_y MY] \
  [list $tag_west_x $tag_lower_y MY] \
  [list $tag_east_x $tag_upper_y R0] \
  [list $tag_east_x $tag_lower_y R0]]

# Rows and taps
# ASAP7 needs a tap every 25 um of row; 1.08 um of halo keeps rows off the
# macros' pin edges.
cut_rows -halo_width_x 1.08 -halo_width_y 0.54
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# Power grid
# 5.4 um is 100 sites and 20 rows; the 2.7 um offset keeps the straps
# 2.7 um inside the west edge and the first M6 pair off the port edge.
partition_grid $macros 5.4 2.7 5.4 2.7
