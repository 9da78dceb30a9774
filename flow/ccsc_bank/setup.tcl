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

# From the clock tree on, setup is repaired at the slow corner and hold at
# both. Margins are in ps. Hold keeps only 2 ps over the estimates: most
# scan hops lie within 10 ps of their hold limit at the fast corner, and a
# wider margin buffers them all. The ECO stage repairs what extracted wires
# leave.
set repair_corners {slow fast}
set setup_margin   10
set hold_margin    2

# Global route keeps a fifth of each layer's tracks for the detailed
# router's pin access and vias.
set routing_adjustment 0.20

# Row fill after routing: plain fillers of each threshold flavour, since a
# filler takes the implant of the cells beside it.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
