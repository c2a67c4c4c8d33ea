{
 "top": "riesa_tile",
 "files": [
  "rtl/riesa_code_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/tile_input_register.sv",
  "rtl/input_assembly.sv",
  "rtl/iteration_engine.sv",
  "rtl/syndrome_unit.sv",
  "rtl/correction_counter.sv",
  "rtl/output_buffer.sv",
  "rtl/tile_control.sv",
  "rtl/riesa_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.888,
   "target_ns": 0.888
  }
 ],
 "reset": {
  "port": "rst",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "riesa_tb",
  "files": [
   "rtl/reset_control.sv",
   "rtl/lane_input_register.sv",
   "rtl/lane_output_register.sv",
   "rtl/statistic_counter.sv",
   "rtl/lane_statistics.sv",
   "rtl/register_bridge.sv",
   "rtl/register_file.sv",
   "rtl/riesa_top.sv",
   "tb/riesa_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "timescale": "1ns/1ps",
  "seconds": 30,
  "instance": "dut.g_lane[0].u_tile",
  "plusargs": [
   "+test=workload",
   "+test=converge",
   "+test=gaps",
   "+test=aborts",
   "+test=counters",
   "+test=registers",
   "+test=core_reset",
   "+test=reg_reset",
   "+test=both_resets +seed=1",
   "+test=both_resets +seed=2",
   "+test=mixed +seed=1",
   "+test=mixed +seed=2"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/riesa_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/riesa_tile/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lane_coded_bits_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
