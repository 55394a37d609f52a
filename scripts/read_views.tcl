# ----------------------------------------------------------------------
# read_views.tcl
# Timing views read back in the timer
# ----------------------------------------------------------------------

# The layout tool takes the thread count here, OpenSTA (the netlist step) on its command line
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}

proc fail {message} {
  puts "views check: $message"
  puts "views check: FAIL"
  exit 1
}

source [file join [file dirname [info script]] port_figures.tcl]

proc read_flat {corner} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
  read_verilog $::env(VIEWS_DIR)/$::env(DESIGN_TOP).v
  link_design $::env(DESIGN_TOP)
  read_spef $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$corner.spef
}

set step   $::env(VIEWS_CHECK_STEP)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
set top    $::env(DESIGN_TOP)

# ----------------------------------------------------------------------
# Flat figures of every budgeted port, for the model to be held to
# ----------------------------------------------------------------------

if {$step eq "flat"} {
  set work $::env(VIEWS_CHECK_DIR)
  source $work/budgets.tcl
  read_flat $corner
  read_sdc $views/${top}_${budget_mode}_$corner.sdc
  set output [open $work/flat.tcl w]
  set count 0
  foreach entry $budget_ports {
    lassign $entry name direction kind
    if {$kind ni {budget reset}} {
      continue
    }
    lassign [port_slacks $name $direction] setup hold
    if {$setup eq "" || ($kind eq "budget" && $hold eq "")} {
      fail "port $name has no timed path in the flat netlist at $corner"
    }
    puts $output [list set flat($name) [list $setup $hold]]
    incr count
  }
  close $output
  puts "flat $corner: $count ports timed in mode $budget_mode"
  exit
}

# ----------------------------------------------------------------------
# Timing model of one corner against the port budgets
# ----------------------------------------------------------------------

# The model stands alone in a plain top, clocked ideally at its pins, as the chip sees the block
proc read_model_top {lib} {
  global budget_clocks budget_ports budget_max_delay
  set work $::env(VIEWS_CHECK_DIR)
  read_liberty [lindex $::env(LIBS_$::corner) 0]
  read_liberty $lib
  read_verilog $work/top.v
  link_design ${::top}_views_top
  source $work/budgets.tcl

  foreach clock $budget_clocks {
    lassign $clock name period setup hold
    create_clock -name $name -period $period [get_ports $name]
    set_clock_uncertainty -setup $setup [get_clocks $name]
    set_clock_uncertainty -hold $hold [get_clocks $name]
  }

  foreach entry $budget_ports {
    lassign $entry name direction kind related minimum maximum group driver load
    set port [get_ports $name]
    if {$direction eq "input" && $driver ne ""} {
      set_driving_cell -lib_cell $driver $port
    }
    if {$direction eq "output"} {
      set_load $load $port
    }
    switch $kind {
      budget {
        if {$direction eq "input"} {
          set_input_delay -clock $related -max $maximum $port
          set_input_delay -clock $related -min $minimum $port
        } else {
          set_output_delay -clock $related -max $maximum $port
          set_output_delay -clock $related -min $minimum $port
        }
      }
      reset {
        foreach clock $related {
          set_input_delay -clock $clock 0.0 -add_delay $port
        }
        set_max_delay $budget_max_delay -ignore_clock_latency -from $port
        set_false_path -hold -from $port
      }
      held {
        set_case_analysis 0 $port
      }
    }
  }
}

# Figures of the written model in the plain top, for each budgeted port and clock, from which the
# views' writing aligns the model's arcs
if {$step eq "measure"} {
  read_model_top $::env(VIEWS_MODEL_LIB)
  set ports {}
  foreach entry $budget_ports {
    lassign $entry name direction kind
    if {$kind in {budget reset}} {
      lappend ports $name
    }
  }
  set count [write_port_figures $ports [lmap clock $budget_clocks {lindex $clock 0}] $::env(VIEWS_MODEL_FIGURES)]
  puts "model $corner: $count figures of ports and clocks written"
  exit
}

if {$step eq "model"} {
  read_model_top $views/${top}_$corner.lib
  source $::env(VIEWS_CHECK_DIR)/flat.tcl
  set tolerance $::env(VIEWS_MODEL_TOLERANCE)

  # Worst setup and hold slack of every port, grouped as the budgets are
  set failed 0
  array set groups {}
  foreach entry $budget_ports {
    lassign $entry name direction kind related minimum maximum group driver load
    if {$kind ni {budget reset}} {
      continue
    }
    lassign [port_slacks $name $direction] setup hold
    if {$setup eq "" || ($kind eq "budget" && $hold eq "")} {
      puts "views check: port $name has no timed path at $corner"
      incr failed
      continue
    }
    if {$setup < 0 || ($hold ne "" && $hold < 0)} {
      set hold_text [expr {$hold eq "" ? "not checked" : [format "%.3f" $hold]}]
      puts [format "views check: port %s misses its budget at %s: setup %.3f, hold %s" $name $corner $setup $hold_text]
      incr failed
    }

    # The model may be pessimistic by the tolerance, never optimistic
    if {![info exists flat($name)]} {
      puts "views check: port $name has no flat figure at $corner"
      incr failed
      continue
    }
    lassign $flat($name) flat_setup flat_hold
    foreach check {setup hold} model [list $setup $hold] reference [list $flat_setup $flat_hold] {
      if {$model eq "" && $reference eq ""} {
        continue
      }
      if {$model eq "" || $reference eq ""} {
        puts "views check: port $name has $check in only one of the model and the flat netlist at $corner"
        incr failed
        continue
      }
      set difference [expr {$model - $reference}]
      if {$difference > 0.0005 || $difference < -$tolerance - 0.0005} {
        puts [format "views check: port %s %s at %s: model %+.3f, flat %+.3f, model %s by %.3f ns" $name $check \
                $corner $model $reference [expr {$difference > 0 ? "optimistic" : "pessimistic"}] [expr {abs($difference)}]]
        incr failed
      }
    }

    set key "$group $direction $kind [join $related ,]"
    if {![info exists groups($key)]} {
      set flat_groups($key) [list $flat_setup $flat_hold]
      set groups($key) [list $setup $hold 0 $minimum $maximum]
    }
    lassign $groups($key) worst_setup worst_hold count
    if {$setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
      set worst_hold $hold
    }
    set groups($key) [list $worst_setup $worst_hold [incr count] $minimum $maximum]
    lassign $flat_groups($key) worst_flat_setup worst_flat_hold
    if {$flat_setup < $worst_flat_setup} {
      set worst_flat_setup $flat_setup
    }
    if {$flat_hold ne "" && $flat_hold < $worst_flat_hold} {
      set worst_flat_hold $flat_hold
    }
    set flat_groups($key) [list $worst_flat_setup $worst_flat_hold]
  }
  foreach key [lsort [array names groups]] {
    lassign $key group direction kind clock
    lassign $groups($key) setup hold count minimum maximum
    set window [expr {$kind eq "budget" ? "outside $minimum to $maximum ns" : "bound $budget_max_delay ns"}]
    lassign $flat_groups($key) flat_setup flat_hold
    set hold_text [expr {$hold eq "" ? "hold not checked" : [format "hold %+.3f (flat %+.3f)" $hold $flat_hold]}]
    puts [format "model %s: %-9s %-6s %-8s %3d ports, %s: setup %+.3f (flat %+.3f), %s" \
            $corner $group $direction $clock $count $window $setup $flat_setup $hold_text]
  }

  if {$failed} {
    fail "$failed ports at $corner"
  }
  puts "views check: model $corner PASS"
  exit
}

# ----------------------------------------------------------------------
# Netlist with the parasitics of one corner and the constraints of one mode
# ----------------------------------------------------------------------

if {$step eq "netlist"} {
  set mode $::env(VIEW_MODE)
  read_flat $corner

  # A driver without parasitics passes only where it drives no net
  set report_file $::env(VIEWS_CHECK_DIR)/annotation_${mode}_$corner.rpt
  report_parasitic_annotation -report_unannotated > $report_file
  set input [open $report_file]
  set lines [split [read $input] \n]
  close $input
  set floating 0
  set driving 0
  set listed 0
  foreach line $lines {
    set name [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $name -> count]} {
      set listed 1
      continue
    }
    if {[string match "Found *" $name]} {
      set listed 0
      if {![regexp {^Found 0 } $name]} {
        fail "spef $corner: $name"
      }
      continue
    }
    if {!$listed || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "spef $corner: unannotated driver $name is no pin of the netlist"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2} {
      incr floating
    } else {
      puts "views check: $name drives [get_full_name $net] without parasitics"
      incr driving
    }
  }
  if {![info exists count] || $count != $floating + $driving} {
    fail "spef $corner: the annotation report lists $floating + $driving of [expr {[info exists count] ? $count : "?"}] drivers"
  }
  puts "spef $corner: every net annotated; $floating unannotated drivers drive no net"
  if {$driving} {
    fail "spef $corner: $driving drivers of nets without parasitics"
  }

  read_sdc $views/${top}_${mode}_$corner.sdc
  if {![check_setup -unconstrained_endpoints]} {
    check_setup -verbose -unconstrained_endpoints
    fail "unconstrained endpoints in mode $mode at $corner"
  }
  # The chip must read the sign-off's figures from the handed-off netlist, parasitics and constraints
  lassign $::env(SIGNOFF_SLACK) signoff(setup) signoff(hold)
  set tolerance $::env(VIEWS_NETLIST_TOLERANCE)
  set differ 0
  foreach delay {max min} check {setup hold} {
    set path [worst_path $delay]
    if {$path eq ""} {
      fail "no $check path in mode $mode at $corner"
    }
    set slack [get_property $path slack]
    puts [format "netlist %s %s: worst %s %+.3f ns, sign-off %+.3f ns, %s to %s" $mode $corner $check $slack \
            $signoff($check) [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {abs($slack - $signoff($check)) > $tolerance} {
      puts [format "views check: %s %s %s differs from the sign-off by %+.3f ns" $mode $corner $check [expr {$slack - $signoff($check)}]]
      incr differ
    }
  }
  if {$differ} {
    fail "netlist $mode $corner off the sign-off by more than $tolerance ns"
  }
  puts "views check: netlist $mode $corner PASS"
  exit
}

fail "unknown step $step"
