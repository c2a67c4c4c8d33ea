foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

write_timing_model -library_name $::env(DESIGN)_synth -cell_name $::env(DESIGN) $::env(MODEL)
