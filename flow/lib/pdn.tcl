# ============================================================================
# pdn.tcl
# Supply connections and the partition power grid
# ============================================================================

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Partition grid: M1/M2 rails on every row, M5 and M6 straps over the whole
# outline, SRAMs included, and supply pins on M6 for the top's M7 straps.
# The SRAMs' M4 supply bars join the M5 straps that cross them.
# Pitches are whole numbers of sites (M5) and rows (M6); offsets keep a strap
# clear of each edge, so that port pins and the top's vias have room.
proc partition_grid {macros m5_pitch m5_offset m6_pitch m6_offset} {
  connect_supplies

  define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.552 -pitch $m5_pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.672 -pitch $m6_pitch -offset $m6_offset -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo 0.5
  add_pdn_connect -grid sram -layers {M4 M5}

  pdngen
}
