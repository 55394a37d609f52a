`verilator_config
// low sum bits fall away in the floor shifts of the lens polynomial
lint_off -rule UNUSEDSIGNAL -file "*rtl/warp_source.sv" -match "*_sum*"
// the tile banks use eight of the nine BIST address bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/tile_cache.sv" -match "*bist_address*"
// kit models
lint_off -file "*sg13g2_sram/verilog/*"
lint_off -rule DECLFILENAME -file "*tests/unit/*"
