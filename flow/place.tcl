source [file dirname [info script]]/pnr_load.tcl
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# BANDS
# The bands tile the core, and cells that the flow adds belong to none. Each
# joins the band that it stands in, so that legalisation leaves repeaters on
# their wires.
proc band_at {block x y} {
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  error "no band at ($x, $y)"
}

proc join_bands {block} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    [band_at $block [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
      addInst $inst
    incr joined
  }
  puts "Bands: $joined added cells joined the band they stand in"
}

# PORT BUFFERS
# Each port buffer joins the band at its pin's edge.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL"} continue
  set pin [$bterm getBBox]
  set band [band_at $block [$pin xMin] [$pin yMin]]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
      $band addInst $inst
    }
  }
}

# GLOBAL PLACEMENT
set placement_args [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# SCAN CHAINS
set ::scan_chain_file [file join [file dirname $::env(OUT_DB)] scan_chains.txt]
source $::env(SCAN_STITCH_TCL)

# Scan ports get their buffers only now, because the stitching connects them.
# A port counts as buffered when its net holds nothing but it and one buffer.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1
      && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
  set port_net [odb::dbNet_create $block "port_net_$name"]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  [band_at $block [$pin xMin] [$pin yMin]] addInst $buffer
  incr added
}
puts "Ports: $added buffers added after stitching"

# REPAIR
estimate_parasitics -placement
repair_design
join_bands $block
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
join_bands $block
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY PINS
# Cells added since the floorplan take their supply from its global rules,
# and then every cell's supply pins must be on a supply net.
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins on no supply net, the first: [lrange $floating 0 4]"
}

# ENDPOINTS
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set problems [string trim [sta::redirect_string_end]]
if {$problems ne ""} {
  puts $problems
  error "check_setup found unconstrained endpoints or other faults"
}

# REPORTS
source [file dirname [info script]]/pnr_reports.tcl
report_stage $reports/4_place
write_def [file rootname $::env(OUT_DB)].def
write_db $::env(OUT_DB)
