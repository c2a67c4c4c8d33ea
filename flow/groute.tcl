source [file dirname [info script]]/pnr_load.tcl
source [file dirname [info script]]/pnr_reports.tcl
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports

# ROUTING
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
pin_access
tee -file $reports/5_groute_overflow.rpt [list global_route -verbose -allow_congestion \
  -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/5_groute_congestion.rpt]

# TIMING
estimate_parasitics -global_routing
report_stage $reports/5_groute

# PICTURES
# Cell outlines by band, pins and the routing congestion per gcell go to
# text files that draw_maps.py turns into pictures.
set dbu [$block getDbUnitsPerMicron]
set file [open $reports/5_groute_cells.txt w]
set die [$block getDieArea]
puts $file "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $file "region [$region getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMax] / double($dbu)}]"
  }
}
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  set kind [expr {$group eq "NULL" ? "other" : [$group getName]}]
  set box [$inst getBBox]
  puts $file "cell $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $file "pin [$bterm getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMax] / double($dbu)}]"
}
close $file
gui::dump_heatmap Routing $reports/5_groute_congestion.csv

write_db $::env(OUT_DB)

# OVERFLOW
set overflow -1
set file [open $reports/5_groute_overflow.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
close $file
if {$overflow < 0} {
  error "no overflow total in $reports/5_groute_overflow.rpt"
}
puts "Global route overflow: $overflow"
if {$overflow > 0} {
  error "global route leaves $overflow overflow"
}
