-DFUNCTIONAL
rtl/calib_store.sv
rtl/sram_1p_512x64.sv
rtl/clock_gate.sv
tests/unit/clock_gate_cell_model.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/unit/calib_store_tb.sv
