# ----------------------------------------------------------------------
# route.tcl
# Detailed routing
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
set load_corners $repair_corners
source flow/load.tcl

read_db $::env(FLOW_DIR)/5_1_global_route.odb

# The functional constraints form a mode of their own, since the scan modes join them for hold
set_mode func
read_built_mode func
set_macro_margins
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set drc_report $::env(FLOW_DIR)/5_2_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1

# Written ahead of each extraction, which drops the router's patches
write_db $::env(FLOW_DIR)/5_2_route.odb

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------

# Estimates before routing leave a few hold misses, the scan modes' among them, and loads over their
# limit on long wires: both are repaired on the extracted wires at every mode and corner, and the
# changed nets routed again. The scan modes' scenes must exist before the extraction, which annotates
# only the scenes that it finds, or their nets keep their pin loads alone.
read_scan_modes
extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
report_stage routed

remove_fillers
global_route -start_incremental
repair_design
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
write_db $::env(FLOW_DIR)/5_2_route.odb

extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
report_stage routed_repaired

# Markers left by the router, as its report lists them
set report [open $drc_report]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $markers markers"
if {[check_antennas]} {
  puts "route: antenna violations left"
}
