# ============================================================================
# setup.tcl
# Scheduler partition settings
# ============================================================================

set macros        {fakeregfile_64x64}
set blocks        {}
set block_views   {}

# Partitions route to M6; clock nets stay on M4 and above.
set signal_layers M2-M6
set clock_layers  M4-M6

# The scheduler is wire-bound (46% target): the match fans out over the
# whole pending table, so the placer keeps it open.
set place_density 0.55

# Two chains on clk, split by x; no synchronisers here.
set scan_exclude  {}
set scan_chains   {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk}}
set scan_band     5.4
