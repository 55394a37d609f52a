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
set block [ord::get_db_block]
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

# A metal-only change with spare cells asks 1.05 ns of setup slack at every endpoint that it lengthens
# (release 2.1's target and a spare gate's 0.6 ns). The control endpoints that had it in release 3.0
# (flow/kept_endpoints.txt) keep it: their fan-in cones are held while cells are downsized, and released
# for the repairs after it.
set kept_file flow/kept_endpoints.txt
set kept_keys [dict create]
set kept_input [open $kept_file]
foreach line [split [read $kept_input] \n] {
  if {[regexp {^# bound (\S+)$} $line -> kept_bound]} continue
  if {[regexp {^([^#\s]\S*) } $line -> key]} {
    dict set kept_keys $key 1
  }
}
close $kept_input

# Registers are matched by name without the cell suffix that synthesis adds
set kept_pins {}
foreach pin [sta::endpoints] {
  regsub {\$_[A-Za-z0-9_]+(/[^/]+)$} [get_full_name $pin] {\1} key
  if {[dict exists $kept_keys $key]} {
    lappend kept_pins $pin
  }
}
if {![info exists kept_bound] || ![llength $kept_pins]} {
  fail "no bound or no endpoint of $kept_file in the layout"
}

proc report_kept {stage} {
  set worst ""
  set below 0
  foreach pin $::kept_pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < $::kept_bound} {
      incr below
      puts [format "stage %s: kept endpoint %s setup slack %.3f ns" $stage [get_full_name $pin] $slack]
    }
  }
  puts [format "stage %s: kept endpoints: %d of %d found, worst setup slack %.3f ns, %d below %.2f ns" $stage \
          [llength $::kept_pins] [dict size $::kept_keys] $worst $below $::kept_bound]
}

set kept_masters [dict create]
set kept_cells {}
foreach cell [get_fanin -to $kept_pins -flat -only_cells] {
  if {[get_property $cell is_hierarchical]} continue
  lappend kept_cells $cell
  dict set kept_masters [get_full_name $cell] [get_property $cell ref_name]
}
report_kept routed
set_dont_touch $kept_cells

# Cells on paths with more setup slack than the release's goal and the guard are made smaller
repair_timing -recover_power 100 -setup_margin $downsize_setup_margin
report_stage downsized
report_kept downsized

set kept_changed 0
dict for {name master} $kept_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    incr kept_changed
  }
}
puts "stage downsized: kept fan-in cones: [llength $kept_cells] cells held, $kept_changed changed"
if {$kept_changed} {
  fail "downsizing changed $kept_changed cells of the kept endpoints' fan-in cones"
}
unset_dont_touch $kept_cells

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# A kept endpoint can reach this stage below its bound, and holding its cone keeps it there. Its register's
# clock pin takes the constraints' setup uncertainty of 0.25 ns and the bound less the routed setup margin
# during the repairs, so that the setup repair lifts it to the bound and the hold repair leaves it there.
# A clock gate's clock pin passes the uncertainty on to the registers that it clocks, so a kept gate takes
# it only when below its bound, and those registers are then repaired to the bound as well.
set kept_clock_pins {}
foreach pin $kept_pins {
  set cell [$pin instance]
  if {[get_property $cell ref_name] eq $clock_gate_cell && [get_property $pin slack_max] >= $kept_bound} continue
  foreach cell_pin [get_pins -of_objects $cell] {
    if {[get_property $cell_pin is_clock]} {
      lappend kept_clock_pins $cell_pin
    }
  }
}
set clock_setup_uncertainty 0.25
set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + $kept_bound - $routed_setup_margin}] $kept_clock_pins

# Changed nets routed again
set drc_report $::env(FLOW_DIR)/5_3_repair_drc.rpt
proc route_changes {} {
  global fill_cells drc_report signal_layer_bottom signal_layer_top
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
  write_db $::env(FLOW_DIR)/5_3_repair.odb
}

# Loads are repaired to 5 % under their limits: the sign-off's own extraction read a buffer that this
# repair had left at its limit at 300.5 fF against 300
repair_design -cap_margin 5
repair_timing -setup -setup_margin $routed_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $routed_hold_margin
unset_clock_uncertainty -setup $kept_clock_pins
route_changes

# ----------------------------------------------------------------------
# Timing of the repaired layout
# ----------------------------------------------------------------------

write_def $::env(FLOW_DIR)/5_3_repaired.def
extract_routed $::env(FLOW_DIR)/5_3_repaired.def routed_repaired $repair_corners
annotate_scenes routed_repaired
report_stage routed_repaired
report_kept routed_repaired

# ----------------------------------------------------------------------
# Second round for kept endpoints
# ----------------------------------------------------------------------

# The repair reads the nets that it changes on estimated wires, and their detailed routes took up to 29 ps
# from kept endpoints that it had left at the bound. Those still below it are sized once more, on the
# routed wires of every other net, and the changed nets routed again.
set short_clock_pins {}
foreach pin $kept_pins {
  if {[get_property $pin slack_max] >= $kept_bound} continue
  foreach cell_pin [get_pins -of_objects [$pin instance]] {
    if {[get_property $cell_pin is_clock]} {
      lappend short_clock_pins $cell_pin
    }
  }
}
set rounds {routed routed_repaired}
if {[llength $short_clock_pins]} {
  remove_fillers
  global_route -start_incremental
  set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + $kept_bound - $routed_setup_margin}] $short_clock_pins
  repair_timing -setup -setup_margin $routed_setup_margin -sequence {size swap}
  set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + $kept_bound}] $short_clock_pins
  repair_timing -hold -hold_margin $routed_hold_margin
  unset_clock_uncertainty -setup $short_clock_pins
  route_changes

  write_def $::env(FLOW_DIR)/5_3_kept.def
  extract_routed $::env(FLOW_DIR)/5_3_kept.def routed_kept $repair_corners
  annotate_scenes routed_kept
  report_stage routed_kept
  report_kept routed_kept
  lappend rounds routed_kept
  file delete $::env(FLOW_DIR)/5_3_kept.def
}

report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay min -group_path_count 5 -format summary
foreach name $rounds {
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
