# ----------------------------------------------------------------------
# final.tcl
# Final database, DEF and netlist, and routed figures
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
set load_corners $repair_corners
source flow/load.tcl

read_db $::env(FLOW_DIR)/5_2_route.odb
read_built_mode func
set block [ord::get_db_block]

# Fill and repair cells take their supplies by the grid's rules
global_connect
check_supplies $block
if {[catch {check_placement -verbose} result]} {
  fail "placement is not legal: $result"
}

# Written ahead of extraction, which drops the router's patches
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog -remove_cells $fill_cells $::env(FLOW_DIR)/6_final.v

# ----------------------------------------------------------------------
# Routed figures
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
report_stage final
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  puts "clock figures at $corner"
  report_clock_skew -corner $corner
  report_clock_skew -hold -corner $corner
  report_clock_latency -corner $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay min -group_path_count 5 -format summary
