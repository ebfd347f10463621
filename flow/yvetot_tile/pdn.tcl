source $::env(TILE_SETUP_TCL)

# CONNECTIONS

tile::with_kept_cells_open {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID

# M1 and M2 rails run under every row, and the M5 straps are the tile's supply pins, which the
# top reaches from M6. M3 and M4 carry no straps, so the lane pins on M4 keep their tracks.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $tile::strap_width -spacing $tile::strap_spacing \
    -pitch $tile::strap_pitch -offset $tile::strap_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
