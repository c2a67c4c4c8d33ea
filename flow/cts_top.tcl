source [file dirname [info script]]/pnr_load.tcl
source [file dirname [info script]]/pnr_reports.tcl
source [file dirname [info script]]/bands.tcl
source [file dirname [info script]]/tree_sdc.tcl
source [file dirname [info script]]/top_timing.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/top_repeaters.tcl
free_scan_enable
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
file mkdir $reports

# BANDS NEAR TILES
# A cell that repair or the tree builder leaves over a tile stands in no
# band, and legalization takes it to the nearest free rows: for the west
# band's cells those are in the first channel, 115 um away (run
# top-route-5). Such a cell within reach of a band is moved into it first.
proc pull_into_bands {block} {
  set reach [expr {$::env(BAND_REACH) * [$block getDbUnitsPerMicron]}]
  set tiles {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tiles [$inst getBBox] }
  }
  foreach region [$block getRegions] {
    lappend boxes {*}[$region getBoundaries]
  }
  set pulled 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set over 0
    foreach tile $tiles {
      if {$x > [$tile xMin] && $x < [$tile xMax] && $y > [$tile yMin] && $y < [$tile yMax]} { set over 1 }
    }
    if {!$over} continue
    set best {}
    foreach box $boxes {
      set to_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$cell getDX])}]
      set to_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$cell getDY])}]
      set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $to_x $to_y] }
    }
    if {$best eq "" || [lindex $best 0] > $reach} continue
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr pulled
  }
  puts "Bands: $pulled cells over a tile moved into a band within reach"
  join_bands $block
}

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# LONG NETS
# The placement's long-wire repeaters stand where legalization pushed them
# off the tiles, up to 150 um from their wire. They are taken out, the nets
# that pass a tile get repeaters along the corridors, the crossing drivers
# are sized up, and repair buffers the rest where rows are.
set wires {}
foreach inst [$block getInsts] {
  if {[string match wire* [$inst getName]]} {
    lappend wires [$inst getName]
  }
}
hold_crossings $block 1
if {[llength $wires]} {
  remove_buffers {*}$wires
}
repeat_long_nets $block $::env(REPEATER_STEP) $::env(REPEATER_BUFFER)
size_crossing_drivers $block
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
hold_crossings $block 0
pull_into_bands $block
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# TILE LATENCY
# A tile register sees the clock at the tile's pin plus the tile's own tree,
# which its Liberty gives as the earliest and latest clock tree path.
proc liberty_tree_latency {file_name kind} {
  set file [open $file_name]
  set text [read $file]
  close $file
  set pattern [string map [list KIND $kind] \
    {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"}]
  if {![regexp $pattern $text -> latency]} {
    error "$file_name gives no ${kind}_clock_tree_path"
  }
  return $latency
}

foreach corner {slow fast} lib [list $::env(TILE_LIB_SLOW) $::env(TILE_LIB_FAST)] {
  if {$::env(CTS_TILE_LATENCY)} {
    set inside($corner) [list [liberty_tree_latency $lib min] [liberty_tree_latency $lib max]]
  } else {
    set inside($corner) {0.0 0.0}
  }
  puts [format "Tile tree at %s: %.1f to %.1f ps" $corner {*}$inside($corner)]
}

# CLOCK SINKS
# The port's net reaches the tiles, the lane input clock gates and the free
# registers. Every sink is taken off it, to hang from the structure below.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_point [centre [$clock_port getBBox]]
set tile_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tile_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $tile_pins $register_pins] {
  $iterm disconnect
}
puts "Clock sinks: [llength $tile_pins] tile pins, [llength $register_pins] register and gate pins"

# FLOORPLAN POINTS
# Columns are the tiles' clock pin abscissae. The trunk runs along the gap
# between the tile rows, and each column has its branch point where the gap
# meets the channel west of the column, as far from both neighbours.
set columns {}
set south_top {}
set north_bottom {}
foreach iterm $tile_pins {
  lappend columns [format %.3f [lindex [centre [$iterm getBBox]] 0]]
}
set columns [lsort -real -unique $columns]
set pin_ys [lsort -real -unique [lmap iterm $tile_pins {lindex [centre [$iterm getBBox]] 1}]]
foreach iterm $tile_pins {
  set box [[$iterm getInst] getBBox]
  if {[lindex [centre [$iterm getBBox]] 1] == [lindex $pin_ys 0]} {
    lappend south_top [um [$box yMax]]
  } else {
    lappend north_bottom [um [$box yMin]]
  }
}
set gap_y [expr {([tcl::mathfunc::max {*}$south_top] + [tcl::mathfunc::min {*}$north_bottom]) / 2}]
set tile_width [um [[[[lindex $tile_pins 0] getInst] getMaster] getWidth]]
set channel [expr {[lindex $columns 1] - [lindex $columns 0] - $tile_width}]
set branch_x [lmap x $columns {expr {$x - $channel / 2}}]
puts [format "Trunk along y = %.2f um, branch points at x = %s um" $gap_y [join [lmap x $branch_x {format %.2f $x}] ", "]]

# BUFFER RUNS
# A run is a chain of equal buffers along a path of straight legs, spaced so
# that none drives more than the trunk spacing of wire. It starts with a
# buffer at its first point, and its last net ends at the path's end.
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set spacing $::env(CTS_TRUNK_SPACING)
set structure_buffers {}

proc add_buffer {master name input_net location} {
  global block dbu structure_buffers
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } else {
      $iterm connect $output_net
    }
  }
  lassign $location x y
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu - [$box getDX] / 2)}] [expr {round($y * $dbu - [$box getDY] / 2)}]
  $inst setPlacementStatus PLACED
  lappend structure_buffers $inst
  return $output_net
}

proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

proc point_along {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set leg [path_length [list $from $to]]
    if {$distance <= $leg || $to eq [lindex $points end]} {
      set share [expr {$leg > 0 ? min(1.0, $distance / $leg) : 0.0}]
      return [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    }
    set distance [expr {$distance - $leg}]
  }
}

proc run_stages {points} {
  global spacing
  return [expr {max(1, int(ceil([path_length $points] / $spacing - 1e-6)))}]
}

proc buffer_run {net points name {stages 0}} {
  global trunk_master
  set length [path_length $points]
  if {$stages == 0} {
    set stages [run_stages $points]
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [add_buffer $trunk_master ${name}_$stage $net [point_along $points [expr {$stage * $length / $stages}]]]
  }
  return $net
}

# TRUNK
# An H-tree over the branch points: from the port along the gap to the
# middle of all columns, then halving the set at every level, so that every
# branch point lies behind the same wire length and the same buffers.
proc tree_level {net x points name} {
  global gap_y
  if {[llength $points] == 1} {
    return [list $net]
  }
  set half [expr {[llength $points] / 2}]
  set ends {}
  foreach part [list [lrange $points 0 $half-1] [lrange $points $half end]] side {west east} {
    set middle [expr {([lindex $part 0] + [lindex $part end]) / 2}]
    set child [buffer_run $net [list [list $x $gap_y] [list $middle $gap_y]] ${name}_$side]
    lappend ends {*}[tree_level $child $middle $part ${name}_$side]
  }
  return $ends
}

if {[llength $branch_x] & ([llength $branch_x] - 1)} {
  error "[llength $branch_x] columns: the trunk's H-tree needs a power of two"
}
set root_x [expr {([lindex $branch_x 0] + [lindex $branch_x end]) / 2}]
set root_net [buffer_run $clock_net [list $port_point [list [lindex $port_point 0] $gap_y] [list $root_x $gap_y]] clk_trunk]
set branch_nets [tree_level $root_net $root_x $branch_x clk_trunk]

# TILE BRANCHES
# Each tile pin has its own run from the branch point up or down the channel,
# with the same number of buffers for every tile, and a last buffer beside the
# pin. The pin then sees a sharp edge on a few um of wire, as the tile's view
# assumes, and the channel wire runs between two buffers, so the router keeps
# it on the clock layers. Driven straight from the branch point, the pins saw
# 83 to 140 ps of slew and 25 to 43 ps of M3 wire delay (run release-4).
set branch_paths {}
foreach iterm $tile_pins {
  lassign [centre [$iterm getBBox]] x y
  set column [lsearch -real $columns [format %.3f $x]]
  set start [list [lindex $branch_x $column] $gap_y]
  set end [list [expr {$x - $::env(CTS_PIN_BUFFER_OFFSET)}] $y]
  dict set branch_paths $iterm [list $column [list $start [list [lindex $start 0] $y] $end]]
}
set branch_stages [tcl::mathfunc::max {*}[lmap {iterm path} $branch_paths { run_stages [lindex $path 1] }]]
dict for {iterm path} $branch_paths {
  lassign $path column points
  set name clk_tile_[string map {\\ {} [ _ ] {} . _} [[$iterm getInst] getName]]
  set net [buffer_run [lindex $branch_nets $column] $points $name $branch_stages]
  $iterm connect [add_buffer $trunk_master ${name}_pin $net [lindex $points end]]
}

# REGISTER TAPS
# The registers are grouped by where they stand: the south and north bands
# by column, the channels by column and by side of the gap, and the west
# band from the first column's branch point. A group longer than the tap
# span is cut into equal pieces. Each tap is a run from its column's branch
# point to the middle of its registers, where the tree builder takes over.
proc sink_place {iterm} {
  global block branch_x gap_y
  lassign [centre [[$iterm getInst] getBBox]] x y
  set group [band_at $block [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]]
  set band [expr {$group eq "NULL" ? ($y < $gap_y ? "channel_south" : "channel_north") : [$group getName]}]
  set column 0
  if {$band ne "west"} {
    foreach branch $branch_x {
      if {abs($x - $branch) < abs($x - [lindex $branch_x $column])} {
        set column [lsearch -real $branch_x $branch]
      }
    }
  }
  return [list $band $column $x $y]
}

set groups {}
foreach iterm $register_pins {
  lassign [sink_place $iterm] band column x y
  dict lappend groups [list $band $column] [list $iterm $x $y]
}

set taps {}
dict for {key members} $groups {
  lassign $key band column
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width > $height ? 1 : 2}]
  set pieces [expr {max(1, int(ceil(max($width, $height) / $::env(CTS_TAP_SPAN) - 1e-6)))}]
  set members [lsort -real -index $axis $members]
  set index 0
  foreach member $members {
    dict lappend taps [list $band $column [expr {$index * $pieces / [llength $members]}]] $member
    incr index
  }
}

set tap_nets {}
set tap_entries {}
set column_nets {}
foreach net $branch_nets x $branch_x {
  lappend column_nets [buffer_run $net [list [list $x $gap_y] [list $x $gap_y]] clk_registers_[llength $column_nets]]
}
foreach key [lsort [dict keys $taps]] {
  lassign $key band column piece
  set members [dict get $taps $key]
  set x [mean [lmap member $members {lindex $member 1}]]
  set y [mean [lmap member $members {lindex $member 2}]]
  set start [list [lindex $branch_x $column] $gap_y]
  set name clk_tap_${band}_${column}_$piece
  set net [buffer_run [lindex $column_nets $column] [list $start [list [lindex $start 0] $y] [list $x $y]] $name]
  foreach member $members {
    [lindex $member 0] connect $net
  }
  dict set tap_nets $key $net
  dict set tap_entries $key ${name}_0
  puts [format "Tap %-24s %4d sinks round (%.1f, %.1f) um" [join $key _] [llength $members] $x $y]
}
puts "Clock structure: [llength $structure_buffers] buffers, [dict size $tap_nets] taps"
pull_into_bands $block
detailed_placement -max_displacement {40 20}
foreach inst $structure_buffers {
  $inst setPlacementStatus FIRM
}

# STRUCTURE WIRES
# The structure's nets between buffers keep twice the usual spacing on the
# clock layers, against their neighbours' coupling. Two trunk nets of equal
# length in the row gap differed by 20 ps once routed in run release-4. The
# kit's M2 to M7 take only rectangles on their grid, so the rule leaves the
# width alone: at double width the detailed router left 279 rectangle-only
# markers on M4 and M5 (run top-route-12).
set tech [ord::get_db_tech]
set widths {}
set spacings {}
lassign [split $::env(CLOCK_LAYERS) -] bottom top
set factor 1.0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $bottom} { set factor 2.0 }
  lappend widths [$layer getName] [expr {double([$layer getWidth]) / $dbu}]
  lappend spacings [$layer getName] [expr {$factor * [$layer getSpacing] / $dbu}]
  if {[$layer getName] eq $top} { set factor 1.0 }
}
create_ndr -name clock_structure -width $widths -spacing $spacings
set structure_rule [$block findNonDefaultRule clock_structure]
set tree_roots [lmap net [dict values $tap_nets] {$net getName}]
set ruled 0
foreach inst $structure_buffers {
  set net [[$inst findITerm Y] getNet]
  if {[$net getName] in $tree_roots} continue
  $net setNonDefaultRule $structure_rule
  incr ruled
}
puts "Clock structure: $ruled nets at double spacing on $::env(CLOCK_LAYERS)"

# TREES
# The tree builder works only below the taps, the lane input clock gates and
# reg_clk, so that it leaves the structure above as it is.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
set tree_nets [concat [dict values $tap_nets] $gated_nets [list [[$block findBTerm reg_clk] getNet]]]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets \
  -clk_nets [join [lmap net $tree_nets {$net getName}]]

# LEAF BUFFERS
# The tree builder can leave a leaf buffer well away from its registers. In
# release-7 a BUFx12 in the row gap stood 58.9 um east of its ten registers,
# which then saw 84.4 ps of clock slew at TT against 60 ps. A leaf buffer
# that stands farther than the cluster diameter from its registers' box is
# moved to their centre, ahead of legalization and the balance below.
set reach [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  lassign [$inst getLocation] x y
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set distance [expr {max(0, $x_low - $x, $x - $x_high) + max(0, $y_low - $y, $y - $y_high)}]
  if {$distance <= $reach} continue
  $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  puts [format "Leaf %s moved %.1f um to its %d registers" [$inst getName] [um $distance] [llength $xs]]
  incr moved
}
puts "Leaf buffers: $moved moved to their registers"

# WIRE ESTIMATE
# The tree builder prices clock wire as M5 at the usual spacing, 19.3 ohm and
# 0.172 fF a um. Extraction of release-7's routed top gave the structure's
# double-spaced wires 21 ohm and 0.107 fF a um, and at the M5 figures the
# taps to the north and south bands came out 8 to 26 ps later against the
# tile pins than once routed. The balance and the repair below take the
# extracted figures.
set_wire_rc -clock -resistance $::env(CTS_BALANCE_WIRE_RESISTANCE) -capacitance $::env(CTS_BALANCE_WIRE_CAPACITANCE)
pull_into_bands $block
detailed_placement -max_displacement {150 70}

# ARRIVALS
# Times are taken as the sign-off takes them: the rising edge, midway
# between early and late, without the OCV derates, in ps by corner.
proc clock_times {pin} {
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      dict lappend found [lindex [$path tag] 1] [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  return [dict map {corner times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }]
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register clock pins below a net, through buffers and clock gates
proc tree_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc tile_times {} {
  global tile_pins
  set times {}
  foreach iterm $tile_pins {
    dict for {corner time} [clock_times [iterm_pin $iterm]] {
      dict lappend times $corner $time
    }
  }
  return $times
}

# Register clock pins below a tap by leaf net
proc leaf_registers {net} {
  set leaves {}
  foreach iterm [tree_registers $net] {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  return $leaves
}

proc leaf_times {net corner} {
  return [dict map {leaf registers} [leaf_registers $net] {
    mean [lmap iterm $registers { dict get [clock_times [iterm_pin $iterm]] $corner }]
  }]
}

# BALANCE
# Every top register must be clocked when the tile registers that it meets
# are, at the tile pin's arrival plus the middle of the tile's own tree. Each
# tap is delayed at its head until its latest leaf reaches that target: in
# whole buffers first, then by trying the trim cells on its last three delay
# buffers. Leaves that stay early get delay buffers of their own in front of
# their leaf buffer. Put between the leaf buffer and its registers, a BUFx2
# drove up to 16 registers at 52 to 66 ps of slew, and once routed those
# leaves came out up to 26 ps later than at this stage (run top-route-18).
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
sta::worst_slack_cmd max
set target [expr {[mean [dict get [tile_times] slow]] + [mean $inside(slow)]}]
puts [format "Balance target at slow: %.1f ps" $target]

set trim_masters [lmap name $::env(CTS_TRIM_BUFFERS) {[ord::get_db] findMaster $name}]
set tolerance $::env(CTS_BALANCE_TOLERANCE)

proc tap_late {key} {
  global tap_nets
  return [tcl::mathfunc::max {*}[dict values [leaf_times [dict get $tap_nets $key] slow]]]
}

# Try each trim cell on one buffer and keep the one that brings the measure
# nearest the target.
proc trim {inst measure} {
  global trim_masters target
  set best {}
  foreach master $trim_masters {
    $inst swapMaster $master
    sta::worst_slack_cmd max
    set miss [expr {abs([{*}$measure] - $target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $master $miss]
    }
  }
  $inst swapMaster [lindex $best 0]
  sta::worst_slack_cmd max
  return [lindex $best 1]
}

# insert_buffer numbers the names that it is given, so the new buffer is
# found as the driver in front of the entry.
proc add_delay {name cell entry} {
  set inst [[ord::get_db_block] findInst $entry]
  set box [$inst getBBox]
  insert_buffer -buffer_cell $cell -load_pins [iterm_pin [$inst findITerm A]] \
    -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name $name -net_name ${name}_net
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  return [[$driver getInst] getName]
}

set added 0
set step 0.0
for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  set late {}
  dict for {key entry} $tap_entries {
    set miss [expr {$target - [tap_late $key]}]
    if {$miss <= ($step > 0 ? $step : $tolerance)} continue
    set stages [expr {$step > 0 ? max(1, int($miss / $step)) : 1}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr added
      dict set tap_entries $key [add_delay clk_delay_$added $::env(CTS_DELAY_BUFFER) [dict get $tap_entries $key]]
    }
    dict set late $key [list $miss $stages]
  }
  puts "Balance round $round: [dict size $late] taps delayed, $added delay buffers"
  if {![dict size $late]} break
  pull_into_bands $block
  detailed_placement -max_displacement {150 70}
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {$step == 0} {
    set step [mean [lmap {key record} $late { expr {[lindex $record 0] - ($target - [tap_late $key])} }]]
    puts [format "Delay buffer: %.1f ps at slow" $step]
  }
}

# The last three delay buffers of each tap are trimmed in turn.
dict for {key entry} $tap_entries {
  set inst [$block findInst $entry]
  for {set stage 0} {$stage < 3 && [string match clk_delay_* [$inst getName]]} {incr stage} {
    trim $inst [list tap_late $key]
    set next {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getInst] }
    }
    set inst $next
  }
  puts [format "Tap %-24s latest leaf %.1f ps" [join $key _] [tap_late $key]]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

set padded 0
for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  set early 0
  dict for {key net} $tap_nets {
    set leaves [leaf_registers $net]
    dict for {leaf time} [leaf_times $net slow] {
      set miss [expr {$target - $time}]
      if {$miss <= $tolerance} continue
      set registers [dict get $leaves $leaf]
      incr early
      set leaf_net [$block findNet $leaf]
      set driver [[$leaf_net getFirstOutput] getInst]
      set box [$driver getBBox]
      set sinks [llength [lmap iterm [$leaf_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
      set loads [lmap iterm $registers { iterm_pin $iterm }]
      if {[string match BUF* [[$driver getMaster] getName]] && $sinks == [llength $registers]} {
        set loads [iterm_pin [$driver findITerm A]]
      }
      for {set stage 0} {$stage < max(1, int($miss / $step))} {incr stage} {
        incr padded
        insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $loads \
          -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name clk_leaf_$padded -net_name clk_leaf_${padded}_net
      }
    }
  }
  if {!$early} break
  pull_into_bands $block
  detailed_placement -max_displacement {150 70}
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts "Balance: $padded buffers in front of early leaves"
pull_into_bands $block
detailed_placement -max_displacement {150 70}
estimate_parasitics -placement
sta::worst_slack_cmd max

# BALANCE REPORT
# Top registers by function, the tile pins, the port registers against the
# mean of the top's clk registers, and the flat skew between each top
# register and the tile registers that it meets, all at nominal delay.
set register_groups {
  "lane input"    {g_lane\[*\].u_lane_input.*}
  "lane output"   {g_lane\[*\].u_lane_output.*}
  "statistics"    {g_lane\[*\].u_statistics.*}
  "register file" {u_register_file.*}
  "bridge"        {u_register_bridge.*}
  "reset"         {u_reset_control.*}
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# Top registers that meet a tile pin through logic, by the tile they meet
proc tile_neighbours {} {
  global tile_pins
  set found {}
  foreach clock_pin $tile_pins {
    set tile [$clock_pin getInst]
    foreach iterm [$tile getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || $iterm eq $clock_pin} continue
      set upstream [$iterm isInputSignal]
      set nets [list [$iterm getNet]]
      set seen {}
      while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach other [$net getITerms] {
          if {$upstream != [$other isOutputSignal]} continue
          set inst [$other getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[is_register $inst]} {
            dict set found [$inst getName] [$tile getName] 1
            continue
          }
          foreach next [$inst getITerms] {
            if {[$next getSigType] eq "SIGNAL" && [$next getNet] ne "NULL" && $upstream == [$next isInputSignal]} {
              lappend nets [$next getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

proc report_balance {file_name} {
  global block tile_pins inside register_groups
  sta::worst_slack_cmd max
  set neighbours [tile_neighbours]
  set port_registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk scan_en}} continue
    foreach inst [port_register_insts [$bterm getNet] [$bterm getIoType]] {
      dict set port_registers [$inst getName] 1
    }
  }
  set file [open $file_name w]
  foreach corner {slow fast} {
    lassign $inside($corner) inside_early inside_late
    set pins {}
    foreach iterm $tile_pins {
      dict set pins [[$iterm getInst] getName] [dict get [clock_times [iterm_pin $iterm]] $corner]
    }
    set pin_times [dict values $pins]
    puts $file [format "Corner %s: tile pins %.1f to %.1f ps (spread %.1f), tile registers at pin + %.1f to %.1f ps" \
      $corner [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] \
      [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}] $inside_early $inside_late]
    dict for {tile time} $pins {
      puts $file [format "  %-22s %7.1f" [plain $tile] $time]
    }

    # registers by group
    array unset times
    set all {}
    set ports {}
    array unset worst
    foreach pin [sta::all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set corners [clock_times $pin]
      if {![dict exists $corners $corner]} continue
      set time [dict get $corners $corner]
      set name [plain [$inst getName]]
      set group other
      foreach {label pattern} $register_groups {
        if {[string match $pattern $name]} {
          set group $label
          break
        }
      }
      if {[lsearch -exact [tree_clock $iterm] reg_clk] >= 0} {
        set group "$group (reg_clk)"
        lappend times($group) $time
        continue
      }
      lappend times($group) $time
      lappend all $time
      if {[dict exists $port_registers [$inst getName]]} {
        lappend ports [list $time $name]
      }
      if {[dict exists $neighbours [$inst getName]]} {
        foreach tile [dict keys [dict get $neighbours [$inst getName]]] {
          set pin_time [dict get $pins $tile]
          set skew [expr {max($time, $pin_time + $inside_late) - min($time, $pin_time + $inside_early)}]
          if {![info exists worst($group)] || $skew > [lindex $worst($group) 0]} {
            set worst($group) [list $skew $name [plain $tile]]
          }
        }
      }
    }
    set mean [mean $all]
    puts $file [format "%d top clk registers: %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" [llength $all] \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    puts $file [format "%-22s %6s %8s %8s %8s %8s %10s" group sinks min max mean spread "tile skew"]
    foreach group [lsort [array names times]] {
      set values $times($group)
      set skew [expr {[info exists worst($group)] ? [format %.1f [lindex $worst($group) 0]] : "-"}]
      puts $file [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f %10s" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $skew]
    }
    set offsets [lmap port $ports { expr {[lindex $port 0] - $mean} }]
    set outside [llength [lmap offset $offsets { if {abs($offset) > 0.05 * 888} { set offset } else continue }]]
    puts $file [format "%d port registers from %.1f to %.1f ps against the mean, %d outside 5%% of the period" \
      [llength $ports] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $outside]
    foreach group [lsort [array names worst]] {
      lassign $worst($group) skew name tile
      puts $file [format "worst tile skew of %s: %.1f ps, %s against %s" $group $skew $name $tile]
    }
    puts $file ""
  }
  close $file
}

# Root nets above a register clock pin
proc tree_clock {iterm} {
  set roots {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend roots [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set net "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  return $roots
}

report_balance $reports/5_cts_balance_tree.rpt

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_tree_sdc $::env(SDC)
free_scan_enable
estimate_parasitics -placement
report_stage $reports/5_cts_before_repair

# REPAIR
# Every lane input needs hold padding, because its minimum input delay of 0
# counts from a register whose clock path shares only the trunk's root with
# the capturing register's, and the derates part them by about 50 ps of a
# 500 ps path. The delay cells give that padding in one or two cells.
hold_crossings $block 1
if {$::env(REPAIR_TIMING)} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
  if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
  }
  # The tile views' clock to output is the late one, so the tiles' arcs are
  # timed early with a derate of their own while hold is repaired.
  set tiles [get_cells -filter "ref_name == riesa_tile" *]
  set_timing_derate -early -cell_delay $::env(TILE_EARLY_DERATE) $tiles
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::env(HOLD_REPAIR_ARGS)
  set_timing_derate -early -cell_delay 0.95 $tiles
  set_dont_use $::env(DONT_USE)
}
hold_crossings $block 0
pull_into_bands $block
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose
check_supply_pins $block

# REPORTS
estimate_parasitics -placement
report_stage $reports/5_cts
unset_timing_derate
report_balance $reports/5_cts_balance.rpt
read_tree_sdc $::env(SDC)
free_scan_enable
tee -quiet -file $reports/5_cts_clock_skew.rpt { report_clock_skew -digits 1 }
tee -quiet -file $reports/5_cts_clock_skew.rpt -append { report_clock_latency -digits 1 }
write_def [file rootname $::env(OUT_DB)].def
write_db $::env(OUT_DB)
