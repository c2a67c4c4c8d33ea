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
  {"port": "clk", "period_ns": 0.888, "target_ns": 0.888}
 ],
 "reset": {"port": "rst", "active": "high", "sync": true},
 "bench": null,
 "spec": "doc/plan.rst",
 "model": "model/riesa_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {"config": "flow/config.mk", "sdc": ["constraints/riesa_tile/func.sdc"]},
 "goal": {"figure": "bench_lane_coded_bits_per_cycle", "claimed": null},
 "lineage": {"kind": "own", "documents": []}
}
