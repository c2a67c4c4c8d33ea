source [file dirname [info script]]/pnr_load.tcl
source [file dirname [info script]]/pnr_reports.tcl
source [file dirname [info script]]/route_layers.tcl
source [file dirname [info script]]/tree_sdc.tcl
source [file dirname [info script]]/names.tcl
set top [expr {$::env(LEVEL) eq "top"}]
if {$top} {
  source [file dirname [info script]]/top_timing.tcl
}
set start [clock seconds]
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(OUT_DB)]]
escape_bus_names $block
set_dont_use $::env(DONT_USE)
set_route_layers

# DETAILED ROUTE
# A pin can lose the access point that its old wire used (DRT-1231), also on
# a net that the ECO did not touch. That net loses its wire too, and the
# database goes to a new session, because a second detailed_route in the
# same session kept the first one's markers and doubled them (run
# release-2: 698 markers after 60% of the first pass, 1,396 in the second).
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set failed [catch {tee -variable output [list detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)]} message]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error "detailed route failed: $message"
  }
  foreach {match pin} $pins {
    set slash [string last / $pin]
    if {$slash < 0} {
      set net [[$block findBTerm $pin] getNet]
    } else {
      set net [[[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]] getNet]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: $pin has no access point, [$net getName] is routed again"
  }
  write_db [file rootname $::env(OUT_DB)]_retry.odb
  puts "ECO: attempt $::env(ECO_ATTEMPT) stopped after [expr {([clock seconds] - $start) / 60}] minutes"
  exit
}
set violations [route_violations $reports/${stage}_drc.rpt]
puts "Detailed route violations: $violations"
if {$violations > 0} {
  write_db [file rootname $::env(OUT_DB)]_failed.odb
  error "detailed route leaves $violations violations, see $reports/${stage}_drc.rpt"
}
write_db $::env(OUT_DB)

# REPORTS
# The database is written first, because extraction reorders its wires. The
# constraints follow the parasitics, as in the finish stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(OUT_DB)]_after.spef
write_spef $spef
read_parasitics $spef
read_tree_sdc $::env(SDC)
if {$top} {
  free_scan_enable
}
read_parasitics $spef
report_stage $reports/$stage
report_misses after
puts "ECO: detailed route and reports in [expr {([clock seconds] - $start) / 60}] minutes"
