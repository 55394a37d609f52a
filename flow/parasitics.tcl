# ----------------------------------------------------------------------
# parasitics.tcl
# Routed parasitics as the sign-off and the hand-off read them
# ----------------------------------------------------------------------

# The layout tool's own extraction reads some 5 % more capacitance than the open extraction on the same
# DEF and takes a tenth of the LEF's cut resistance (run V3), and the sign-off scales the capacitance by
# corner. The routed stages therefore extract the routed DEF with the open extraction and the LEF's cut
# resistance (flow/extract.tcl, as the hand-off does), scale its capacitance by corner and read it into
# every scene of that corner.

# A corner's parasitics: the nominal file with its capacitance unit scaled
proc write_corner_spef {nominal corner file} {
  set input [open $nominal]
  set text [read $input]
  close $input
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::capacitance_scale($corner) PF" text]} {
    fail "$nominal has no capacitance unit of 1 PF"
  }
  set output [open $file w]
  puts -nonewline $output $text
  close $output
}

# Extracts DEF into FLOW_DIR/NAME_CORNER.spef for each corner
proc extract_routed {def name corners} {
  set nominal $::env(FLOW_DIR)/${name}_nominal.spef
  set log $::env(FLOW_DIR)/${name}_extract.log
  if {[catch {exec env FINAL_DEF=$def VIEWS_NOMINAL_SPEF=$nominal $::env(EXTRACT_TOOL) -exit -no_init \
                -threads $::env(THREADS) flow/extract.tcl > $log 2>@1} result]} {
    fail "extraction of $def failed: $result (see $log)"
  }
  foreach corner $corners {
    write_corner_spef $nominal $corner $::env(FLOW_DIR)/${name}_$corner.spef
  }
  file delete $nominal
  puts "stage $name: extracted [file tail $def] with the open extraction, corners $corners"
}

# Reads each scene's corner file; a scene is named after its corner, or MODE_CORNER
proc annotate_scenes {name {scenes {}}} {
  if {![llength $scenes]} {
    set scenes [lmap scene [sta::scenes] {$scene name}]
  }
  foreach scene $scenes {
    set corner [lindex [split $scene _] end]
    read_spef -corner $scene $::env(FLOW_DIR)/${name}_$corner.spef
  }
}

# The scan modes as read_scan_modes (flow/load.tcl) forms them, with each scene's parasitics read before
# the mode's constraints, so that the port budgets' reference registers are those of the routed trees
proc read_scan_modes_routed {name} {
  set corners [lmap scene [sta::scenes] {$scene name}]
  foreach mode {shift capture} {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::env(LIBS_$corner)
    }
    annotate_scenes $name [lmap corner $corners {string cat ${mode}_ $corner}]
    foreach sdc $::env(SDC_$mode) {
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
  }
  set_mode func
}
