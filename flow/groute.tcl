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

write_db $::env(OUT_DB)

# PICTURES
# Cell outlines by band, pins, the routing layers and the global route go to
# text files that draw_maps.py turns into pictures.
write_global_route_segments $reports/5_groute_segments.txt
set dbu [$block getDbUnitsPerMicron]
proc microns {box dbu} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}
set file [open $reports/5_groute_cells.txt w]
puts $file "die die [microns [$block getDieArea] $dbu]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $file "region [$region getName] [microns $box $dbu]"
  }
}
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  puts $file "cell [expr {$group eq "NULL" ? "other" : [$group getName]}] [microns [$inst getBBox] $dbu]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    puts $file "pin [$bterm getName] [microns [$bterm getBBox] $dbu]"
  }
}
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set tech [ord::get_db_tech]
for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {double([lindex $tracks end] - [lindex $tracks 0]) / ([llength $tracks] - 1) / $dbu}]
  puts $file "layer [$layer getName] [string tolower [$layer getDirection]] $pitch $::env(ROUTING_ADJUSTMENT)"
}
close $file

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
