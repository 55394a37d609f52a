# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl

# One session writes the abstract and the netlist, one each corner its timing model and parasitics,
# one each corner the flat figures that the model is aligned to, and one each mode its constraints;
# with several corners loaded, a model would take the slow corner's clock-to-output at the fast one too
set view $::env(VIEW)
if {$view in {corner flat}} {
  set load_corners [list $::env(VIEW_CORNER)]
}

# A mode's constraints serve every corner: they are written with all three corners loaded, each with
# its hand-off parasitics, so that each port budget's reference register is the one nearest the mean
# arrival at every corner (run V7)
if {$view eq "mode"} {
  set load_corners {slow typ fast}
}
source flow/load.tcl

read_db $::env(FLOW_DIR)/6_final.odb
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
  read_sdc $views/${top}_func.sdc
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
# Constraints of one mode
# ----------------------------------------------------------------------

if {$view eq "mode"} {
  set mode $::env(VIEW_MODE)
  foreach corner $load_corners {
    read_spef -corner $corner $views/${top}_$corner.spef
  }
  read_built_mode $mode
  write_sdc $views/${top}_$mode.sdc

  # With several corners loaded, write_sdc names the slow corner's cell library in each driving cell,
  # which no other corner has: the driving cells name the cell alone, as a one-corner session writes
  set input [open $views/${top}_$mode.sdc]
  set text [read $input]
  close $input
  regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
  regsub -all -line {^# libraries: .*$} $text "# corners: $load_corners, each with its hand-off parasitics" text
  if {[regexp -- {-library } $text]} {
    fail "$views/${top}_$mode.sdc still names a cell library"
  }
  set output [open $views/${top}_$mode.sdc w]
  puts -nonewline $output $text
  close $output

  # Each clock's reference register and its distance from the mean register arrival at each corner
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set found [::clock_arrival::sinks $name]
    if {![dict size $found]} {
      continue
    }
    set pin [lindex [at_mean_arrival $name] end]
    set offsets {}
    foreach corner $load_corners {
      if {![dict exists $found $corner $pin]} {
        fail "clock $name: reference [get_full_name $pin] has no arrival at $corner"
      }
      set mean [::clock_arrival::mean [dict get $found $corner]]
      lappend offsets [format "%s %+.1f ps" $corner [expr {1000.0 * ([dict get $found $corner $pin] - $mean)}]]
    }
    puts "stage views_$mode: clock $name reference [get_full_name $pin], from the mean arrival [join $offsets {, }]"
  }

  # The derates hold early and late paths apart, which the sign-off times on chip variation with the
  # common clock path's pessimism removed; write_sdc leaves the analysis type out
  set output [open $views/${top}_$mode.sdc a]
  puts $output "set_operating_conditions -analysis_type on_chip_variation"
  close $output
  exit
}

fail "unknown view $view"
