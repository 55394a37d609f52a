# ----------------------------------------------------------------------
# final.tcl
# Final database, DEF and netlist, and routed figures
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/parasitics.tcl

# Every corner that the sign-off times, for the figures against it
set load_corners {slow typ fast}
source flow/load.tcl

read_db $::env(FLOW_DIR)/5_3_repair.odb
set block [ord::get_db_block]

# Fill and repair cells take their supplies by the grid's rules
global_connect
check_supplies $block
if {[catch {check_placement -verbose} result]} {
  fail "placement is not legal: $result"
}

write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog -remove_cells $fill_cells $::env(FLOW_DIR)/6_final.v

# ----------------------------------------------------------------------
# Routed figures
# ----------------------------------------------------------------------

# The final DEF with the sign-off's parasitics at each corner, read before the constraints so that the
# port budgets' reference registers are the sign-off's, in every mode that the sign-off times
extract_routed $::env(FLOW_DIR)/6_final.def final $load_corners
annotate_scenes final
set_mode func
read_built_mode func
read_scan_modes_routed final
report_stage final
foreach corner $load_corners {
  file delete $::env(FLOW_DIR)/final_$corner.spef
}

# A metal-only fix with spare cells adds some 0.5 to 0.6 ns to a path, so the endpoints below that
# setup slack in the functional mode, the spare cells' design point, are counted unit by unit
set spare_path_slack 0.6
set mode_total [dict create]
set mode_below [dict create]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e6} continue
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
  } elseif {[string match spare_* $name]} {
    set unit spares
  } else {
    set unit top
  }
  dict incr mode_total $unit
  if {$slack < $spare_path_slack} {
    dict incr mode_below $unit
  }
}
foreach unit [lsort [dict keys $mode_total]] {
  set below [expr {[dict exists $mode_below $unit] ? [dict get $mode_below $unit] : 0}]
  puts [format "stage final: unit %s: %d of %d timed endpoints below %.1f ns of setup slack (%.1f %%)" $unit $below \
          [dict get $mode_total $unit] $spare_path_slack [expr {100.0 * $below / [dict get $mode_total $unit]}]]
}

foreach corner $load_corners {
  puts "clock figures at $corner"
  report_clock_skew -corner $corner
  report_clock_skew -hold -corner $corner
  report_clock_latency -corner $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
# ----------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------

# Each gate's latch setup at its enable pin, timed against the gate's own early clock
set gate_report [open $::env(FLOW_DIR)/clock_gate_enables.txt w]
set gate_worst ""
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/GATE]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $gate_report [format "%-60s setup %8.3f hold %8.3f" [$inst getName] $setup $hold]
  if {$gate_worst eq "" || $setup < [lindex $gate_worst 1]} {
    set gate_worst [list [$inst getName] $setup]
  }
  incr gate_count
}
close $gate_report
if {$gate_count} {
  puts [format "stage final: clock gate enables: %d gates, worst setup slack %.3f ns at %s" $gate_count \
          [lindex $gate_worst 1] [lindex $gate_worst 0]]
}

report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay min -group_path_count 5 -format summary
