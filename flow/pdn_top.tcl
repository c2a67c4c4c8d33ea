read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# The bump array is centred on the die at the bump pitch, with every pad
# inside the die.
set bump_pitch [expr {double($::env(BUMP_PITCH))}]
set pad_size [expr {double($::env(BUMP_PAD))}]
set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set bump_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
puts [format "Bumps: %d x %d at %.1f um, first at (%.3f, %.3f)" $columns $rows $bump_pitch $bump_x $bump_y]

# MESH
# M8 and M9 repeat eight times in a bump pitch, VSS then VDD, and each pair is
# centred so that a bump sits midway between the two straps of one pair. Every
# pad then covers three straps of each supply. At this pitch 1.8 um is the
# widest strap that keeps the 1.0 um that straps over 1.0 um wide need between
# them (M8 allows 2.0 um at most).
set mesh_width 1.8
set mesh_spacing 1.0
set mesh_pitch [expr {$bump_pitch / 8.0}]
set pair_half [expr {($mesh_width + $mesh_spacing) / 2}]
set m9_offset [expr {fmod($bump_x - $pair_half - $core_x + 10 * $mesh_pitch, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y - $pair_half - $core_y + 10 * $mesh_pitch, $mesh_pitch)}]
if {$mesh_pitch - 2 * $mesh_width - $mesh_spacing < $mesh_spacing} {
  error "M8 and M9 pairs every $mesh_pitch um leave less than $mesh_spacing um between pairs"
}

# M7
# Straps stand on M7 tracks, eighteen pairs to a tile column, so that one
# pair lies in the middle of every channel and one in the west band.
proc tile_x {block lane} {
  set inst [$block findInst "g_lane\\\[$lane\\\].u_tile"]
  if {$inst eq "NULL"} { error "no tile of lane $lane" }
  return [expr {double([[$inst getBBox] xMin]) / [$block getDbUnitsPerMicron]}]
}
proc on_track {x} {
  return [expr {0.016 + 0.064 * round(($x - 0.016) / 0.064)}]
}
set tile_width [expr {double([[[$block findInst "g_lane\\\[0\\\].u_tile"] getMaster] getWidth]) / $dbu}]
set column_pitch [expr {[tile_x $block 2] - [tile_x $block 0]}]
set channel_middle [expr {[tile_x $block 0] + ($column_pitch + $tile_width) / 2}]
set m7_track 0.064
set m7_width 0.544
set m7_spacing 0.48
set m7_pair [expr {$m7_width + $m7_spacing}]
set m7_pitch [expr {$column_pitch / 18}]
if {abs($m7_pitch / $m7_track - round($m7_pitch / $m7_track)) > 1e-6} {
  error "M7 pitch $m7_pitch um is not a whole number of tracks"
}
set m7_first [on_track [expr {$channel_middle - $column_pitch - $m7_pair / 2}]]
puts [format "M7: pairs every %.3f um, first VSS strap centred at %.3f um" $m7_pitch $m7_first]

# The channels carry two more pairs, 2.56 um either side of the middle one,
# so that no row there runs more than about 1.5 um to a strap of each
# supply. The west band gets only one more pair, at the core edge beside its
# west cells, because each pair lands a stack of V2 to V6 on every rail, and
# in the band, which about 620 nets cross north to south, the stacks of its
# middle pair held most of the router's markers (run top-route-3). These
# straps cross no tile.
set channel_first {}
foreach side {-1 1} {
  lappend channel_first [on_track [expr {$channel_middle + $side * 2.56 - $m7_pair / 2}]]
}
set edge_first [on_track [expr {$core_x + 0.9}]]

# The analyzer draws each tile's current into the middle of each of its M6
# pins, so the straps nearest the tile's centre line carry most of it. One
# more VDD strap west of the pair there and one more VSS strap east of it
# share that current.
set tile_centre [expr {[tile_x $block 0] + $tile_width / 2}]
set centre_vss [expr {$m7_first + $m7_pitch * round(($tile_centre - $m7_first) / $m7_pitch)}]
set centre_vdd [expr {$centre_vss - $m7_pair}]
set centre_spacing [expr {3 * $m7_pair - $m7_width}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {$m7_first - $core_x}]
foreach first $channel_first {
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $column_pitch \
    -offset [expr {$first - $core_x}] -number_of_straps 3
}
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $column_pitch \
  -offset [expr {$edge_first - $core_x}] -number_of_straps 1
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $centre_spacing -pitch $column_pitch \
  -offset [expr {$centre_vdd - $core_x}] -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset

# V6 and V7 cuts need 45 nm between them and V8 cuts 57 nm, more than pdngen
# leaves by default, so every connection above M5 sets its cut pitch. The rows
# take a stack of two cuts a layer, to leave M3 to M6 free for the lane wires
# in the bands.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' M6 straps are their supply pins.
define_pdn_grid -name tiles -macro -cells riesa_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# SOUTH BAND M7
# The top rows of the south band hold the north lanes' crossing drivers, and
# there the rails and the two-cut stacks drop more than the mesh does. A
# short strap half a pitch east of each regular one feeds the rows within
# 2.2 um of the band's top from the nearest M8 strap of its supply. It copies
# its neighbour's stacks and V7 array and ends at its highest stack, in the
# 1.08 um without rows below the south tiles. There a crossing can step onto
# its track on M6 before it enters a tile, where M6 is blocked. Run to the
# tile's edge, the strap left that step only M8 (release-5: 24 nets) or no
# way at all (release-6: the detailed route stalled at 32 markers). pdngen
# cannot bound a strap to a band, which is why the shapes are added here. A
# stack's copy takes its M5 and M6 patches too, without which the two vias on
# each of those layers leave a cross-shaped landing that the rule against
# bends refuses (294 markers each on M5 and M6 in run release-2).
set band_top [[[$block findInst "g_lane\\\[0\\\].u_tile"] getBBox] yMin]
set rows_bottom [expr {$band_top - round(2.2 * $dbu)}]
set half_pitch [expr {round($m7_pitch / 2 * $dbu)}]
set min_gap [expr {round($m7_spacing * $dbu)}]
set m7_layer [[[$block getDataBase] getTech] findLayer M7]
set band_straps {}
set band_vias {}
set band_patches {}
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      lassign [$box getViaXY] x y
      if {$y < $band_top} {
        lappend band_vias [list $x $y $box]
      }
    } elseif {[$box yMin] >= $band_top} {
      continue
    } elseif {[$box getTechLayer] eq $m7_layer} {
      lappend band_straps [list $swire [$box xMin] [$box xMax]]
    } elseif {[[$box getTechLayer] getName] in {M3 M4 M5 M6}} {
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict lappend band_patches [list $swire {*}$point] $box
    }
  }
}

set occupied $band_straps
set added 0
set stacks 0
foreach strap $band_straps {
  lassign $strap swire xmin xmax
  set centre [expr {($xmin + $xmax) / 2}]
  set phase [expr {fmod(double($centre) / $dbu - $m7_first + 100 * $m7_pitch, $m7_pitch)}]
  if {abs($phase) > 0.01 && abs($phase - $m7_pair) > 0.01 && abs($phase - $m7_pitch) > 0.01} continue
  set new_xmin [expr {$xmin + $half_pitch}]
  set new_xmax [expr {$xmax + $half_pitch}]
  if {$new_xmax > [$core xMax]} continue
  set clear 1
  foreach other $occupied {
    lassign $other other_swire other_xmin other_xmax
    if {$other_xmax + $min_gap > $new_xmin && $other_xmin - $min_gap < $new_xmax} {
      set clear 0
      break
    }
  }
  if {!$clear} continue

  # vias of the top rows, and the nearest V7 array below them if none is there
  set copies {}
  set mesh_via {}
  set on_mesh 0
  foreach band_via $band_vias {
    lassign $band_via x y box
    if {$x != $centre || [$box getSWire] ne $swire} continue
    set is_mesh [expr {[[[$box getBlockVia] getBottomLayer] getName] eq "M7"}]
    if {$y >= $rows_bottom} {
      lappend copies $box
      set on_mesh [expr {$on_mesh || $is_mesh}]
    } elseif {$is_mesh && ($mesh_via eq {} || $y > [lindex [$mesh_via getViaXY] 1])} {
      set mesh_via $box
    }
  }
  if {!$on_mesh} {
    if {$mesh_via eq {}} continue
    lappend copies $mesh_via
  }
  set bottom $band_top
  set top 0
  set patched {}
  foreach box $copies {
    lassign [$box getViaXY] x y
    odb::dbSBox_create $swire [$box getBlockVia] [expr {$x + $half_pitch}] $y STRIPE
    set point [list $swire $x $y]
    if {[dict exists $band_patches $point] && $point ni $patched} {
      foreach patch [dict get $band_patches $point] {
        odb::dbSBox_create $swire [$patch getTechLayer] [expr {[$patch xMin] + $half_pitch}] [$patch yMin] \
          [expr {[$patch xMax] + $half_pitch}] [$patch yMax] STRIPE
      }
      lappend patched $point
    }
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
    if {[[[$box getBlockVia] getBottomLayer] getName] eq "M2"} {
      incr stacks
    }
  }
  odb::dbSBox_create $swire $m7_layer $new_xmin $bottom $new_xmax [expr {min($top, $band_top)}] STRIPE
  lappend occupied [list $swire $new_xmin $new_xmax]
  incr added
}
puts "South band: $added short M7 straps, $stacks stacks"

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, the first: [lrange $unconnected 0 4]"
}

write_def [file rootname $::env(OUT_DB)].def
write_db $::env(OUT_DB)
