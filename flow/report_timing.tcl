# ----------------------------------------------------------------------
# report_timing.tcl
# Placed timing of one mode at the slow corner
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set mode $::env(MODE)
read_db $::env(FLOW_DIR)/3_place.odb
read_mode $mode
source $::env(RC_SETTINGS)

# Clocks are still ideal: no tree is built before placement
estimate_parasitics -placement

set report $::env(FLOW_DIR)/place_timing_$mode.rpt
puts "mode $mode, corner $::env(CORNER), ideal clocks, placement parasitics"
report_worst_slack -max
report_tns -max
report_worst_slack -min
puts "electrical violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format summary > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} >> $report
