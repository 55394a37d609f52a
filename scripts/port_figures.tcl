# ----------------------------------------------------------------------
# port_figures.tcl
# Worst setup and hold slack at the block's ports, in the layout tool's timer
# ----------------------------------------------------------------------

proc worst_path {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
  return [lindex $paths 0]
}

proc worst_slack {delay args} {
  set path [worst_path $delay {*}$args]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Worst setup and hold slack of the paths from an input or to an output
proc port_slacks {name direction} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  return [list [worst_slack max $side [get_ports $name]] [worst_slack min $side [get_ports $name]]]
}

# Worst setup and hold slack of each port against each clock: the clock that captures an input's
# paths or launches an output's. Writes a line 'PORT CLOCK SETUP HOLD' for every pair with a timed
# path, '-' where one check has none, and returns the count.
proc write_port_figures {ports clocks file} {
  set output [open $file w]
  set count 0
  foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    foreach clock $clocks {
      if {$direction eq "input"} {
        set between [list -from $port -to [get_clocks $clock]]
      } else {
        set between [list -from [get_clocks $clock] -to $port]
      }
      set setup [worst_slack max {*}$between]
      set hold [worst_slack min {*}$between]
      if {$setup eq "" && $hold eq ""} {
        continue
      }
      set figures [lmap slack [list $setup $hold] {expr {$slack eq "" ? "-" : [format %.4f $slack]}}]
      puts $output "$name $clock [join $figures]"
      incr count
    }
  }
  close $output
  return $count
}
