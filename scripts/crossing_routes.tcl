# Where each tile crossing runs in a routed top: its wire length by layer,
# and how much of it lies on M7 over the other tile of its column.
# openroad -exit scripts/crossing_routes.tcl with IN_DB and OUT (a text table)
source [file dirname [info script]]/../flow/top_timing.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# TILE OUTLINES
set tiles {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\\[(\d+)\\\]\.u_tile$} [$inst getName] -> lane]} {
    dict set tiles $lane [$inst getBBox]
  }
}
if {[dict size $tiles] != 8} {
  error "found [dict size $tiles] tiles, expected 8"
}

# Decoder operation codes of dbWireDecoder
set codes {PATH 0 JUNCTION 1 SHORT 2 VWIRE 3 POINT 4 POINT_EXT 5 VIA 6 TECH_VIA 7 RECT 8 ITERM 9 BTERM 10 RULE 11 END 12}

proc segments {wire} {
  global codes
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set result {}
  set last {}
  set layer {}
  while {1} {
    set code [$decoder next]
    if {$code == [dict get $codes END]} break
    if {$code in [list [dict get $codes PATH] [dict get $codes JUNCTION] [dict get $codes SHORT] [dict get $codes VWIRE]]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$code in [list [dict get $codes POINT] [dict get $codes POINT_EXT]]} {
      set point [$decoder getPoint]
      if {$last ne {}} {
        lappend result [list $layer {*}$last {*}[lrange $point 0 1]]
      }
      set last [lrange $point 0 1]
    } elseif {$code in [list [dict get $codes VIA] [dict get $codes TECH_VIA]]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $result
}

set out [open $::env(OUT) w]
puts $out "net lane over_tile_m7_um m3_um m5_um m7_um total_um class"
set classes {}
foreach net [crossing_nets $block] {
  set lane {}
  foreach iterm [$net getITerms] {
    if {[regexp {^g_lane\\\[(\d+)\\\]\.u_tile$} [[$iterm getInst] getName] -> lane]} break
  }
  set other [dict get $tiles [expr {$lane % 2 ? $lane - 1 : $lane + 1}]]
  set lengths [dict create M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0]
  set over 0.0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "crossing [$net getName] has no wire"
  }
  foreach segment [segments $wire] {
    lassign $segment layer x0 y0 x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {[dict exists $lengths $layer]} {
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
    if {$layer eq "M7" && $x0 == $x1 && $x0 > [$other xMin] && $x0 < [$other xMax]} {
      set low [expr {max(min($y0, $y1), [$other yMin])}]
      set high [expr {min(max($y0, $y1), [$other yMax])}]
      if {$high > $low} {
        set over [expr {$over + ($high - $low) / $dbu}]
      }
    }
  }
  set total [tcl::mathop::+ {*}[dict values $lengths]]
  set tile_height [expr {([$other yMax] - [$other yMin]) / $dbu}]
  set class [expr {$over >= 0.99 * $tile_height ? "over_tile" : "elsewhere"}]
  dict incr classes $class
  puts $out [format "%s %s %.1f %.1f %.1f %.1f %.1f %s" [$net getName] $lane $over [dict get $lengths M3] \
    [dict get $lengths M5] [dict get $lengths M7] $total $class]
}
close $out
puts "Crossings: $classes (over_tile: the whole height of the other tile on M7)"
