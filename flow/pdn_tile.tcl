# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# M1 and M2 rails on every row, M6 straps at the kit's 5.4 um pitch and M5
# straps at half of it. The M6 straps are the tile's supply pins. Their pairs
# stand 32 M6 tracks north of the kit's offset, 1.4 um below the core's top
# and 2.6 um above its bottom, because the rows beyond the last pair hang on
# it from one side and the north rows hold the lane output drivers (run
# ir-5). Those drivers draw their current along the rails to the nearest M5
# pair. With M5 at 5.4 um the tile read 0.94% (VDD) at 1.25 times the
# traffic envelope, and 0.39% at 2.7 um, where M5 was a fifth full at global
# route (run tile-grid-1).
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.561
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
