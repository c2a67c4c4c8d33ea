read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# TILES
set tiles {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[(\d+)\]\.u_tile$} [plain_name $inst] -> lane]} {
    dict set tiles $lane $inst
  }
}
if {[dict size $tiles] != 8} {
  error "found [dict size $tiles] tiles, expected 8"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# OUTLINE
# Tiles stand in two rows of four. Across the die every offset is a multiple
# of 0.432 um, which keeps the tiles on the sites and on the M5 tracks. Up the
# die the tiles stand on the M4 tracks (0.048 um), so that their west pins on
# M4 can be reached; the north row is therefore off the row grid, which the
# halo of cut rows round each tile absorbs. The core ends on a whole row.
set x_step 0.432
set y_step 0.27
set m4_pitch 0.048
set margin 1.08
set west_band [expr {$x_step * floor(($margin + 12.0) / $x_step) - $margin}]
set channel [expr {$x_step * round(($tile_width + 10.0) / $x_step) - $tile_width}]
set south_band [expr {$y_step * floor(12.0 / $y_step)}]
set row_gap [expr {$m4_pitch * floor(12.0 / $m4_pitch + 1e-6)}]
set north_top [expr {$margin + $south_band + 2 * $tile_height + $row_gap}]
set core_height [expr {$y_step * floor(($north_top + 12.0 - $margin) / $y_step + 1e-6)}]

set core_width [expr {$west_band + 4 * $tile_width + 3 * $channel}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Floorplan: tile %.2f x %.2f um, die %.2f x %.2f um" \
  $tile_width $tile_height $die_width $die_height]

# Lane 2j is the south tile of column j and lane 2j+1 the north tile.
set first [expr {round(($margin + $west_band) / $x_step)}]
set pitch [expr {round(($tile_width + $channel) / $x_step)}]
for {set column 0} {$column < 4} {incr column} {
  set x($column) [expr {$x_step * ($first + $column * $pitch)}]
}
set y(0) [expr {$margin + $south_band}]
set y(1) [expr {$y(0) + $tile_height + $row_gap}]
foreach row {0 1} {
  if {abs($y($row) / $m4_pitch - round($y($row) / $m4_pitch)) > 1e-6} {
    error "tile row $row at $y($row) um is off the M4 tracks"
  }
}
dict for {lane inst} $tiles {
  set column [expr {$lane / 2}]
  set row [expr {$lane % 2}]
  place_inst -name [$inst getName] -location [list $x($column) $y($row)] -orientation R0 -status FIRM
  puts [format "Tile %s at (%.3f, %.3f)" [plain_name $inst] $x($column) $y($row)]
}

# Rows stop 1.08 um short of the south and north edges of each tile, where
# the lane pins on M5 are reached, and 0.432 um short of the east and west
# edges. The west pins on M4 need no more than that, and the narrow halo gives
# the west band about 6% more rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.432 -halo_width_y 1.08

# BANDS
# Lane input registers fill the south band and lane output registers the
# north band. Each lane's statistics stand at its tile's north edge, where
# the stat pins are: the south tiles' in the row gap, a band of its own, and
# the north tiles' in the north band. The register port and the reset
# synchronizers take the west band.
proc make_band {block name patterns box} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} {
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  if {$count == 0} { error "band $name: no cell matches $patterns" }
  lassign $box x0 y0 x1 y1
  puts [format "Band %s: %.2f to %.2f um across, %.2f to %.2f um up, %d cells, %.0f um2, %.0f%% of the band" \
    $name $x0 $x1 $y0 $y1 $count $area [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]
# The west band runs the full height of the core and takes the corners from
# the south and north bands.
make_band $block south [list {g_lane\[*\].u_lane_input.*}] \
  [list $x(0) $margin $core_right $y(0)]
make_band $block gap [list {g_lane\[[0246]\].u_statistics.*}] \
  [list $x(0) [expr {$y(0) + $tile_height}] $core_right $y(1)]
make_band $block north [list {g_lane\[*\].u_lane_output.*} {g_lane\[[1357]\].u_statistics.*}] \
  [list $x(0) [expr {$y(1) + $tile_height}] $core_right $core_top]
make_band $block west [list u_register_bridge.* u_register_file.* u_reset_control.*] \
  [list $margin $margin $x(0) $core_top]

# PINS
source [file dirname [info script]]/pins.tcl

# Each column takes the pins of its two lanes, bit by bit alternately, so
# that every pin lies under or over the matching pin of both tiles.
proc lane_ports {block lanes buses} {
  set ports {}
  foreach bus $buses {
    lassign $bus base width
    for {set bit 0} {$bit < $width} {incr bit} {
      foreach lane $lanes {
        set port "$base\[[expr {$lane * $width + $bit}]\]"
        if {[$block findBTerm $port] eq "NULL"} { error "no port $port" }
        lappend ports $port
      }
    }
  }
  return $ports
}

for {set column 0} {$column < 4} {incr column} {
  set lanes [list [expr {2 * $column}] [expr {2 * $column + 1}]]
  set from [expr {round($x($column) * $dbu)}]
  set to [expr {round(($x($column) + $tile_width) * $dbu)}]
  place_edge $block [lane_ports $block $lanes {{lane_in_valid 1} {lane_in_sof 1} {lane_in_data 144}}] \
    south M5 $from $to
  place_edge $block [lane_ports $block $lanes \
    {{lane_out_valid 1} {lane_out_sof 1} {lane_out_fail 1} {lane_out_data 120}}] north M5 $from $to
}

# WEST PINS
# Clock and core reset at mid height, the register port above them and scan
# around them. The scan ports of the two west tiles face the tiles' own west
# pins, and those of the other six tiles lie closely about the row gap, which
# their wires take to the east. Scan ports that run along the west band add
# to the snapshot buses there, the busiest vertical wiring of the top.
proc port_lane {block port} {
  set lanes {}
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[regexp {^g_lane\[(\d+)\]\.u_tile$} [plain_name [$iterm getInst]] -> lane]} {
        lappend lanes $lane
      }
    }
  }
  return [expr {[llength $lanes] == 1 ? [lindex $lanes 0] : -1}]
}

proc west_pin_centre {master} {
  set total 0
  set count 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] == 0} {
          incr total [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
  }
  if {$count == 0} { error "[$master getName] has no pin on its west edge" }
  return [expr {$total / $count}]
}

set middle [expr {round(($y(0) + $tile_height + $row_gap / 2) * $dbu)}]
set pitch [expr {round(0.48 * $dbu)}]
set close_pitch [expr {round(0.24 * $dbu)}]
set tile_pins [west_pin_centre $tile_master]
place_edge $block {rst_n clk} west M4 [expr {$middle - 2 * $pitch}] [expr {$middle + 2 * $pitch}]

set facing {0 {} 1 {}}
set south_gap {}
set north_gap {}
set own {}
foreach port [ports_matching $block {scan_en scan_in* scan_out*}] {
  set lane [port_lane $block $port]
  if {$lane < 0} {
    lappend own $port
  } elseif {$lane < 2} {
    dict lappend facing $lane $port
  } elseif {$lane % 2} {
    lappend north_gap $port
  } else {
    lappend south_gap $port
  }
}
foreach lane {0 1} {
  set ports [dict get $facing $lane]
  if {![llength $ports]} { error "no scan port reaches the tile of lane $lane" }
  set centre [expr {round($y($lane) * $dbu) + $tile_pins}]
  set half [expr {[llength $ports] * $pitch / 2}]
  place_edge $block $ports west M4 [expr {$centre - $half}] [expr {$centre + $half}]
}
set south_end [expr {$middle - 4 * $pitch - [llength $south_gap] * $close_pitch}]
place_edge $block $south_gap west M4 $south_end [expr {$middle - 4 * $pitch}]
place_edge $block $own west M4 [expr {$south_end - (2 + [llength $own]) * $pitch}] [expr {$south_end - 2 * $pitch}]
set north_end [expr {$middle + 4 * $pitch + [llength $north_gap] * $close_pitch}]
place_edge $block $north_gap west M4 [expr {$middle + 4 * $pitch}] $north_end
set register_ports [ports_matching $block {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
place_edge $block $register_ports west M4 [expr {$north_end + 2 * $pitch}] \
  [expr {$north_end + (2 + [llength $register_ports]) * $pitch}]

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] eq "SIGNAL"} {
    $bterm getName
  } else continue
}]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

report_design_area
write_def [file rootname $::env(OUT_DB)].def
write_db $::env(OUT_DB)
