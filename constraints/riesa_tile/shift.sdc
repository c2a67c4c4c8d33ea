# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# The flow may set scan_enable_free, because an ICG whose SE is held passes no
# edge in OpenSTA and its registers would go untimed.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # Scan shift: scan enable held high
  set_case_analysis 1 [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# The lane outputs of a south tile cross the north tile on M7 to the north
# band, about 130 um beside other crossings, which extraction gives as 2.8 kohm
# and 60 fF (run release-1). Every tile is sized for that load.
set_load 60 [get_ports {out_valid out_sof out_fail out_data[*]}]

# The crossing's own RC (about 170 ps) adds its slew on the way north, so the
# pin must stay near 100 ps for the north band to see under 320 ps. With the
# load alone repair chose BUFx4, enough for the pin but not for the far end.
set_max_transition 100 [get_ports {out_valid out_sof out_fail out_data[*]}]

# PORT BUDGETS
# half the shift period on every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 5000

set lane_inputs [get_ports {in_valid in_sof in_data[*]}]
set_input_delay {*}$outside -max $budget $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

set_input_delay {*}$outside -max $budget [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

set lane_outputs [get_ports {out_valid out_sof out_fail out_data[*]}]
set_output_delay {*}$outside -max $budget $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

set statistics [get_ports {stat_valid stat_fail stat_corrected[*] stat_iterations[*]}]
set_output_delay {*}$outside -max $budget $statistics
set_output_delay {*}$outside -min 0 $statistics

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
