/* ======================================================================
   RM_IHPSG13_1P_256x32_c2_bm_bist_typ_no_read.lib
   Typical view whose clock pin lacks the read energy
   ====================================================================== */

library (RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C) {
  time_unit           : "1ns" ;
  voltage_unit        : "1V" ;
  capacitive_load_unit  (1,pf) ;
  internal_power  unit      : "1e-12 * J/toggle = 1 * uW/MHz" ;

  cell(RM_IHPSG13_1P_256x32_c2_bm_bist) {
    pin(A_CLK) {
      direction : input ;
      internal_power() {
        when : "A_MEN  & A_WEN  & !A_REN";
        rise_power("scalar") {
          values (33.4496);
        }
        fall_power("scalar") {
          values (0);
        }
      }
    }
  }
}
