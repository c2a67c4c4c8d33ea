namespace eval scan_stitch {
  proc fail {message} {
    error "scan_stitch: $message"
  }

  proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # The clock port behind a register, through clock gates, buffers and inverters.
  proc clock_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set source [driver $net]
      if {$source eq "NULL"} break
      set inst [$source getInst]
      set cell [[$inst getMaster] getName]
      if {[string match ICG* $cell]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    fail "no clock port found behind [$flop getName]"
  }

  # The register that a register alone feeds, straight or through single
  # inverters and buffers, or NULL. Such pairs stay adjacent in a chain, so a
  # synchronizer's first stage feeds only its second and never ends a chain.
  proc successor {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} {
        return NULL
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        return NULL
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDFH* $cell]} {
        if {[[$load getMTerm] getName] eq "D" && $inst ne $flop} {
          return $inst
        }
        return NULL
      }
      if {![regexp {^(BUF|INV)} $cell]} {
        return NULL
      }
      set net [[$inst findITerm Y] getNet]
    }
    return NULL
  }

  # Runs of registers that keep their order: {x y {flop ...}} each, at their mean location.
  proc segments {flops} {
    set members {}
    foreach flop $flops {
      dict set members $flop 1
    }
    set next {}
    set follows {}
    foreach flop $flops {
      set following [successor $flop]
      if {$following ne "NULL" && [dict exists $members $following]} {
        dict set next $flop $following
        dict set follows $following 1
      }
    }
    set visited {}
    set runs {}
    # heads first, then whatever closes a loop
    foreach pass {heads rest} {
      foreach flop $flops {
        if {[dict exists $visited $flop]} continue
        if {$pass eq "heads" && [dict exists $follows $flop]} continue
        set run {}
        while {![dict exists $visited $flop]} {
          dict set visited $flop 1
          lappend run $flop
          if {![dict exists $next $flop]} break
          set flop [dict get $next $flop]
        }
        lappend runs $run
      }
    }
    set located {}
    foreach run $runs {
      set x 0
      set y 0
      foreach flop $run {
        lassign [centre [$flop getBBox]] fx fy
        incr x $fx
        incr y $fy
      }
      lappend located [list [expr {$x / [llength $run]}] [expr {$y / [llength $run]}] $run]
    }
    return $located
  }

  proc size {units} {
    set total 0
    foreach unit $units {
      incr total [llength [lindex $unit 2]]
    }
    return $total
  }

  proc extent {units axis} {
    set values [lmap unit $units {lindex $unit $axis}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  # Units split into count groups of nearly equal register counts, each cut
  # across the longer side of its region.
  proc bisect {units count} {
    if {$count == 1} {
      return [list $units]
    }
    lassign [extent $units 0] x_low x_high
    lassign [extent $units 1] y_low y_high
    set axis [expr {($x_high - $x_low) >= ($y_high - $y_low) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $units]
    set left_count [expr {$count / 2}]
    set target [expr {double([size $units]) * $left_count / $count}]
    set taken 0
    set cut 0
    foreach unit $sorted {
      set weight [llength [lindex $unit 2]]
      if {abs($taken + $weight - $target) > abs($taken - $target)} break
      incr taken $weight
      incr cut
    }
    set left [lrange $sorted 0 [expr {$cut - 1}]]
    set right [lrange $sorted $cut end]
    return [concat [bisect $left $left_count] [bisect $right [expr {$count - $left_count}]]]
  }

  # A group in serpentine order along its longer side, in an even number of
  # passes so that it starts and ends at the end nearer its scan ports.
  proc serpentine {units pin} {
    lassign [extent $units 0] x_low x_high
    lassign [extent $units 1] y_low y_high
    set along [expr {($x_high - $x_low) >= ($y_high - $y_low) ? 0 : 1}]
    set across [expr {1 - $along}]
    lassign [extent $units $along] low high
    lassign [extent $units $across] side_low side_high
    set length [expr {max(1, $high - $low)}]
    set width [expr {max(1, $side_high - $side_low)}]

    # Passes balance the run along the group against the zigzag across each pass.
    set pairs [expr {max(1, round(sqrt([size $units] * double($width) / (12.0 * $length))))}]
    set passes [expr {2 * $pairs}]
    set outward [expr {abs([lindex $pin $along] - $low) <= abs([lindex $pin $along] - $high)}]
    set near_low [expr {abs([lindex $pin $across] - $side_low) <= abs([lindex $pin $across] - $side_high)}]

    set bands [lrepeat $passes {}]
    foreach unit $units {
      set band [expr {min($passes - 1, int(double([lindex $unit $across] - $side_low) * $passes / ($width + 1)))}]
      if {!$near_low} {
        set band [expr {$passes - 1 - $band}]
      }
      lset bands $band [concat [lindex $bands $band] [list $unit]]
    }
    set order {}
    for {set band 0} {$band < $passes} {incr band} {
      set ascending [expr {($band % 2 == 0) == $outward}]
      set sorted [lsort -integer -index $along [lindex $bands $band]]
      if {!$ascending} {
        set sorted [lreverse $sorted]
      }
      foreach unit $sorted {
        lappend order {*}[lindex $unit 2]
      }
    }
    return $order
  }

  # The placement script sources this file at its top level, so the work
  # runs in a procedure and leaves none of its variables behind.
  proc stitch {} {
    set block [ord::get_db_block]
    set design [$block getName]

    # CHAIN PLAN
    # Chains by clock port. The top's tile chains 0 to 63 pass through the tiles.
    switch $design {
      riesa_tile {
        set plan [dict create clk {0 1 2 3 4 5 6 7}]
        set tiles {}
      }
      riesa_top {
        set plan [dict create clk {64 65 66 67 68 69 70} reg_clk {71}]
        set tiles {0 1 2 3 4 5 6 7}
      }
      default {
        fail "no chain plan for $design"
      }
    }

    # REGISTERS BY CLOCK
    set domains {}
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set clock [clock_of $inst]
      if {![dict exists $plan $clock]} {
        fail "[$inst getName] is clocked by $clock, which has no chain"
      }
      dict lappend domains $clock $inst
    }

    # CHAINS
    set chain_order {}
    dict for {clock chains} $plan {
      if {![dict exists $domains $clock]} {
        fail "no registers on $clock for chains $chains"
      }
      set groups [bisect [segments [dict get $domains $clock]] [llength $chains]]

      # Groups go to chains in the order of their scan_in pins, so chains do not cross.
      set by_pin {}
      foreach chain $chains {
        lassign [centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]] x y
        lappend by_pin [list $chain $x $y]
      }
      set by_pin [lsort -integer -index 2 [lsort -integer -index 1 $by_pin]]
      set by_place {}
      foreach group $groups {
        lassign [extent $group 0] x_low x_high
        lassign [extent $group 1] y_low y_high
        lappend by_place [list $group [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
      }
      set by_place [lsort -integer -index 2 [lsort -integer -index 1 $by_place]]
      foreach pin $by_pin place $by_place {
        lassign $pin chain x y
        dict set chain_order $chain [serpentine [lindex $place 0] [list $x $y]]
      }
    }

    # CONNECTIONS
    # SDFH has only QN, so each stage inverts the shifted data.
    set tie_net [$block findNet scan_tie]
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    dict for {chain flops} $chain_order {
      set input_port [$block findBTerm "scan_in\[$chain\]"]
      set output_port [$block findBTerm "scan_out\[$chain\]"]
      if {$input_port eq "NULL" || $output_port eq "NULL"} {
        fail "$design has no scan ports for chain $chain"
      }
      set previous [$input_port getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $previous
      }
      foreach flop $flops {
        set shift_input [$flop findITerm SI]
        $shift_input disconnect
        $shift_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm QN] connect $previous
        }
      }

      # The RTL ties scan_out low: the tie goes, and the last register drives the
      # port, through a buffer where its output already reaches another port.
      set old_net [$output_port getNet]
      if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
          set inst [$iterm getInst]
          $iterm disconnect
          if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        $output_port disconnect
        if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
          odb::dbNet_destroy $old_net
        }
      }
      if {[llength [$previous getBTerms]]} {
        set last [lindex $flops end]
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer\[$chain\]"]
        lassign [centre [$last getBBox]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out\[$chain\]"]
        [$buffer findITerm Y] connect $previous
      }
      $output_port connect $previous
    }

    # Every shift input must now be on a chain.
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          fail "[$inst getName] is on no chain"
        }
      }
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }

    # TILE CHAINS
    # The tiles' chains run from the top's scan_in straight to the tile and back.
    foreach tile $tiles {
      # OpenROAD keeps the netlist's escapes in instance names.
      set inst [$block findInst "g_lane\\\[$tile\\\].u_tile"]
      if {$inst eq "NULL"} {
        fail "no tile of lane $tile"
      }
      for {set chain 0} {$chain < 8} {incr chain} {
        set top_chain [expr {8 * $tile + $chain}]
        foreach {pin port} [list "scan_in\[$chain\]" "scan_in\[$top_chain\]" "scan_out\[$chain\]" "scan_out\[$top_chain\]"] {
          set net [[$inst findITerm $pin] getNet]
          if {$net eq "NULL" || $net ne [[$block findBTerm $port] getNet]} {
            fail "[$inst getName]/$pin is not joined to $port"
          }
        }
      }
    }

    # CHAIN FILE
    if {![info exists ::scan_chain_file]} {
      set ::scan_chain_file build/$design/scan_chains.txt
    }
    set file [open $::scan_chain_file w]
    puts $file "# $design scan chains, from scan_in to scan_out. Every SDFH stage inverts."
    puts $file "# Instance names are those of the netlist, without its escapes."
    puts $file "# chain\tposition\tinstance"
    foreach tile $tiles {
      for {set chain 0} {$chain < 8} {incr chain} {
        puts $file "# chain [expr {8 * $tile + $chain}] is chain $chain of g_lane\[$tile\].u_tile"
      }
    }
    dict for {chain flops} $chain_order {
      set length [llength $flops]
      puts $file "# chain $chain: $length registers, scan_out [expr {$length % 2 ? "inverted" : "not inverted"}]"
      set position 0
      foreach flop $flops {
        puts $file "$chain\t$position\t[string map {\\ {}} [$flop getName]]"
        incr position
      }
    }
    close $file

    dict for {chain flops} $chain_order {
      puts "scan chain $chain: [llength $flops] registers"
    }
  }
}

scan_stitch::stitch
