{
 "top": "anglesite_chest",
 "files": [
  "rtl/chest_pkg.sv",
  "rtl/chest_engine_pkg.sv",
  "rtl/chest_capture.sv",
  "rtl/chest_clock_gate.sv",
  "rtl/chest_correlator.sv",
  "rtl/chest_engine.sv",
  "rtl/chest_lane.sv",
  "rtl/chest_pilot_gen.sv",
  "rtl/chest_reg_if.sv",
  "rtl/chest_regs.sv",
  "rtl/chest_reset_core.sv",
  "rtl/chest_reset_reg.sv",
  "rtl/chest_rsqrt.sv",
  "rtl/chest_seq.sv",
  "rtl/chest_snapshot.sv",
  "rtl/chest_sram_cov.sv",
  "rtl/chest_sram_pilot.sv",
  "rtl/chest_sram_sub.sv",
  "rtl/chest_sync.sv",
  "rtl/chest_wgt_out.sv",
  "rtl/chest_xbar.sv",
  "rtl/anglesite_chest.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "clk_reg",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "chest_tb",
  "files": [
   "models/ICGx1_ASAP7_75t_R.sv",
   "models/fakeram7_256x32.sv",
   "models/fakeram7_128x64.sv",
   "models/fakeram_256x64.sv",
   "tb/chest_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=reset_core",
   "+test=reset_reg",
   "+test=regwrite",
   "+test=tapread",
   "+test=preamble",
   "+test=limits",
   "+test=small",
   "+test=reset_core +reg_phase_ns=0.523 +seed=2",
   "+test=small +reg_phase_ns=3.911 +seed=3"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/chest_model.py",
 "macros": [
  "fakeram7_256x32",
  "fakeram7_128x64",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "sdc/func.sdc",
   "sdc/shift.sdc"
  ]
 },
 "goal": {
  "figure": "update_cycles_margin",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}