# ============================================================================
# floorplan.tcl
# Scheduler outline, payload macros and power grid
# ============================================================================

# Outline
# Events and releases enter on the west edge and issues leave on the east
# edge. The height is the banks' 91.8 um (340 rows), so that the scheduler
# stands in the north bank row beside the north-west bank. Area: the
# netlist's standard cells as placed, after the scan swap, timing repair
# and taps (2,480 um2), at 46%, plus the 468 um2 of the payload macros, is
# 5,860 um2; the width is 148 times 0.432 um, the common step of sites and
# M3/M5 tracks.
set die_width  63.936
set die_height 91.800
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Payload macros
# Low and high payload halves stacked at the middle of the east side, pins
# facing the pending table in the middle. The 6 um strip behind them holds
# the issue output register and the escape of the east pins.
set payload_width  8.36
set payload_height 28.00
set payload_x      [expr {$die_width - $payload_width - 6.0}]
set middle_y       [expr {$die_height / 2.0}]
place_macro_column fakeregfile_64x64 {*low*} \
  [list [list $payload_x [expr {$middle_y - $payload_height - 0.27}] R0]]
place_macro_column fakeregfile_64x64 {*high*} \
  [list [list $payload_x [expr {$middle_y + 0.27}] R0]]

# Rows and taps
cut_rows -halo_width_x 1.08 -halo_width_y 0.54
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# Power grid
partition_grid $macros 5.4 2.7 5.4 2.7
