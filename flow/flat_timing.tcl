set out_dir $::env(OUT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
file mkdir $out_dir
set prefix $out_dir/${mode}_$corner
foreach input [list $::env(TOP_NETLIST) $::env(TILE_NETLIST) $::env(TOP_SPEF) $::env(TILE_SPEF) $::env(SDC)] {
  if {![file readable $input]} {
    error "cannot read $input"
  }
}

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# LIBRARIES
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# NETLISTS
# The tile's netlist stands in for its timing model, so every tile path is
# timed cell by cell.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design riesa_top
set tiles [get_cells -filter "ref_name == riesa_tile" *]
if {[llength $tiles] != 8} {
  error "found [llength $tiles] riesa_tile instances, expected 8"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    error "[get_full_name $tile] is linked to a library cell, not to the tile's netlist"
  }
}
set tile_pattern [string map {[ \\[ ] \\]} [get_full_name [lindex $tiles 0]]]/*
set tile_cells [llength [get_cells $tile_pattern]]
puts "Tiles: [llength $tiles], [get_full_name [lindex $tiles 0]] holds $tile_cells cells"
if {$tile_cells < 1000} {
  error "the tile netlist holds only $tile_cells cells"
}

# CONSTRAINTS
# The SDC is read before the parasitics, because a load that is set after
# them is timed wrongly until they are read again.
set ::clock_tree_built 1

# An ICG whose SE is held at 1 passes no clock edge in OpenSTA, so in shift
# the gated registers would go untimed. Shift leaves scan_en free instead,
# as the flow's own shift check does.
set ::scan_enable_free [expr {$mode eq "shift"}]
set sdc_text [captured {read_sdc $::env(SDC)}]
puts -nonewline $sdc_text
if {[regexp -line {^(Warning|Error).*$} $sdc_text first]} {
  error "$::env(SDC): $first"
}

# The shift constraints give scan_en a budget against each clock whose
# chains it enables. Freed, it would also be timed from one clock's budget
# into the other clock's registers (hold -322 ps in run release-1), paths
# that the sign-off, holding scan_en at 1, never sees.
if {$mode eq "shift"} {
  set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
# A driver whose net has no load, such as a clock tree's dummy load cell,
# has nothing to annotate and is left out of the count.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no counts"
}
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set kind [expr {$partly ne "" ? "partly" : "none"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ![string match " *" $line]} continue
  # The report escapes the brackets of hierarchical names, not of bus bits.
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "report_parasitic_annotation names $name, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$kind eq "none" && $loads == 0} {
    incr unloaded
  } else {
    lappend missing "$name ($kind)"
  }
}
puts "Parasitics: [llength $missing] loaded drivers short of parasitics, $unloaded drivers without load"
if {[llength $missing]} {
  puts [join [lrange $missing 0 19] \n]
  error "[llength $missing] drivers without parasitics on a loaded net, the first: [lindex $missing 0]"
}

# CHECKS
set setup_check [captured {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
if {[string trim $setup_check] ne ""} {
  puts $setup_check
  error "check_setup is not clean"
}

# FIGURES
proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.2f" [get_property [lindex $paths 0] slack]]
}

proc tns_of {kind} {
  set text [captured [list report_tns -$kind -digits 2]]
  if {![regexp {tns \S+ (\S+)} $text -> value]} {
    error "report_tns gave: $text"
  }
  return $value
}

set boundary [get_pins -of_objects $tiles]
set tile_registers {}
foreach register [all_registers -cells] {
  if {[string match {g_lane\[*\].u_tile/*} [get_full_name $register]]} {
    lappend tile_registers $register
  }
}
puts "Tile registers: [llength $tile_registers]"

set handle [open $prefix.txt w]
# A found path lives only until the next search, so its slack is read at once.
foreach {check kind} {setup max hold min} {
  set figure($check,wns) [slack_of [find_timing_paths -path_delay $kind -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]]
  set figure($check,crossing) [slack_of [find_timing_paths -through $boundary -path_delay $kind \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]]
  set figure($check,inside) [slack_of [find_timing_paths -from $tile_registers -to $tile_registers \
    -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]]
  set figure($check,tns) [tns_of $kind]
  foreach name {wns tns crossing inside} {
    puts $handle "$mode $corner $check $name $figure($check,$name)"
    puts "$mode $corner $check $name $figure($check,$name) ps"
  }
  report_checks -through $boundary -path_delay $kind -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance input_pin} -digits 2 > ${prefix}_${check}_crossing.rpt
  report_checks -path_delay $kind -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance input_pin} -digits 2 > ${prefix}_${check}.rpt
}
close $handle

# Setup counts at SS alone, and hold at every corner.
set checks [expr {$corner eq $::env(SETUP_CORNER) ? {setup hold} : {hold}}]
set failed {}
foreach check $checks {
  if {$figure($check,wns) ne "none" && $figure($check,wns) < 0} {
    lappend failed "$check WNS $figure($check,wns) ps"
  }
}
if {[llength $failed]} {
  error "flat timing fails in $mode at $corner: [join $failed {, }]"
}
