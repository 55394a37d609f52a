-DFUNCTIONAL
rtl/sensor_ring.sv
rtl/sampler.sv
rtl/calib_store.sv
rtl/value_ring.sv
rtl/sram_2p_512x32.sv
rtl/sram_1p_512x64.sv
rtl/sram_1p_512x32.sv
rtl/synchronizer.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
tests/unit/clock_gate_cell_model.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/unit/fe_tb.sv
