# ============================================================================
# setup.tcl
# Bank partition settings
# ============================================================================

set macros        {fakeram_256x128 fakeram7_64x28}
set blocks        {}
set block_views   {}

# Partitions route to M6; clock nets stay on M4 and above.
set signal_layers M2-M6
set clock_layers  M4-M6

# Bank utilisation target is 51% (55% with the final revision), so the
# placer spreads to a little above it and leaves room for repair and taps.
set place_density 0.60

# Two chains on clk, split by x; no synchronisers here.
set scan_exclude  {}
set scan_chains   {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk}}
set scan_band     5.4
