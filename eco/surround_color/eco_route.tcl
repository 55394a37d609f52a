# ----------------------------------------------------------------------
# eco_route.tcl
# Fill and detailed routing of the patched layout
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
set load_corners $repair_corners
source flow/load.tcl

read_db $::env(ECO_FLOW)/7_2_repair.odb
source $::env(ECO_DIR)/eco_hold.tcl

set_mode func
read_built_mode func
set_macro_margins
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Fill goes back into the gaps that the patch left, ahead of detailed routing as in the release
filler_placement $fill_cells
global_connect
check_supplies $block
if {[catch {check_placement -verbose} result]} {
  fail "placement is not legal: $result"
}

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

# The router keeps the released wires where they still serve and routes the patch's nets along their
# guides; rerouted long nets can break the antenna rule again, so diodes and routing repeat until none
# is left
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set drc_report $::env(ECO_FLOW)/5_2_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1

foreach round {1 2 3} {
  if {![check_antennas]} break
  puts "eco route: antenna violations after round $round"
  remove_fillers
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
}

write_db $::env(ECO_FLOW)/5_2_route.odb

# ----------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------

# The estimates before routing left new scan links between neighbouring new flops 10 ps or more under
# the sign-off's hold (run E3); as in the release, hold is repaired once more on the extracted wires,
# here on the patch's nets and the relinked scan nets alone, and the changed nets are routed again.
# The flow's timer read these links 50 to 60 ps above the sign-off (run E4), so the margin is the
# release's 0.15 ns plus 0.06 ns.
set eco_hold_margin [expr {$routed_hold_margin + 0.06}]
read_scan_modes
extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
report_stage routed

source $::env(ECO_PLAN)
set new_registers [dict create]
foreach flop $eco_flops {
  dict set new_registers [string map {[ \\[ ] \\]} [lindex $flop 0]] 1
}
# Every routed cell stays where it is, new ones too, so that only the hold cells need places and wires;
# the nets that a hold cell splits lose their old wires and are routed again
set released {}
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] ne "PLACED" || [string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
  if {![string match eco_* [$inst getName]] && ![dict exists $new_registers [$inst getName]]} {
    lappend released $inst
  }
}
hold_released $released
remove_fillers
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
set split 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr split
    }
  }
}
puts "eco route: $split split nets to route again"
global_route -end_incremental
free_released $released
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
write_db $::env(ECO_FLOW)/5_2_route.odb

extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
report_stage routed_repaired

set report [open $drc_report]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $markers markers"
if {[check_antennas]} {
  puts "route: antenna violations left"
}
