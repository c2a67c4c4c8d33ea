set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $out_dir/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# SCAN ENABLE AND TIE
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  fail "$design has no connected scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Scan inputs are tied low until the chains are stitched after placement.
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie]
set scan_tie [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $scan_tie

# SWAP DFFHQN FOR SDFH
# SDFH has the same drive strengths and pins plus SE and SI. The instance
# keeps its name, so equivalence and the SDC still find it.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [$master getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    fail "no scan flop of the drive of [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_tie
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# CHECKS
# Every register must be a scan flop, and every clock gate and scan flop must
# take SE from scan_en.
set scan_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $cell]} {
    fail "[$inst getName] ($cell) has no scan replacement"
  }
  if {[regexp {^(SDFH|ICG)} $cell]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [$enable getName] ne [$scan_enable getName]} {
      fail "[$inst getName] ($cell) does not take SE from scan_en"
    }
  }
}
if {$scan_flops != $swapped} {
  fail "$scan_flops scan flops after swapping $swapped"
}

write_db $out_dir/2_scan.odb
write_verilog $out_dir/2_scan.v
