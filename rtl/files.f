rtl/chest_pkg.sv
rtl/chest_engine_pkg.sv
rtl/chest_capture.sv
rtl/chest_clock_gate.sv
rtl/chest_correlator.sv
rtl/chest_engine.sv
rtl/chest_lane.sv
rtl/chest_pilot_gen.sv
rtl/chest_reg_if.sv
rtl/chest_regs.sv
rtl/chest_reset_core.sv
rtl/chest_reset_reg.sv
rtl/chest_rsqrt.sv
rtl/chest_seq.sv
rtl/chest_snapshot.sv
rtl/chest_sram_cov.sv
rtl/chest_sram_pilot.sv
rtl/chest_sram_sub.sv
rtl/chest_sync.sv
rtl/chest_wgt_out.sv
rtl/chest_xbar.sv
rtl/anglesite_chest.sv
