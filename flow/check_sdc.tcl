foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)

# A cell without a view would be linked as a black box and time nothing.
sta::redirect_string_begin
link_design $::env(DESIGN)
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {[regexp -line {^Warning.*black box.*$} $warnings first]} {
  puts "Error: $first"
  exit 1
}

if {[info exists ::env(SCAN_ENABLE_FREE)]} {
  set ::scan_enable_free $::env(SCAN_ENABLE_FREE)
}

# CONSTRAINTS
# Every warning while the SDC is read is an error, chiefly the ones for a
# name that matches nothing.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$failed} {
  puts "Error: $::env(SDC): $message"
  exit 1
}
if {[regexp -line {^Warning.*$} $warnings first]} {
  puts "Error: $::env(SDC) gave warnings, the first: $first"
  exit 1
}

# SETUP
# ALLOWED_UNCONSTRAINED names endpoints that only a later stage can time, such
# as the scan outputs of a tile whose chains are not stitched yet.
if {![info exists ::env(ALLOWED_UNCONSTRAINED)]} {
  set ::env(ALLOWED_UNCONSTRAINED) {}
}
sta::redirect_string_begin
check_setup -verbose
set problems [string trim [sta::redirect_string_end]]
set allowed {}
set failed 0
set section ""
foreach line [split $problems "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    puts $line
    if {![string match "*unconstrained endpoints*" $section]} {
      set failed 1
    }
    continue
  }
  set name [string trim $line]
  set pardoned 0
  if {[string match "*unconstrained endpoints*" $section]} {
    foreach pattern $::env(ALLOWED_UNCONSTRAINED) {
      if {[string match $pattern $name]} {
        set pardoned 1
      }
    }
  }
  if {$pardoned} {
    lappend allowed $name
  } else {
    puts "  $name"
    set failed 1
  }
}
if {$failed} {
  puts "Error: check_setup found problems with $::env(SDC)"
  exit 1
}

# CROSSINGS
# Every path from a register of one clock to a register of another must be
# bounded by a set_max_delay.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} continue
    set from [all_registers -clock [get_name $launch] -clock_pins]
    set to [all_registers -clock [get_name $capture] -data_pins]
    if {![llength $from] || ![llength $to]} continue
    foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      if {![$path is_path_delay]} {
        puts "Error: [get_full_name [$path pin]] is reached from [get_name $launch] to [get_name $capture] without a set_max_delay"
        exit 1
      }
    }
  }
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "netlist $::env(NETLIST), constraints $::env(SDC), ideal clocks, no wires"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {[llength $allowed]} {
  puts $report "[llength $allowed] endpoints left unconstrained for a later stage: $allowed"
}
close $report
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -digits 1 >> $::env(REPORT)
puts [exec head -n 2 $::env(REPORT)]
