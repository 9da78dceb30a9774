# ============================================================================
# setup.tcl
# Top level settings
# ============================================================================

set macros {}

# Partitions as blocks: the abstract and the slow-corner timing view, both
# from their placement.
set partition_dir [file dirname $::env(RESULTS)]
set blocks {}
set block_views {}
foreach partition {ccsc_bank ccsc_sched} {
  lappend blocks [dict create lef $partition_dir/$partition/$partition.place.lef]
  lappend block_views [dict create lib $partition_dir/$partition/${partition}_slow.lib]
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

# One chain per clock domain; synchronisers' first stages stay out of the
# chains, their second stages are scanned.
set scan_exclude  {*stage1*}
set scan_chains   {{scan_in[10] scan_out[10] clk} {scan_in[11] scan_out[11] aclk}}
set scan_band     5.4
