# ----------------------------------------------------------------------
# load.tcl
# Libraries, database and constraints for a stage
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
# Slow corner alone, or each corner that the stage lists in load_corners
if {[info exists load_corners]} {
  define_corners {*}$load_corners
  foreach corner $load_corners {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  read_liberty $::env(CELL_LIB)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

# Reads the constraints of one mode; the make rule fails the stage on any name that matches nothing
proc read_mode {mode} {
  foreach sdc $::env(SDC_$mode) {
    read_sdc $sdc
  }
  if {![check_setup -unconstrained_endpoints]} {
    check_setup -verbose -unconstrained_endpoints
    error "unconstrained endpoints in mode $mode"
  }
}

# Stops the flow on a failed check
proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# Scan flop that replaces a plain flop: the Q-only one unless the flop's Q_N is on a net
proc scan_master_of {inst} {
  set name [[$inst getMaster] getName]
  if {$name ni $::scan_swap_masters} {
    fail "flop [$inst getName] is a $name, which has no scan flop in scan_swap_masters"
  }
  set inverted [$inst findITerm Q_N]
  if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
    return $::scan_flop_inverted
  }
  return $::scan_flop
}

# Clock gates are the one kind of sequential cell that is not a flop
proc is_plain_flop {master} {
  expr {[$master isSequential] && ![$master isBlock] && ![string match *slgcp* [$master getName]]
        && ![string match $::scan_family* [$master getName]]}
}

# Every supply pin of every instance must be on VDD or VSS as its kind asks
proc check_supplies {block} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are not on their net"
  }
}

# Figures of a stage at each loaded corner, one line each, for the run record
proc report_stage {stage} {
  set corners [lmap scene [sta::scenes] {$scene name}]
  foreach corner $corners {
    puts [format "stage %s %s: setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts [format "stage %s: electrical violations slew %d, capacitance %d, fanout %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  report_design_area
}

# Constraints of a mode once the clock tree stands: port budgets count from the tree's mean arrival
proc read_built_mode {mode} {
  set ::clock_tree_built 1
  read_mode $mode
  set_propagated_clock [all_clocks]
}

# The memories' hold checks get more margin than the registers' (flow only, not in the constraints)
proc set_macro_margins {} {
  foreach pin $::macro_clock_pins {
    set pins [get_pins -quiet *u_macro/$pin]
    if {[llength $pins]} {
      set_clock_uncertainty -setup $::macro_setup_uncertainty $pins
      set_clock_uncertainty -hold $::macro_hold_uncertainty $pins
    }
  }
}

# Scan shift and capture as modes of their own beside func, at each loaded corner, so that repairs
# see the test clock through the muxes and the tester's port budgets
proc read_scan_modes {} {
  set corners [lmap scene [sta::scenes] {$scene name}]
  foreach mode {shift capture} {
    set_mode $mode
    foreach sdc $::env(SDC_$mode) {
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::env(LIBS_$corner)
    }
  }
  set_mode func
}
