# ----------------------------------------------------------------------
# eco_repair.tcl
# Routes and repair of the patch's new and touched nets
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
set load_corners $repair_corners
source flow/load.tcl

read_db $::env(ECO_FLOW)/7_1_patch.odb
source $::env(ECO_DIR)/eco_hold.tcl

set_mode func
read_built_mode func
set_macro_margins
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use
read_scan_modes

set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
foreach layer [lsort [array names route_adjustment]] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# ----------------------------------------------------------------------
# Global routes of the changed nets
# ----------------------------------------------------------------------

# The router's session keeps the released wires and routes only the nets that the patch changed
source $::env(ECO_PLAN)
set new_registers [dict create]
foreach flop $eco_flops {
  dict set new_registers [string map {[ \\[ ] \\]} [lindex $flop 0]] 1
}
set released {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [dict exists $new_registers [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend released $inst
  }
}
# Every net whose pins changed loses its released wires, which would otherwise keep their branches to
# pins that moved to another net, and is routed again from its pins
set changed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" || [$inst getPlacementStatus] eq "FIRM"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set changed [$iterm getNet] 1
    }
  }
}
set relinked [open $::env(ECO_FLOW)/7_1_relinked.txt]
foreach name [split [string trim [read $relinked]] "\n"] {
  dict set changed [$block findNet $name] 1
}
close $relinked
set stripped 0
foreach net [dict keys $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "eco route: wires of $stripped changed nets removed"

set result [follow_edits]
puts "eco route: patched nets routed, $result"
report_stage patched

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Released cells keep their size and place, so repair buffers and sizes only the patch's cells and
# nets; the new registers' flags and colors reach across the die
hold_released $released

# The colors and flags run across the die to up to 60 loads; strong buffers carry them in fewer
# stages, and hold repair pads with delay cells, each worth several small buffers
set_dont_use [concat $layout_dont_use sg13g2_buf_1 sg13g2_buf_2]

# The sign-off extracts the slow corner with 12 % more capacitance than the flow's estimate of a new
# route (run E3: a new branch on cal_reg_done read 357 fF against 300), so repair keeps 20 % in hand
repair_design -cap_margin 20 -slew_margin 20
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $routed_hold_margin
repair_timing -setup -setup_margin $setup_margin
free_released $released

set result [follow_edits]
puts "eco route: repair cells placed and routed, $result"
global_route -end_incremental
report_stage repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 40

foreach inst $released {
  $inst setPlacementStatus PLACED
}
write_db $::env(ECO_FLOW)/7_2_repair.odb
