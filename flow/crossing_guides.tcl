# Route guides that take each tile crossing straight over the other tile on
# M7. The global router counts M7 over a tile at about a third of its tracks,
# because it halves a layer above a macro's blockage and the supply straps
# take the rest, so it sent the crossings up the channels on M3 and M5 with
# detours (run top-gr-1). The detailed router sees every M7 track between the
# straps, so the guides give it a band of M7 above the pin instead.
proc gcell_index {origins step value} {
  set index [expr {int(floor(double($value - [lindex $origins 0]) / $step))}]
  return [expr {max(0, min([llength $origins] - 1, $index))}]
}

proc gcell_box {grid layer via_layer columns rows} {
  lassign $columns column_low column_high
  lassign $rows row_low row_high
  set xs [dict get $grid xs]
  set ys [dict get $grid ys]
  set x_high [expr {min([lindex $xs $column_high] + [dict get $grid step_x], [dict get $grid x_max])}]
  set y_high [expr {min([lindex $ys $row_high] + [dict get $grid step_y], [dict get $grid y_max])}]
  return [list $layer $via_layer [odb::new_Rect [lindex $xs $column_low] [lindex $ys $row_low] $x_high $y_high]]
}

proc guide_crossings {block half_width} {
  set tech [[$block getDataBase] getTech]
  set gcells [$block getGCellGrid]
  set xs [$gcells getGridX]
  set ys [$gcells getGridY]
  set die [$block getDieArea]
  set grid [dict create xs $xs ys $ys step_x [expr {[lindex $xs 1] - [lindex $xs 0]}] \
    step_y [expr {[lindex $ys 1] - [lindex $ys 0]}] x_max [$die xMax] y_max [$die yMax]]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    dict set layers $name [$tech findLayer $name]
  }
  set last_column [expr {[llength $xs] - 1}]

  set count 0
  foreach net [crossing_nets $block] {
    set tile_pin {}
    set cell_pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set tile_pin $iterm
      } else {
        lappend cell_pins $iterm
      }
    }
    if {$tile_pin eq "" || ![llength $cell_pins] || [llength [$net getBTerms]]} {
      error "crossing [$net getName] has no tile pin or no cell pin"
    }
    set tile [[$tile_pin getInst] getBBox]
    set pin [$tile_pin getBBox]
    set pin_shape [lindex [[lindex [[$tile_pin getMTerm] getMPins] 0] getGeometry] 0]
    set pin_layer [[$pin_shape getTechLayer] getName]

    # Pin side: the pin's own gcell at the tile edge and the first gcell of
    # the row gap beyond it, where the via stack goes up to M7.
    set pin_column [gcell_index $xs [dict get $grid step_x] [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    if {[$pin yMax] >= [$tile yMax]} {
      set edge_row [gcell_index $ys [dict get $grid step_y] [expr {[$tile yMax] - 1}]]
      set gap_row [expr {$edge_row + 1}]
      set gap_rows [list $gap_row [expr {$gap_row + 2}]]
    } elseif {[$pin yMin] <= [$tile yMin]} {
      set edge_row [gcell_index $ys [dict get $grid step_y] [$tile yMin]]
      set gap_row [expr {$edge_row - 1}]
      set gap_rows [list [expr {$gap_row - 2}] $gap_row]
    } else {
      error "crossing [$net getName] leaves its tile by a side edge"
    }
    set cells {}
    set far_row $gap_row
    foreach iterm $cell_pins {
      set cell [$iterm getBBox]
      set cell_column [gcell_index $xs [dict get $grid step_x] [expr {([$cell xMin] + [$cell xMax]) / 2}]]
      set cell_row [gcell_index $ys [dict get $grid step_y] [expr {([$cell yMin] + [$cell yMax]) / 2}]]
      lappend cells [list $cell_column $cell_row]
      if {abs($cell_row - $gap_row) > abs($far_row - $gap_row)} {
        set far_row $cell_row
      }
    }

    # A band of columns around the pin, so that the detailed router finds M7
    # tracks between the supply straps.
    set band [list [expr {max(0, $pin_column - $half_width)}] [expr {min($last_column, $pin_column + $half_width)}]]

    set guides {}
    # The jogs and via stacks at both ends get three rows of gcells, away
    # from the tiles, so that neighbouring crossings can pass each other on
    # M6 and need no step on M8 (run top-route-11).
    lappend guides [gcell_box $grid $pin_layer $pin_layer [list $pin_column $pin_column] \
      [list [expr {min($edge_row, [lindex $gap_rows 0])}] [expr {max($edge_row, [lindex $gap_rows 1])}]]]
    set stack [lrange {M1 M2 M3 M4 M5 M6 M7} [lsearch {M1 M2 M3 M4 M5 M6 M7} $pin_layer] end]
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
      lappend guides [gcell_box $grid $lower $upper [list $pin_column $pin_column] $gap_rows]
    }
    lappend guides [gcell_box $grid M6 M6 $band $gap_rows]
    lappend guides [gcell_box $grid M6 M7 $band $gap_rows]
    set direction [expr {$far_row >= $gap_row ? 1 : -1}]
    set last_row [expr {[llength $ys] - 1}]
    set far_end [expr {max(0, min($last_row, $far_row + 2 * $direction))}]
    lappend guides [gcell_box $grid M7 M7 $band [lsort -integer [list $gap_row $far_end]]]
    foreach cell $cells {
      lassign $cell cell_column cell_row
      set jog [list [expr {min([lindex $band 0], $cell_column)}] [expr {max([lindex $band 1], $cell_column)}]]
      set end_rows [lsort -integer [list $cell_row [expr {max(0, min($last_row, $cell_row + 2 * $direction))}]]]
      lappend guides [gcell_box $grid M6 M7 $band $end_rows]
      lappend guides [gcell_box $grid M6 M6 $jog $end_rows]
      foreach lower {M5 M4 M3 M2 M1} upper {M6 M5 M4 M3 M2} {
        lappend guides [gcell_box $grid $lower $upper [list $cell_column $cell_column] [list $cell_row $cell_row]]
      }
    }

    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box
      set created [odb::dbGuide_create $net [dict get $layers $layer] [dict get $layers $via_layer] $box 0]
      if {($layer eq $pin_layer && $via_layer eq $pin_layer) || ($layer eq "M1" && $via_layer eq "M2")} {
        $created setIsConnectedToTerm 1
      }
    }
    incr count
  }
  puts "Crossings: $count nets guided over the other tile on M7"
}

# The M7 track next to a supply strap is too close for a long wire, since a
# strap wider than 0.033 um wants 0.072 um of space and that track leaves
# 0.032 um. Guided, many crossings ran the whole height of a tile on such a
# track, and the detailed router tried to escape onto the tile's M6 (run
# top-route-15: 73 spacing and 134 M6 short markers at its third pass). A
# thin blockage over that track on both sides of every M7 strap keeps the
# track assignment off it. It has to exist before pin access, which is when
# the detailed router reads the blockages.
proc clear_strap_tracks {block} {
  set dbu [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer M7]
  set offset [expr {round(0.016 * $dbu)}]
  set width [expr {round(0.032 * $dbu)}]
  set count 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box getDX] > [$box getDY]} continue
        set left [expr {[$box xMin] - $offset - $width}]
        set right [expr {[$box xMax] + $offset}]
        foreach x [list $left $right] {
          odb::dbObstruction_create $block $layer $x [$box yMin] [expr {$x + $width}] [$box yMax]
          incr count
        }
      }
    }
  }
  puts "Crossings: $count blockages beside the M7 straps"
}
