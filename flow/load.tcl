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
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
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
