# The tile's supply grid built again on a routed database, for an IR map
# only: every wire is taken out and flow/pdn_tile.tcl runs with the M5 strap
# pitch that is given. Signal wires would only cost time in the analysis.
read_db $::env(IN_DB)
set block [ord::get_db_block]

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}

set handle [open [file join [file dirname [info script]] .. flow pdn_tile.tcl]]
set grid [read $handle]
close $handle
if {![regsub {(-layer M5 [^\n]*-pitch )[0-9.]+} $grid "\\1$::env(M5_PITCH)" grid]} {
  error "flow/pdn_tile.tcl has no M5 stripe with a pitch"
}
eval $grid
write_db $::env(OUT_DB)
