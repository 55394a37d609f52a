rtl/locator.sv
rtl/locator_edge.sv
rtl/locator_blend.sv
rtl/locator_divider.sv
rtl/locator_quads.sv
rtl/clock_gate.sv
tests/unit/clock_gate_cell_model.sv
tests/unit/locator_tb.sv
