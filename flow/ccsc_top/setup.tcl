# ============================================================================
# setup.tcl
# Top level settings
# ============================================================================

set macros {}

# Partitions as blocks, read from each partition's routed hand-off
# (views/): its abstract, whose obstructions leave room at each pin for the
# top's wire end, and its timing view at each corner, each written in a
# session of its own from an SDC without input drivers. The stages load the
# slow corner alone up to placement, and the slow and the fast corner from
# the clock tree on; each partition then needs its fast view (lib_fast)
# too. The views state the partitions' clock insertion delay (min and max
# clock tree path at clk), which the top's tree balances its registers to
# (clock.tcl).
# The scheduler is the same in both revisions: both tops hold the base
# revision's scheduler layout, and each its own revision's bank.
set build_dir [file dirname [file dirname $::env(RESULTS)]]
set partition_dirs [dict create \
  ccsc_bank  $build_dir/$::env(REV)/ccsc_bank \
  ccsc_sched $build_dir/base/ccsc_sched]
set blocks {}
set block_views {}
foreach partition {ccsc_bank ccsc_sched} {
  set views_dir [dict get $partition_dirs $partition]/views
  lappend blocks [dict create lef [check_file $views_dir/$partition.lef]]
  set views [dict create]
  foreach corner {slow typical fast} {
    dict set views lib_$corner [check_file $views_dir/${partition}_$corner.lib]
  }
  lappend block_views $views
}

# The top routes to M7, which runs north-south over the partitions.
set signal_layers M2-M7
set clock_layers  M4-M7

# The top's own logic is spread over a large west region, the band and the
# east region; the band holds the queues at the highest density.
set place_density 0.50

# Registers of each logic region, by module: the ingress, configuration,
# flush control, reset synchronisers, return buffer and AXI4 manager
# west; the bank input queues and the fill and write-back stage registers,
# which split the wire between the AXI4 manager and the far banks, in the
# band; the rate unit and the dispatch mux, whose output register drives
# the east pins, east.
set region_modules {
  west {u_ingress.* u_cfg.* u_flush.* u_reset.* u_ret.* u_axi.*}
  band {u_inq* fill_stage_* wb_stage_* u_fill_stage_icg.* u_wb_stage_icg.*}
  east {u_rate.* u_disp.*}
}

# Three chains on clk, split by x and stitched by location, so that none is
# longer than a partition's chain (the longest partition chain sets the
# shift), and one on aclk. Synchronisers' first stages stay out of the
# chains, their second stages are scanned.
set scan_exclude  {*stage1*}
set scan_chains   {{scan_in[10] scan_out[10] clk} {scan_in[11] scan_out[11] clk}
                   {scan_in[12] scan_out[12] clk} {scan_in[13] scan_out[13] aclk}}
set scan_band     5.4

# From the clock tree on, setup is repaired at the slow corner and hold at
# both, as in the partitions. Margins are in ps.
set repair_corners {slow fast}
set setup_margin   10
set hold_margin    2

# Global route keeps a fifth of M2's tracks for the detailed router's pin
# access (the cells' pins are on M1 and are entered from M2) and a tenth of
# M3 to M7, which carry the band buses and the partitions' pins; a fifth on
# every layer left overflow at the band's west and south region edges.
# It draws its congestion by direction.
set routing_adjustment {{M2 0.20} {M3-M7 0.10}}
set congestion_pictures 1

# Row fill after routing: plain fillers of each threshold flavour, since a
# filler takes the implant of the cells beside it.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# No slew and load repair on the global routes, nor in the ECO: the top's
# wires run over the partitions on M7, and the repair buffers every net
# into or over a hardened block for crosstalk, which no limit asks for
# (17,400 buffers in 15,900 nets on the base revision's global route). The
# clock tree stage's repair holds slew and load, and sign-off's electrical
# check judges them on the extracted wires.
set grt_repair_design 0
