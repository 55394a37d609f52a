# ----------------------------------------------------------------------
# routed_repair.tcl
# Downsizing and repair on the routed wires
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/parasitics.tcl
set load_corners $repair_corners
source flow/load.tcl

read_db $::env(FLOW_DIR)/5_2_route.odb
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top

# ----------------------------------------------------------------------
# Parasitics and modes
# ----------------------------------------------------------------------

# Estimates before routing leave setup and hold misses, the scan modes' among them, and loads over their
# limit on long wires: all are repaired on the routed wires at every mode and corner, with the
# parasitics that the sign-off reads, and the changed nets routed again. The parasitics come first, so
# that the port budgets' reference registers (at_mean_arrival) are those of the routed clock trees.
write_def $::env(FLOW_DIR)/5_2_routed.def
extract_routed $::env(FLOW_DIR)/5_2_routed.def routed $repair_corners
annotate_scenes routed

# The functional constraints form a mode of their own, since the scan modes join them for hold
set_mode func
read_built_mode func
set_macro_margins
read_scan_modes_routed routed
report_stage routed

# ----------------------------------------------------------------------
# Downsizing
# ----------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Cells on paths with more setup slack than the release's goal and the guard are made smaller
repair_timing -recover_power 100 -setup_margin $downsize_setup_margin
report_stage downsized

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $routed_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
set drc_report $::env(FLOW_DIR)/5_3_repair_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
write_db $::env(FLOW_DIR)/5_3_repair.odb

# ----------------------------------------------------------------------
# Timing of the repaired layout
# ----------------------------------------------------------------------

write_def $::env(FLOW_DIR)/5_3_repaired.def
extract_routed $::env(FLOW_DIR)/5_3_repaired.def routed_repaired $repair_corners
annotate_scenes routed_repaired
report_stage routed_repaired
report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay min -group_path_count 5 -format summary
foreach name {routed routed_repaired} {
  foreach corner $repair_corners {
    file delete $::env(FLOW_DIR)/${name}_$corner.spef
  }
}
file delete $::env(FLOW_DIR)/5_2_routed.def $::env(FLOW_DIR)/5_3_repaired.def

# Markers left by the router, as its report lists them
set report [open $drc_report]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $markers markers"
if {[check_antennas]} {
  puts "route: antenna violations left"
}
