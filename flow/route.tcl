source [file dirname [info script]]/pnr_load.tcl
source [file dirname [info script]]/pnr_reports.tcl
source [file dirname [info script]]/route_layers.tcl
source [file dirname [info script]]/bands.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/tree_sdc.tcl
set top [expr {$::env(LEVEL) eq "top"}]
if {$top} {
  source [file dirname [info script]]/top_timing.tcl
  source [file dirname [info script]]/crossing_guides.tcl
}
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(OUT_DB)]]
file mkdir $reports

set_dont_use $::env(DONT_USE)

# PROPAGATED CLOCKS
estimate_parasitics -placement
read_tree_sdc $::env(SDC)
if {$top} {
  free_scan_enable
}

# GLOBAL ROUTE
# The detailed router keeps the layer range that it is loaded with, which
# happens at pin access, so it is loaded with the detailed route's range
# before the global route's range is widened to the guide layer. Loaded with
# the guide layer, it put jogs of the lane crossings on the M8 supply mesh by
# the south band (run release-5: 24 nets).
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {$top && $::env(CROSSING_GUIDE_WIDTH) ne ""} {
  clear_strap_tracks $block
}
pin_access
set_route_layers
tee -file $reports/${stage}_overflow.rpt [list global_route -verbose -allow_congestion \
  -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/${stage}_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)]
estimate_parasitics -global_routing
report_stage $reports/${stage}_groute

# REPAIR
# Repair runs on global-route parasitics, with margins for the detailed
# route's longer and more coupled wires. Cells that it adds or resizes are
# legalized and only their nets are routed again. At the top the crossing
# nets keep no repeater, and setup repair swaps no pins and clones no gates,
# because those moves stop on a crossing net's pins (ODB-0372).
global_route -start_incremental
if {$top} {
  hold_crossings $block 1
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {$::env(REPAIR_TIMING)} {
  repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_ARGS)
  if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use $::env(DONT_USE)
}
if {$top} {
  hold_crossings $block 0
}
set displacement {}
if {$::env(MAX_DISPLACEMENT) ne ""} {
  set displacement [list -max_displacement $::env(MAX_DISPLACEMENT)]
}
join_bands $block
detailed_placement {*}$displacement
check_placement -verbose
tee -file $reports/${stage}_overflow_repair.rpt [list global_route -end_incremental -verbose \
  -congestion_report_file $reports/${stage}_congestion_repair.rpt]
check_supply_pins $block
estimate_parasitics -global_routing
report_stage $reports/${stage}_repair

# JUDGEMENT
# Detailed routing starts only from a route without overflow and with setup
# near closure, because neither improves in the detailed router.
foreach file_name [list $reports/${stage}_overflow.rpt $reports/${stage}_overflow_repair.rpt] {
  set overflow [overflow_total $file_name]
  puts "Global route overflow: $overflow ([file tail $file_name])"
}
if {$overflow > 0} {
  write_db [file rootname $::env(OUT_DB)]_failed.odb
  error "global route leaves $overflow overflow"
}
set slack [sta::worst_slack -corner slow -max]
if {$slack < $::env(ROUTE_SLACK_FLOOR)} {
  write_db [file rootname $::env(OUT_DB)]_failed.odb
  error "setup slack $slack at global route is below the floor of $::env(ROUTE_SLACK_FLOOR)"
}

# CROSSINGS
# No cell of a net across a tile may stand between the bands, which would
# make it a repeater. The output registers' fanout buffers in the north band
# and the input registers' in the south band are loads at the ends.
if {$top} {
  set rows_bottom {}
  set rows_top {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend rows_bottom [[$inst getBBox] yMin]
      lappend rows_top [[$inst getBBox] yMax]
    }
  }
  set rows_bottom [tcl::mathfunc::min {*}$rows_bottom]
  set rows_top [tcl::mathfunc::max {*}$rows_top]
  set repeated {}
  foreach net [crossing_nets $block] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {![[$inst getMaster] isBlock] && [$box yMax] > $rows_bottom && [$box yMin] < $rows_top} {
        lappend repeated "[$net getName] ([[$inst getMaster] getName] at [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}] um)"
        break
      }
    }
  }
  puts "Crossings: [llength [crossing_nets $block]] nets over the other tile of a column, [llength $repeated] with a repeater"
  if {[llength $repeated]} {
    error "crossing nets with repeaters: [lrange $repeated 0 9]"
  }
}

# DETAILED ROUTE
if {$top && $::env(CROSSING_GUIDE_WIDTH) ne ""} {
  guide_crossings $block $::env(CROSSING_GUIDE_WIDTH)
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
set violations [route_violations $reports/${stage}_drc.rpt]
puts "Detailed route violations: $violations"

# REPORTS
estimate_parasitics -global_routing
report_stage $reports/$stage
report_clock_groups $reports/${stage}_clock.rpt
if {$violations > 0} {
  write_db [file rootname $::env(OUT_DB)]_failed.odb
  error "detailed route leaves $violations violations, see $reports/${stage}_drc.rpt"
}
write_db $::env(OUT_DB)
