# ----------------------------------------------------------------------
# operator_area.tcl
# One operator module mapped alone with gatesyn
# ----------------------------------------------------------------------

# Settings come from tools/operator_area.sh through the environment
set rtl    $::env(OPERATOR_RTL)
set top    $::env(OPERATOR_TOP)
set period $::env(OPERATOR_PERIOD)
set result $::env(OPERATOR_RESULT)
set_thread_count 1

read_liberty $::env(CELL_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
read_rtl -top $top $rtl

# Without a period gatesyn builds for area; with one, inputs and outputs take a fifth of it each
if {$period eq ""} {
  synthesize
} else {
  synthesize -period $period
}
report_results  > $result.results
report_estimate > $result.estimate

# ----------------------------------------------------------------------
# Area, cells and the form of each operator built whole
# ----------------------------------------------------------------------

set handle [open $result.results]
set results [read $handle]
close $handle
if {![regexp -line {^area\s+([0-9.]+)$} $results -> area] || ![regexp -line {^cells\s+([0-9]+)$} $results -> cells]} {
  error "no area or cell count in $result.results"
}

# Lines of the operator list: area, input and output times, then bits, structure and form
set handle [open $result.estimate]
set forms {}
set inside 0
foreach line [split [read $handle] "\n"] {
  if {[string match "Operators that were built whole*" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s+[0-9.]+\s+\S+\s+\S+\s+(.*)$} $line -> text]} {
    lappend forms [string trim [lindex [split $text ","] end]]
  } elseif {$inside && [string trim $line] ne ""} {
    set inside 0
  }
}
close $handle
if {$forms eq ""} {
  set forms [list "in logic"]
}

set handle [open $result w]
puts $handle [format "%.3f\t%d\t%s" $area $cells [join [lsort -unique $forms] "; "]]
close $handle
