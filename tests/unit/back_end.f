-DFUNCTIONAL
rtl/warp.sv
rtl/warp_source.sv
rtl/warp_interpolate.sv
rtl/warp_output.sv
rtl/tile_cache.sv
rtl/sram_1p_256x32.sv
rtl/clock_gate.sv
tests/unit/clock_gate_cell_model.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/unit/back_end_tb.sv
