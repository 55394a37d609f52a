# ----------------------------------------------------------------------
# clock_report.tcl
# Utilization, clock skew and insertion delay of a layout
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)

proc fail {message} {
  puts "clock report: FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------
# Libraries, layout and constraints
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

set layout $::env(CLOCK_REPORT_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]

foreach sdc $::env(SDC_func) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)

# Extracted where the layout is routed, else estimated from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  set spef $::env(CLOCK_REPORT_DIR)/clock_report.spef
  write_spef $spef
  read_spef $spef
  puts "parasitics: extracted from the routed layout"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, the layout has no signal wires"
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

sta::redirect_string_begin
report_design_area
set area_text [sta::redirect_string_end]
if {![regexp {Design area ([0-9.]+) um?\^2 ([0-9.]+)% utilization} $area_text -> area utilization]} {
  fail "report_design_area gave no figures: $area_text"
}
# the report rounds its percentage to an integer, so take it from the core's own area
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / ($dbu * $dbu)}]
puts [format "utilization: %.1f %% (design area %.0f um2, core area %.0f um2)" \
  [expr {100.0 * $area / $core_area}] $area $core_area]

# ----------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------

# Cells that carry a clock to its sinks; every other input on a clock net is a sink. A clock mux
# carries only its A0 input, the functional clock, so test mode's clk_core does not add the other domains.
set carrier_patterns {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_* sg13g2_mux2_* sg13g2_dlygate*}
set tree_fanout_max 32

proc is_carrier {master} {
  foreach pattern $::carrier_patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Walks a clock from its port and counts the carriers, the sinks and the widest net
proc walk_clock {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is not in the layout"
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  set carriers 0
  set sinks 0
  set widest 0
  set widest_net ""
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_carrier $master] && !([string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] ne "A0")} {
        incr carriers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
  return [list $carriers $sinks $widest $widest_net]
}

# Figures of one clock from the latency and skew reports, rise to rise
proc clock_figures {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock
  set latency_text [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $latency_text -> minimum maximum spread]} {
    fail "no latency figures for $clock: $latency_text"
  }
  sta::redirect_string_begin
  report_clock_skew -clock $clock
  set setup_text [sta::redirect_string_end]
  sta::redirect_string_begin
  report_clock_skew -hold -clock $clock
  set hold_text [sta::redirect_string_end]
  if {![regexp {([-0-9.]+) setup skew} $setup_text -> setup_skew]} {
    fail "no setup skew for $clock: $setup_text"
  }
  if {![regexp {([-0-9.]+) hold skew} $hold_text -> hold_skew]} {
    fail "no hold skew for $clock: $hold_text"
  }
  return [list $minimum $maximum $spread $setup_skew $hold_skew]
}

set problems 0
puts [format "%-10s %9s %9s %9s %9s %9s %8s %7s %8s" clock "min (ns)" "max (ns)" "spread" "setup sk" "hold sk" buffers sinks "widest"]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    fail "clock $clock has [llength $sources] sources"
  }
  set port [get_name [lindex $sources 0]]
  lassign [walk_clock $block $port] carriers sinks widest widest_net
  lassign [clock_figures $clock] minimum maximum spread setup_skew hold_skew
  puts [format "%-10s %9.3f %9.3f %9.3f %9.3f %9.3f %8d %7d %8d" $clock $minimum $maximum $spread $setup_skew $hold_skew $carriers $sinks $widest]
  if {$sinks == 0} {
    puts "clock $clock reaches no sink"
    incr problems
  }
  if {$widest > $tree_fanout_max} {
    puts "clock $clock has no tree: net $widest_net drives $widest loads"
    incr problems
  }
}

if {$problems} {
  fail "$problems clock faults"
}
puts "clock report: PASS"
