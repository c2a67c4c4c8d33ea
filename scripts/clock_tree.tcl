proc fail {message} {
  puts "Error: $message"
  exit 1
}

# LIBRARIES AND NETLIST
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
sta::redirect_string_begin
link_design $::env(DESIGN)
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
# Tap and fill cells have no timing view and may stay black boxes.
foreach line [split $warnings "\n"] {
  if {[regexp {module (\S+) not found} $line -> module] && ![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    fail $line
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$failed} {
  fail "$::env(SDC): $message"
}
set_propagated_clock [all_clocks]

# The tree is judged at nominal delay, because the OCV derates are a margin
# of the timing sign-off and would only scale every arrival by 5%.
unset_timing_derate

# PARASITICS
sta::redirect_string_begin
set failed [catch {read_spef $::env(SPEF)} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$failed} {
  fail "$::env(SPEF): $message"
}
if {[regexp -line {^Error.*$} $warnings first]} {
  fail "$::env(SPEF): $first"
}
# A warning on another net is noted, and every clock net is held to full
# annotation below.
set spef_warnings [llength [regexp -all -inline -line {^Warning.*$} $warnings]]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

# OpenSTA 3.1 crashes on a pin's arrival property before timing is updated,
# so a report is run first.
sta::redirect_string_begin
report_checks -path_delay max
sta::redirect_string_end

# CLOCK TRACE
# Each clock pin is traced back through buffers and inverters to its clock
# gate or port, and every driver on the way must carry parasitics.
set group_of_net {}
set gate_outputs {}
proc driver {net} {
  foreach candidate [get_pins -quiet -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      return $candidate
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      return $port
    }
  }
  return ""
}

proc gate_group {pin} {
  global group_of_net unannotated
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    fail "[get_full_name $pin] is on no net"
  }
  set key [get_full_name $net]
  if {[dict exists $group_of_net $key]} {
    return [dict get $group_of_net $key]
  }
  set source [driver $net]
  if {$source eq ""} {
    fail "[get_full_name $pin] has no clock driver"
  }
  set name [get_full_name $source]
  if {[dict exists $unannotated $name]} {
    fail "clock net driven by $name has no parasitics in $::env(SPEF)"
  }
  if {[get_ports -quiet $name] ne "" && [get_property $source direction] eq "input"} {
    set group ungated
  } else {
    set inst [get_cells -of_objects $source]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      gate_group [get_pins [get_full_name $inst]/CLK]
      set group [get_full_name $inst]
      dict set ::gate_outputs $group $name
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set group [gate_group [get_pins [get_full_name $inst]/A]]
    } else {
      set group "logic:[get_full_name $inst]"
    }
  }
  dict set group_of_net $key $group
  return $group
}

# ARRIVALS
# A block's timing model makes its clock pin a register clock pin to the
# timer, so blocks are kept apart from the registers.
set macro_cells [lmap macro_pin $::env(MACRO_CLOCK_PINS) {lindex [split $macro_pin /] 0}]
set out [open $::env(ARRIVALS) w]
set register_pins {}
puts $out "corner $::env(CORNER)"
puts $out "unannotated_drivers [dict size $unannotated]"
puts $out "spef_warnings $spef_warnings"
foreach clock $::env(CLOCKS) {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock in $::env(SDC)"
  }
  puts $out [format "clock %s %.3f" $clock [get_property [get_clocks $clock] period]]
  report_clock_latency -clocks $clock
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    fail "no registers on $clock"
  }
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_cells} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "no arrival at [get_full_name $pin]"
    }
    puts $out [format "register %s %s %.3f %.3f %s" $clock [get_full_name $pin] $late $early [gate_group $pin]]
    dict set ::register_pins [get_full_name $pin] 1
  }
}

# Clock gate outputs, where the registers behind a gate still share their path
dict for {group output} $gate_outputs {
  set pin [get_pins $output]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no arrival at $output"
  }
  puts $out [format "gate %s %s %.3f %.3f" $group $output $late $early]
}

# PORT REGISTERS
# Registers behind each group of data ports (in_* and so on): those that an
# input port reaches and those that drive an output port. The top judges its
# lane registers against the registers of the block port group that they
# meet.
foreach group $::env(PORT_GROUPS) {
  set ports [get_ports -quiet ${group}_*]
  if {![llength $ports]} {
    fail "no ports ${group}_*"
  }
  set inputs [get_ports -quiet ${group}_* -filter "direction == input"]
  set outputs [get_ports -quiet ${group}_* -filter "direction == output"]
  set cells {}
  if {[llength $inputs]} {
    set cells [concat $cells [get_fanout -from $inputs -endpoints_only -only_cells -flat]]
  }
  if {[llength $outputs]} {
    set cells [concat $cells [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
  }
  set count 0
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[dict exists $::register_pins [get_full_name $pin]]} {
        puts $out [format "port_register %s %s" $group [get_full_name $pin]]
        incr count
      }
    }
  }
  if {!$count} {
    fail "no register behind the ports ${group}_*"
  }
}

# Macro clock pins, given as CELL/PIN
foreach macro_pin $::env(MACRO_CLOCK_PINS) {
  lassign [split $macro_pin /] cell_name pin_name
  set insts [get_cells -quiet -hierarchical -filter "ref_name == $cell_name" *]
  if {![llength $insts]} {
    fail "no instance of $cell_name"
  }
  foreach inst $insts {
    set pin [get_pins [get_full_name $inst]/$pin_name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "no arrival at [get_full_name $pin]"
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    gate_group $pin
    puts $out [format "macro %s %s %.3f %.3f" [join $clocks ,] [get_full_name $pin] $late $early]
  }
}
puts $out "end"
close $out
