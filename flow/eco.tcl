source [file dirname [info script]]/pnr_load.tcl
source [file dirname [info script]]/pnr_reports.tcl
source [file dirname [info script]]/route_layers.tcl
source [file dirname [info script]]/bands.tcl
source [file dirname [info script]]/tree_sdc.tcl
source [file dirname [info script]]/names.tcl
set top [expr {$::env(LEVEL) eq "top"}]
if {$top} {
  source [file dirname [info script]]/top_timing.tcl
  source [file dirname [info script]]/crossing_guides.tcl
}
set start [clock seconds]
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(OUT_DB)]]
file mkdir $reports
escape_bus_names $block

set_dont_use $::env(DONT_USE)
set_route_layers

# PARASITICS
# Extraction rewrites every net's wire in its own order and drops the
# router's patches, after which the detailed router reads the whole block as
# broken. So each wire is copied before extraction and put back after it.
set saved {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend saved $net $copy
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(OUT_DB)]_before.spef
write_spef $spef
foreach {net copy} $saved {
  $net destroyParasitics
  $copy attach $net
  $net setWireOrdered 0
}
unset saved

# The constraints follow the parasitics, which are read again after them,
# as in the finish stage.
read_parasitics $spef
read_tree_sdc $::env(SDC)
if {$top} {
  free_scan_enable
}
read_parasitics $spef
report_stage $reports/${stage}_before
report_misses before

# FLAVOUR SWAPS
# A hold miss of a few ps is mended first by swapping the SLVT cells on its
# path to their LVT twins, which have the same footprint and pins, so that no
# wire changes. Clock cells and registers keep their flavour, and a round of
# swaps stays only while setup at SS keeps its margin.
proc swap_candidates {margin} {
  set cells {}
  foreach end [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 2000 \
      -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG)} $name] || [regexp {^(clkbuf|clock_)} [$inst getName]]} continue
      if {[regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} {
        dict set cells [$inst getName] [list $inst $name ${stem}L]
      }
    }
  }
  return $cells
}

# A tile's hold inside the top reads a few ps worse than alone (run
# release-1: -2.28 ps flat against +1.2 ps), so the tile keeps a hold floor.
set hold_floor $::env(HOLD_FLOOR)
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  if {[sta::worst_slack -corner fast -min] >= $hold_floor} break
  set cells [swap_candidates $hold_floor]
  if {![dict size $cells]} break
  dict for {name cell} $cells {
    lassign $cell inst from to
    $inst swapMaster [[ord::get_db] findMaster $to]
  }
  if {[sta::worst_slack -corner slow -max] < $::env(SETUP_MARGIN)} {
    dict for {name cell} $cells {
      lassign $cell inst from to
      $inst swapMaster [[ord::get_db] findMaster $from]
    }
    puts "ECO: swap round $round undone, it cost setup"
    break
  }
  incr swapped [dict size $cells]
}

# A miss with no SLVT cell on its data path, such as a shift input fed
# straight from the previous register, takes the launching register's clock
# leaf buffer to LVT instead, which delays the launch by a few ps. It stays
# only if no hold or setup figure gets worse.
foreach end [find_timing_paths -path_delay min -corner fast -slack_max $hold_floor -group_path_count 100 -endpoint_path_count 1] {
  set launch [sta::sta_to_db_pin [get_property $end startpoint]]
  if {$launch eq "NULL" || $launch eq ""} continue
  set driver [[[$launch getInst] findITerm CLK] getNet]
  if {$driver eq "NULL"} continue
  set leaf [[$driver getFirstOutput] getInst]
  set name [[$leaf getMaster] getName]
  if {![regexp {^(BUF.*_ASAP7_75t_)SL$} $name -> stem]} continue
  set hold [sta::worst_slack -corner fast -min]
  set setup [sta::worst_slack -corner slow -max]
  $leaf swapMaster [[ord::get_db] findMaster ${stem}L]
  if {[sta::worst_slack -corner fast -min] <= $hold || [sta::worst_slack -corner slow -max] < min($setup, $::env(SETUP_MARGIN))} {
    $leaf swapMaster [[ord::get_db] findMaster $name]
    continue
  }
  puts "ECO: clock leaf [$leaf getName] swapped to LVT for the path from [[$launch getInst] getName]"
  incr swapped
}
puts "ECO: $swapped cells swapped from SLVT to LVT for hold"

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# A slew miss is first mended the other way, by the driver's SLVT twin,
# which drives harder on the same footprint (run release-3: an AO22x1 at
# 333.6 ps on an 83 um net that the estimates had put at 190 ps). The swap
# stays only if the slew misses fall and hold and setup keep their figures.
set slew_swapped 0
foreach pin [slew_violators] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} continue
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^ICG} $name] || ![regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} continue
    set misses [sta::max_slew_violation_count]
    set hold [sta::worst_slack -corner fast -min]
    set setup [sta::worst_slack -corner slow -max]
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    if {[sta::max_slew_violation_count] >= $misses || [sta::worst_slack -corner fast -min] < min($hold, $hold_floor)
        || [sta::worst_slack -corner slow -max] < min($setup, $::env(SETUP_MARGIN))} {
      $inst swapMaster [[ord::get_db] findMaster $name]
      continue
    }
    puts "ECO: [$inst getName] swapped to SLVT for the slew at $pin"
    incr slew_swapped
  }
}
puts "ECO: $slew_swapped drivers swapped from LVT to SLVT for slew"
report_misses "after swaps"

# A block that now meets timing, slew and capacitance keeps its wires.
if {[sta::worst_slack -corner fast -min] >= $hold_floor && [sta::worst_slack -corner slow -max] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  write_db $::env(OUT_DB)
  report_stage $reports/$stage
  report_misses after
  puts "ECO: no cell moved and no wire changed, [expr {([clock seconds] - $start) / 60}] minutes"
  exit
}

# SLEW
# Repair judges slew on its own estimates, which miss the coupling of the
# extracted wires (run top-eco-1: 24 misses found of 326, the register
# file's read chain at 571 ps behind an INVx1). So the driver of every net
# that misses on the extracted parasitics, or comes within repair's slew
# margin of the limit, first takes the next drive strength of its own cell
# and flavour, a round at a time. Repair buffered such near misses instead,
# and legalization moved the buffers far enough to leave the read chain
# worse (run release-5: 16 pins over after the ECO, 2 before it).
proc slew_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $line -> limit]} {
      return $limit
    }
  }
  error "no slew limit in the max slew report"
}

proc slew_near_misses {limit margin} {
  set floor [expr {$limit * (1.0 - $margin / 100.0)}]
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $floor} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc size_slew_drivers {block rounds margin} {
  set limit [slew_limit]
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    set near [slew_near_misses $limit $margin]
    foreach name $near {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        dict set drivers [$inst getName] $inst
      }
    }
    set sized 0
    dict for {driver_name inst} $drivers {
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*x)(\d+)(p\d+)?(f?)(_ASAP7_75t_\w+)$} $name -> stem whole part fast flavour]} continue
      set drive [expr {$whole + ($part eq "" ? 0 : 0.5)}]
      set next {}
      foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
          set other [$master getName]
          if {![regexp {^(.*x)(\d+)(p\d+)?(f?)(_ASAP7_75t_\w+)$} $other -> other_stem other_whole other_part other_fast other_flavour]} continue
          if {$other_stem ne $stem || $other_flavour ne $flavour || $other_fast ne $fast || $other_part ne ""} continue
          set barred 0
          foreach pattern $::env(DONT_USE) {
            if {[string match $pattern $other]} {
              set barred 1
            }
          }
          if {$barred} continue
          if {$other_whole > $drive && ($next eq {} || $other_whole < [lindex $next 1])} {
            set next [list $other $other_whole]
          }
        }
      }
      if {$next eq {}} continue
      $inst swapMaster [[ord::get_db] findMaster [lindex $next 0]]
      incr sized
    }
    puts "ECO: slew round $round sized $sized of [dict size $drivers] drivers of [llength $near] pins within $margin% of the slew limit, [sta::max_slew_violation_count] slew violations left"
    if {!$sized} break
  }
}

# REPAIR
# Cells that repair leaves as they were are locked while the new and resized
# ones are legalized. At the top the crossing nets keep no repeater.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

remove_fillers
set pins_before [net_pins $block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
if {$top} {
  hold_crossings $block 1
}
size_slew_drivers $block 3 $::env(SLEW_MARGIN)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {$::env(REPAIR_TIMING)} {
  repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) {*}[expr {$top ? $::env(SETUP_REPAIR_ARGS) : ""}]
  if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[expr {$top ? $::env(HOLD_REPAIR_ARGS) : ""}]
  set_dont_use $::env(DONT_USE)
}
if {$top} {
  hold_crossings $block 0
}

set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    incr changed
  }
}
set displacement {}
if {$::env(MAX_DISPLACEMENT) ne ""} {
  set displacement [list -max_displacement $::env(MAX_DISPLACEMENT)]
}
join_bands $block
detailed_placement {*}$displacement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
unset locked
check_placement -verbose

# Every net whose pins changed or moved loses its wire and is routed again.
proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

set pins_after [net_pins $block]
set rerouted 0
set unrouted 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  if {[destroy_wire [$block findNet $name]]} {
    incr rerouted
  } else {
    incr unrouted
  }
}
unset pins_before pins_after cells_before
puts "ECO: $changed new, resized or moved cells, $rerouted routed nets to route again, $unrouted new nets"
tee -file $reports/${stage}_overflow.rpt [list global_route -end_incremental -verbose \
  -congestion_report_file $reports/${stage}_congestion.rpt]
check_supply_pins $block

# The incremental global route may give the crossings channel guides again,
# and the detailed route reworks every net, so they are guided over the
# other tile once more.
if {$top && $::env(CROSSING_GUIDE_WIDTH) ne ""} {
  guide_crossings $block $::env(CROSSING_GUIDE_WIDTH)
}

# The detailed route runs in a session of its own (flow/eco_route.tcl), which
# make starts again on a pin that lost its access point.
write_db [file rootname $::env(OUT_DB)]_repaired.odb
puts "ECO: repair done in [expr {([clock seconds] - $start) / 60}] minutes"
