# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl

# One session writes the abstract and the netlist, one each corner its timing model and parasitics,
# one each corner the flat figures that the model is aligned to, and one each mode and corner its
# constraints. With several corners loaded, a model would take the slow corner's clock-to-output at the
# fast one too, and a mode's constraints would time the fast corner's clocks with slow-corner delays
set view $::env(VIEW)
if {$view in {corner flat mode}} {
  set load_corners [list $::env(VIEW_CORNER)]
}
source flow/load.tcl

# A mode's constraints are written in the sign-off's timer, the open OpenROAD, whose reference register
# for each clock is the sign-off's (the layout tool's at_mean_arrival reads the tree from its own arrival
# reports and picks another); it reads the final DEF, as the layout tool's database is of a newer schema
if {$view eq "mode"} {
  read_def $::env(FINAL_DEF)
} else {
  read_db $::env(FLOW_DIR)/6_final.odb
}
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)

# ----------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog -remove_cells $fill_cells $views/$top.v
  exit
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The nominal file of the open extraction, its capacitance scaled by corner (flow/parasitics.tcl)
source flow/parasitics.tcl

# ----------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------

if {$view eq "corner"} {
  set corner $::env(VIEW_CORNER)
  write_corner_spef $::env(VIEWS_NOMINAL_SPEF) $corner $views/${top}_$corner.spef
  read_spef $views/${top}_$corner.spef
  read_built_mode views
  report_stage views_$corner
  report_clock_latency

  # Clock-pin slew of the registers and memories, which sign-off bounds at the typical corner
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "stage views_%s: clock pin slew %.3f at %s" $corner $worst $worst_pin]
  write_timing_model -corner $corner -library_name ${top}_$corner $::env(VIEWS_WORK)/${top}_${corner}_written.lib
  exit
}

# ----------------------------------------------------------------------
# Flat figures of one corner, for the model's alignment
# ----------------------------------------------------------------------

# The handed-off functional constraints, with their drivers and the registers that the port budgets
# refer to, as the chip reads them: the worst setup and hold slack of each port against each clock,
# and each clock's mean register arrival, which the budgets count from
if {$view eq "flat"} {
  source scripts/port_figures.tcl
  source /opt/signoff/sdc.tcl
  set corner $::env(VIEW_CORNER)
  read_spef $views/${top}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $views/${top}_func_$corner.sdc
  set_propagated_clock [all_clocks]
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set ports [lmap port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name in $clocks} continue
    set name
  }]
  set count [write_port_figures $ports $clocks $::env(VIEWS_WORK)/flat_$corner.txt]
  set output [open $::env(VIEWS_WORK)/clocks_$corner.txt w]
  foreach clock $clocks {
    set mean [mean_clock_arrival $clock]
    puts $output [format "%s %.5f" $clock $mean]
    puts [format "stage views_flat_%s: clock %s mean register arrival %.3f" $corner $clock $mean]
  }
  close $output
  puts "stage views_flat_$corner: $count figures of ports and clocks"
  exit
}

# ----------------------------------------------------------------------
# Constraints of one mode at one corner
# ----------------------------------------------------------------------

# The sign-off reads the constraint files afresh at each corner, in a session of its own, so each port
# budget counts from the register nearest the clock's mean register arrival at that corner. A mode's
# constraints are written the same way, once for each corner with that corner's hand-off parasitics,
# and name that corner's register; no one register lies near the mean at all three corners at once
if {$view eq "mode"} {
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  set sdc $views/${top}_${mode}_$corner.sdc
  read_spef $views/${top}_$corner.spef
  read_built_mode $mode
  write_sdc $sdc

  # A driving cell names the cell alone, which the chip finds in its own library of the corner
  set input [open $sdc]
  set text [read $input]
  close $input
  if {[regexp -- {-library } $text]} {
    fail "$sdc names a cell library"
  }
  set output [open $sdc w]
  puts $output "# $top, mode $mode, corner $corner: for ${top}_$corner.spef and this corner's libraries alone"
  puts -nonewline $output $text
  close $output

  # Each clock's reference register and its distance from the mean register arrival at the corner
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    if {![dict size $means]} {
      continue
    }
    set pin [lindex [at_mean_arrival $name] end]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner] || ![dict exists $means $corner]} {
      fail "clock $name: reference [get_full_name $pin] has no arrival at $corner"
    }
    set mean [dict get $means $corner]
    puts [format "stage views_%s_%s: clock %s reference %s, mean register arrival %.4f ns, reference %+.2f ps from it" \
            $mode $corner $name [get_full_name $pin] [expr {1e9 * $mean}] [expr {1e12 * ([dict get $rising $name $corner] - $mean)}]]
  }

  # The derates hold early and late paths apart, which the sign-off times on chip variation with the
  # common clock path's pessimism removed; write_sdc leaves the analysis type out
  set output [open $sdc a]
  puts $output "set_operating_conditions -analysis_type on_chip_variation"
  close $output
  exit
}

fail "unknown view $view"
