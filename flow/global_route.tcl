# ----------------------------------------------------------------------
# global_route.tcl
# Global routes, antenna diodes and fill cells
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
set load_corners $repair_corners
source flow/load.tcl

read_db $::env(FLOW_DIR)/4_cts.odb
read_built_mode func
set_macro_margins
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use

set block [ord::get_db_block]

# Metal1 keep-out around each memory. Its obstruction covers the whole outline, and the router spaces
# a wire from it by the plain rule (0.18 um), where the wide-line rule M1.e asks 0.22 um; the memories
# have no Metal1 pin
set metal1 [[ord::get_db_tech] findLayer Metal1]
set keepout [expr {round($macro_metal1_keepout * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
}

# The gaps between memories side by side are blocked on Metal1 to Metal4 as the memories are, since a
# slot of four tracks beside the pins overflows
set memories [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set spacing [expr {round($macro_spacing * [$block getDbUnitsPerMicron])}]
set slots 0
foreach west $memories {
  set box [$west getBBox]
  foreach east $memories {
    set beside [$east getBBox]
    set gap [expr {[$beside xMin] - [$box xMax]}]
    set bottom [expr {max([$box yMin], [$beside yMin])}]
    set top [expr {min([$box yMax], [$beside yMax])}]
    if {$gap <= 0 || $gap > $spacing || $top <= $bottom} {
      continue
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMax] $bottom [$beside xMin] $top
    }
    incr slots
  }
}
puts "memory gaps blocked: $slots"

# ----------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
foreach layer [lsort [array names route_adjustment]] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# Overflow beyond the real tracks stops the flow here, ahead of detailed routing; the report and the
# router's last overflow line show where
set congestion $::env(FLOW_DIR)/5_1_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -verbose} result]} {
  fail "global routing overflows ($result); see $congestion"
}

estimate_parasitics -global_routing
report_stage global_route

# Repair only what the routes broke, and route those nets again
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {[worst_slack -max] < 0 || [worst_slack -min] < 0 || $electrical} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_stage global_route_repaired
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_antennas

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Plain fill cells go in ahead of detailed routing; decap cells break the Metal1 spacing rule
filler_placement $fill_cells
global_connect
check_supplies $block
if {[catch {check_placement -verbose} result]} {
  fail "placement is not legal: $result"
}

# The incremental routes after repair and diodes move no other net, and leave a few gcell edges a
# track over; a last whole route, whose guides detailed routing follows, settles them. The make rule
# reads its congestion table
if {[catch {global_route -congestion_report_file $congestion -verbose} result]} {
  fail "global routing overflows ($result); see $congestion"
}
estimate_parasitics -global_routing
report_stage global_route_final

write_db $::env(FLOW_DIR)/5_1_global_route.odb
