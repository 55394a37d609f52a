// ============================================================================
// macro_fault.sv
// Stuck-at-one cell bound into the tile macros
// ============================================================================

`timescale 1ns/1ps

module macro_fault #(
  parameter int WORD = 173,
  parameter int BIT  = 19
) (
  input logic clock
);

  // The cell is set again on every falling edge of the macro's clock, so a
  // zero written on a rising edge never reaches the next read. The storage
  // is reached by module name because instance paths differ between the RTL
  // and the netlists.
  always @(negedge clock) begin
    if (dewarp_tb.macro_fault_on) begin
      RM_IHPSG13_1P_256x32_c2_bm_bist.i_SRAM_1P_behavioral_bm_bist.memory[WORD][BIT] = 1'b1;
    end
  end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_fault u_macro_fault (.clock(i_SRAM_1P_behavioral_bm_bist.CLK_MUX));
