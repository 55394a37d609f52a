# ----------------------------------------------------------------------
# route.tcl
# Detailed routing
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/parasitics.tcl
set load_corners $repair_corners
source flow/load.tcl

read_db $::env(FLOW_DIR)/5_1_global_route.odb
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set drc_report $::env(FLOW_DIR)/5_2_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
write_db $::env(FLOW_DIR)/5_2_route.odb

# Markers left by the router, as its report lists them
set report [open $drc_report]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $markers markers"
