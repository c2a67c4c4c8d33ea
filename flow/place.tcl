source [file dirname [info script]]/pnr_load.tcl
source [file dirname [info script]]/pnr_reports.tcl
source [file dirname [info script]]/bands.tcl
set top [expr {$::env(LEVEL) eq "top"}]
if {$top} {
  source [file dirname [info script]]/top_timing.tcl
}
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# PORT BUFFERS
# The scan ports are left alone until the chains are stitched, because the
# stitching finds each tile chain on the net of its top-level port. Each port
# buffer joins the band at its pin's edge.
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend scan_ports [list $bterm [$bterm getNet]]
    $bterm disconnect
  }
}
buffer_ports -inputs -outputs
foreach port $scan_ports {
  lassign $port bterm net
  $bterm connect $net
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  set pin [$bterm getBBox]
  set band [band_at $block [$pin xMin] [$pin yMin]]
  if {$band eq "NULL"} {
    error "port [$bterm getName] lies in no band"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
      $band addInst $inst
    }
  }
}

# GLOBAL PLACEMENT
set placement_args [list -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_PADDING) > 0} {
  lappend placement_args -pad_left $::env(PLACE_PADDING) -pad_right $::env(PLACE_PADDING)
}
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
  lappend placement_args -routability_driven
}
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# In the tile every output port buffer stands at its pin, so that the port
# sees the buffer alone and the wire from the register is an internal net
# that repair can buffer. Placed beside their registers, the buffers of the
# lane outputs drove 50 um of wire and the 60 fF of a crossing, 300 to 560 ps
# at the pins against their 100 ps limit after routing. Repair does not size
# a buffer for its port's limit, so the lane outputs get a strong buffer here
# (BUFx12f gives about 66 ps into 60 fF at SS).
if {!$top} {
  set core [$block getCoreArea]
  set strong [[ord::get_db] findMaster $::env(STRONG_OUTPUT_BUFFER)]
  set moved 0
  set sized 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [regexp {^scan_} [$bterm getName]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    foreach pattern $::env(STRONG_OUTPUTS) {
      if {[string match $pattern [$bterm getName]]} {
        $buffer swapMaster $strong
        incr sized
        break
      }
    }
    set pin [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    incr moved
  }
  puts "Ports: $moved output buffers moved to their pins, $sized of them made [$strong getName]"
}

# SCAN CHAINS
set ::scan_chain_file [file join [file dirname $::env(OUT_DB)] scan_chains.txt]
source $::env(SCAN_STITCH_TCL)

# Scan ports get their buffers only now, because the stitching connects them.
# A port counts as buffered when its net holds nothing but it and one buffer.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1
      && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
  # The port keeps a net of its own name. write_verilog merges a net that
  # bears a port's name with that port, which would float the buffer. Any
  # other net keeps its name, which can be a register's output that the
  # crossing entries name.
  if {[$net getName] eq $name} {
    $net rename "buffered_$name"
  }
  set port_net [odb::dbNet_create $block $name]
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
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 1)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [band_at $block $x $y] addInst $buffer
  incr added
}
puts "Ports: $added buffers added after stitching"

# REPAIR
# At the top most clk paths start or end at a tile, whose views count the
# tile's own clock tree, so its timing is repaired once its tree is built.
# The nets that cross a tile are estimated with the kit's blend of layers,
# 2.6 times as resistive as the M7 that they take, so repair leaves them
# alone. Repeaters that repair puts above a tile move to the nearest rows,
# which can be half a tile away, so the top repairs a second time on the
# legal placement.
if {$top} {
  hold_crossings $block 1
}
set displacement {}
if {$::env(MAX_DISPLACEMENT) ne ""} {
  set displacement [list -max_displacement $::env(MAX_DISPLACEMENT)]
}
for {set round 1} {$round <= $::env(PLACE_REPAIR_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  join_bands $block
  detailed_placement {*}$displacement
}
if {$::env(PLACE_REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  join_bands $block
  detailed_placement {*}$displacement
}
if {$top} {
  hold_crossings $block 0
}
optimize_mirroring
check_placement -verbose
check_supply_pins $block

# ENDPOINTS
# Endpoints that only a later view can time may be named in
# ALLOWED_UNCONSTRAINED, every other warning stops the stage.
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set problems {}
foreach line [split [string trim [sta::redirect_string_end]] "\n"] {
  if {[string trim $line] eq ""
      || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
  set allowed 0
  foreach pattern $::env(ALLOWED_UNCONSTRAINED) {
    if {[string match $pattern [string trim $line]]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend problems $line
  }
}
if {[llength $problems]} {
  puts [join $problems "\n"]
  error "check_setup found unconstrained endpoints or other faults"
}

# REPORTS
report_stage $reports/4_place
write_def [file rootname $::env(OUT_DB)].def
write_db $::env(OUT_DB)
