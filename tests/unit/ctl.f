-DFUNCTIONAL
rtl/reg_port.sv
rtl/regs.sv
rtl/mbist.sv
rtl/synchronizer.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
tests/unit/clock_gate_cell_model.sv
rtl/sram_1p_256x32.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/unit/ctl_tb.sv
