proc strap_spans {block layer_name} {
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $spans
}

proc place_edge {block ports edge layer_name from to} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[$block getTech] findLayer $layer_name]
  set width [$layer getWidth]
  set length [expr {round(0.36 * $dbu)}]
  set clearance [expr {round(0.1 * $dbu)}]
  set vertical [expr {$edge in {south north}}]
  set track_grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$track_grid getGridX] : [$track_grid getGridY]}]

  set spans [strap_spans $block $layer_name]
  set free {}
  foreach track $tracks {
    if {$track < $from || $track > $to} continue
    set blocked 0
    foreach span $spans {
      lassign $span x0 x1 y0 y1
      lassign [expr {$vertical ? [list $x0 $x1] : [list $y0 $y1]}] low high
      if {$track > $low - $clearance - $width && $track < $high + $clearance + $width} {
        set blocked 1
        break
      }
    }
    if {!$blocked} { lappend free $track }
  }
  set count [llength $ports]
  if {[llength $free] < $count} {
    error "$edge edge: [llength $free] free $layer_name tracks for $count pins"
  }

  set step [expr {double([llength $free]) / $count}]
  set index 0
  foreach port $ports {
    set track [lindex $free [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      south { set x $track; set y [expr {[$die yMin] + $length / 2}] }
      north { set x $track; set y [expr {[$die yMax] - $length / 2}] }
      west  { set x [expr {[$die xMin] + $length / 2}]; set y $track }
      east  { set x [expr {[$die xMax] - $length / 2}]; set y $track }
    }
    set size [expr {$vertical ? [list $width $length] : [list $length $width]}]
    place_pin -pin_name $port -layer $layer_name \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double([lindex $size 0]) / $dbu}] [expr {double([lindex $size 1]) / $dbu}]] \
      -force_to_die_boundary
    incr index
  }
  puts [format "Pins: %d on the %s edge, %s" $count $edge $layer_name]
}

proc ports_matching {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { $bterm getName } else continue
    }]]
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}$matched
  }
  return $names
}
