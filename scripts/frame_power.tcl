# ----------------------------------------------------------------------
# frame_power.tcl
# Instance power of a netlist on a simulated window
# ----------------------------------------------------------------------

proc fail {message} {
  puts "frame power: $message"
  puts "frame power: FAIL"
  exit 1
}

set out $::env(POWER_OUT)

# ----------------------------------------------------------------------
# Design, functional constraints and parasitics
# ----------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN_TOP)

# The constraints' file names are the project root's
set here [pwd]
cd $::env(POWER_ROOT)
foreach sdc $::env(SDC_func) {
  read_sdc $sdc
}
cd $here
set_propagated_clock [all_clocks]

read_spef $::env(POWER_SPEF)

# ----------------------------------------------------------------------
# Activity of the window
# ----------------------------------------------------------------------

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# An ideal clock would take 2 / period on every pin of its network, the memories' read data included
# once they are timed as combinational; without the clocks each pin keeps its measured activity
delete_clock -all

# Every signal pin of a leaf cell must carry the window's activity
set pins 0
set unannotated {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    fail "[get_full_name $inst] has no Liberty cell"
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "vcd"} {
      lappend unannotated [get_full_name $pin]
    }
  }
}
set output [open $out/unannotated.txt w]
puts $output [join $unannotated \n]
close $output
puts [format "annotated %d of %d pins" [expr {$pins - [llength $unannotated]}] $pins]
if {[llength $unannotated]} {
  fail "[llength $unannotated] pins have no activity from the window, such as [lindex $unannotated 0]"
}

# ----------------------------------------------------------------------
# Instance power and totals
# ----------------------------------------------------------------------

set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
                       {*}[sta::instance_power $inst $scene]] \t]
}
close $table

set groups {total sequential combinational clock macro pad}
set values [sta::design_power $scene]
if {[llength $values] != 4 * [llength $groups]} {
  fail "design power gives [llength $values] figures for [llength $groups] groups"
}
set totals [open $out/totals.tsv w]
puts $totals "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach group $groups {
  set index [expr {4 * [lsearch $groups $group]}]
  puts $totals [join [list $group {*}[lrange $values $index [expr {$index + 3}]]] \t]
}
close $totals

report_power -digits 4
puts [format "window power: %.3f mW" [expr {1e3 * [lindex $values 3]}]]
