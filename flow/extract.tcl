# ----------------------------------------------------------------------
# extract.tcl
# Nominal parasitics of the routed block for the hand-off
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# The platform's RC settings give the cut layers a tenth of the technology LEF's resistance, and the
# database keeps that value; extraction for the hand-off and the sign-off takes the LEF's own
proc restore_cut_resistance {} {
  set input [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  set restored {}
  foreach line [split [read $input] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      lappend restored $layer $ohms
      set cut 0
    } elseif {[regexp {^END\s} $line]} {
      set cut 0
    }
  }
  close $input
  if {![llength $restored]} {
    puts "extract: no cut layer resistance in $::env(TECH_LEF)"
    exit 1
  }
  puts "cut resistance from the LEF: $restored"
}

restore_cut_resistance
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(VIEWS_NOMINAL_SPEF)
