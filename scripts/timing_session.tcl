# ----------------------------------------------------------------------
# timing_session.tcl
# Endpoint slacks of a final layout, one mode and corner
# ----------------------------------------------------------------------

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out    $::env(TIMING_OUT)

set load_corners [list $corner]
source flow/load.tcl

read_def $::env(TIMING_DEF)
set block [ord::get_db_block]

file mkdir $out

# A nominal extraction takes the corner's capacitance scale, as in the routed stages
set spef $::env(TIMING_SPEF)
if {$::env(TIMING_SPEF_NOMINAL)} {
  source flow/route_settings.tcl
  source flow/parasitics.tcl
  write_corner_spef $spef $corner $out/$corner.spef
  set spef $out/$corner.spef
}

# Parasitics come before the constraints, so that the port budgets' reference registers are those of
# the routed clock trees
read_spef -corner $corner $spef
read_built_mode $mode
if {$::env(TIMING_SPEF_NOMINAL)} {
  file delete $spef
}

# ----------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------

set summary [open $out/worst.txt w]
puts $summary [format "mode %s corner %s setup %.4f hold %.4f" $mode $corner [worst_slack -max] [worst_slack -min]]
close $summary

# ----------------------------------------------------------------------
# Every endpoint
# ----------------------------------------------------------------------

proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e6} {
    return "-"
  }
  return [format "%.4f" $value]
}

proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

set table [open $out/endpoints.tsv w]
puts $table "endpoint\tcell\tsetup_ns\thold_ns"
set count 0
foreach pin [sta::endpoints] {
  puts $table [join [list [get_full_name $pin] [cell_of $pin] \
                       [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]] \t]
  incr count
}
close $table
puts "timing session $mode $corner: $count endpoints"

if {!$::env(TIMING_HOLD_CELLS)} {
  exit 0
}

# ----------------------------------------------------------------------
# Hold cells and the endpoints that they pad
# ----------------------------------------------------------------------

# Delay cells are hold cells by master; the hold repair also names the buffers that it inserts holdN
proc is_hold_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_dlygate* $master] || [regexp {^hold[0-9]+$} [$inst getName]]}]
}

proc liberty_kind {master} {
  if {![info exists ::liberty_kind($master)]} {
    set cell [get_lib_cells */$master]
    if {[get_property $cell is_buffer]} {
      set ::liberty_kind($master) buffer
    } elseif {[get_property $cell is_sequential]} {
      set ::liberty_kind($master) register
    } else {
      set ::liberty_kind($master) logic
    }
  }
  return $::liberty_kind($master)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follows a net forward through buffers and delay cells to the registers, latches, memory pins and output
# ports that it reaches. A branch that meets other logic goes on through it, and its ends are marked so.
proc padded_ends {net depth via} {
  set ends {}
  if {$net eq "NULL" || [info exists ::visited([$net getName])]} {
    return $ends
  }
  set ::visited([$net getName]) 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list [$bterm getName] port $depth $via]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[$master isBlock]} {
      lappend ends [list $name memory $depth $via]
      continue
    }
    switch [liberty_kind [$master getName]] {
      buffer   { lappend ends {*}[padded_ends [output_net $inst] [expr {$depth + 1}] $via] }
      register { lappend ends [list $name register $depth $via] }
      default  { lappend ends {*}[padded_ends [output_net $inst] [expr {$depth + 1}] logic] }
    }
  }
  return $ends
}

set cells [open $out/hold_cells.tsv w]
puts $cells "cell\tmaster\tarea_um2\tendpoint\tend_kind\tcells_after\tthrough"
set padded [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  set master [[$inst getMaster] getName]
  set area [get_property [get_lib_cells */$master] area]
  array unset ::visited
  set ends [padded_ends [output_net $inst] 0 buffers]
  if {![llength $ends]} {
    set ends [list [list - none 0 -]]
  }
  foreach end $ends {
    lassign $end endpoint kind depth via
    puts $cells [join [list [string map {\\ ""} [$inst getName]] $master [format "%.4f" $area] $endpoint $kind $depth $via] \t]
    if {$kind ne "none"} {
      dict set padded $endpoint $kind
    }
  }
}
close $cells

# ----------------------------------------------------------------------
# Worst hold path to each padded endpoint
# ----------------------------------------------------------------------

# Clock arrivals carry the derates; the skew is capture less launch, before the common path's credit
proc find_end {name kind} {
  if {$kind eq "port"} {
    return [get_ports $name]
  }
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# The launch clock pin follows the startpoint in the path, which runs from the endpoint back to the clock
proc launch_arrival {path_end start} {
  if {[$start is_top_level_port]} {
    return ""
  }
  set pins [[$path_end path] pins]
  set index [lsearch -exact $pins $start]
  set clock_pin [lindex $pins [expr {$index + 1}]]
  if {$index < 0 || $clock_pin eq "" || ![get_property $clock_pin is_clock]} {
    return ""
  }
  return [get_property $clock_pin arrival_min_rise]
}

set paths [open $out/hold_paths.tsv w]
puts $paths "endpoint\thold_ns\tstartpoint\tlaunch_clock\tcapture_clock\tlaunch_arrival_ns\tcapture_arrival_ns\tskew_ns\tcrpr_ns"
dict for {endpoint kind} $padded {
  set worst ""
  foreach path_end [find_timing_paths -to [find_end $endpoint $kind] -path_delay min -group_path_count 1 \
                      -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts $paths [join [list $endpoint - - - - - - - -] \t]
    continue
  }
  set start [[$worst startpoint] pin]
  set launch [launch_arrival $worst $start]
  set capture [expr {[$worst target_clk_delay] * 1e9}]
  set launch_clock [expr {[$worst startpoint_clock] eq "NULL" ? "-" : [get_name [$worst startpoint_clock]]}]
  set capture_clock [expr {[$worst endpoint_clock] eq "NULL" ? "-" : [get_name [$worst endpoint_clock]]}]
  if {$launch eq ""} {
    set launch_text -
    set skew_text -
  } else {
    set launch_text [format "%.4f" $launch]
    set skew_text [format "%.4f" [expr {$capture - $launch}]]
  }
  puts $paths [join [list $endpoint [format "%.4f" [expr {[$worst slack] * 1e9}]] [get_full_name $start] \
                      $launch_clock $capture_clock $launch_text [format "%.4f" $capture] $skew_text \
                      [format "%.4f" [expr {[$worst crpr] * 1e9}]]] \t]
}
close $paths
puts "timing session $mode $corner: [dict size $padded] padded endpoints"
