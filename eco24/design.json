{
 "top": "anglesite_chest",
 "files": [
  "build/eco24/src/tree/rtl/chest_pkg.sv",
  "build/eco24/src/tree/rtl/chest_engine_pkg.sv",
  "build/eco24/src/tree/rtl/chest_capture.sv",
  "build/eco24/src/tree/rtl/chest_clock_gate.sv",
  "build/eco24/src/tree/rtl/chest_correlator.sv",
  "build/eco24/src/tree/rtl/chest_engine.sv",
  "build/eco24/src/tree/rtl/chest_lane.sv",
  "build/eco24/src/tree/rtl/chest_pilot_gen.sv",
  "build/eco24/src/tree/rtl/chest_reg_if.sv",
  "build/eco24/src/tree/rtl/chest_regs.sv",
  "build/eco24/src/tree/rtl/chest_reset_core.sv",
  "build/eco24/src/tree/rtl/chest_reset_reg.sv",
  "build/eco24/src/tree/rtl/chest_rsqrt.sv",
  "build/eco24/src/tree/rtl/chest_seq.sv",
  "build/eco24/src/tree/rtl/chest_snapshot.sv",
  "build/eco24/src/tree/rtl/chest_sram_cov.sv",
  "build/eco24/src/tree/rtl/chest_sram_pilot.sv",
  "build/eco24/src/tree/rtl/chest_sram_sub.sv",
  "build/eco24/src/tree/rtl/chest_sync.sv",
  "build/eco24/src/tree/rtl/chest_wgt_out.sv",
  "build/eco24/src/tree/rtl/chest_xbar.sv",
  "build/eco24/src/tree/rtl/anglesite_chest.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.769,
   "target_ns": 0.769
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
   "build/eco24/src/tree/models/ICGx1_ASAP7_75t_R.sv",
   "build/eco24/src/tree/models/fakeram7_256x32.sv",
   "build/eco24/src/tree/models/fakeram7_128x64.sv",
   "build/eco24/src/tree/models/fakeram_256x64.sv",
   "build/eco24/src/tree/tb/chest_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco24/src/tree/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +cases=build/eco24/src/tree/tests/cases",
   "+test=backpressure +cases=build/eco24/src/tree/tests/cases",
   "+test=reset_core +cases=build/eco24/src/tree/tests/cases",
   "+test=reset_reg +cases=build/eco24/src/tree/tests/cases",
   "+test=regwrite +cases=build/eco24/src/tree/tests/cases",
   "+test=tapread +cases=build/eco24/src/tree/tests/cases",
   "+test=preamble +cases=build/eco24/src/tree/tests/cases",
   "+test=limits +cases=build/eco24/src/tree/tests/cases",
   "+test=small +cases=build/eco24/src/tree/tests/cases",
   "+test=reset_core +reg_phase_ns=0.523 +seed=2 +cases=build/eco24/src/tree/tests/cases",
   "+test=small +reg_phase_ns=3.911 +seed=3 +cases=build/eco24/src/tree/tests/cases",
   "+test=health +cases=build/eco24/src/tree/tests/cases"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/eco24/src/tree/model/chest_model.py",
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
