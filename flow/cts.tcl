# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, test and reset trees, timing repair
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
set load_corners $repair_corners
source flow/load.tcl

read_db $::env(FLOW_DIR)/3_place.odb
read_mode func
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# Each clock gate at the middle of the flops that it clocks
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {![llength $xs]} continue
  set master [$inst getMaster]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2}]
  $inst setLocation $x $y
  incr gates_moved
}
detailed_placement
puts "clock gates: $gates_moved placed at the middle of their flops"

# clk_pix and clk_reg reach their registers through the test clock muxes, clk_core directly and through
# the clock gates; the memories' clock pins are sinks of the same trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -max_slew $cts_max_slew
report_cts

# ----------------------------------------------------------------------
# Buffer trees of scan_en and the resets
# ----------------------------------------------------------------------

# Design repair leaves scan_en alone under case analysis and strings the resets into long chains, so
# both are rebuilt as balanced trees: the old buffers go, the sinks are split in halves along the longer
# side until each group fits a buffer's fan-out, and each level of buffers is grouped the same way.

proc tree_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set cut [expr {$groups / 2 * $size}]
  concat [tree_groups [lrange $sorted 0 $cut-1] $size] [tree_groups [lrange $sorted $cut end] $size]
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [$box xCenter] [$box yCenter]
}

proc build_tree {root sinks name} {
  global block db tree_buffers tree_fanout
  set items [lmap iterm $sinks {concat [list $iterm] [pin_location $iterm]}]
  set level 0
  set count 0
  while {[llength $items] > $tree_fanout} {
    set master [$db findMaster [lindex $tree_buffers [expr {min($level, [llength $tree_buffers] - 1)}]]]
    set next {}
    foreach group [tree_groups $items $tree_fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master "${name}_tree_${level}_$count"]
      set net [odb::dbNet_create $block "${name}_tree_${level}_${count}_net"]
      incr count
      [$buffer findITerm X] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set items $next
    incr level
  }
  return [list $count $level]
}

proc rebuild_buffer_tree {root name} {
  global block db tree_inverter

  # Old buffers and inverters, and the sinks behind them by polarity
  set sinks(0) {}
  set sinks(1) {}
  set old_cells {}
  set nets [list $root 0]
  while {[llength $nets]} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind] && ![$inst isDoNotTouch]} {
        lappend old_cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
          }
        }
      } else {
        lappend sinks($inverted) $iterm
      }
    }
  }
  foreach iterm [concat $sinks(0) $sinks(1)] {
    $iterm disconnect
  }
  foreach inst $old_cells {
    set nets {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets [$output getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $sinks(0) {
    $iterm connect $root
  }
  lassign [build_tree $root $sinks(0) $name] count levels

  # Sinks of the complement hang on one inverter and a tree of their own
  if {[llength $sinks(1)]} {
    set master [$db findMaster $tree_inverter]
    set inverter [odb::dbInst_create $block $master "${name}_inverter"]
    set net [odb::dbNet_create $block "${name}_inverted"]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $net
    foreach iterm $sinks(1) {
      $iterm connect $net
    }
    lassign [pin_location [lindex $sinks(1) 0]] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    lassign [build_tree $net $sinks(1) ${name}_inverted] more more_levels
    incr count [expr {$more + 1}]
  }
  puts "buffer tree $name: [llength $sinks(0)] sinks, [llength $sinks(1)] inverted, [llength $old_cells] cells removed, $count buffers in $levels levels"
}

# Follows a net back through buffers to the net that their first buffer reads
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

rebuild_buffer_tree [[$block findBTerm scan_en] getNet] scan_en

# Reset nets: the roots of the set and reset pins, tie cells aside
foreach inst [$block getInsts] {
  foreach pin $reset_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict incr reset_sinks [[tree_root [$iterm getNet]] getName]
  }
}
set reset_count 0
dict for {net_name sinks} $reset_sinks {
  set net [$block findNet $net_name]
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied || $sinks < $reset_tree_least_sinks} continue
  rebuild_buffer_tree $net reset_[incr reset_count]
}

# The test inputs get a buffer at the port, ahead of their trees
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell [lindex $tree_buffers end] -net [[$block findBTerm $port] getNet] -buffer_name ${port}_port
}

# The clock gates' test enables are held constant in every mode, so repair passes their net by; a
# strong buffer drives it across the die
set gate_enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && [$net getName] ni $gate_enables} {
      lappend gate_enables [$net getName]
      insert_buffer -buffer_cell [lindex $tree_buffers end] -net $net -buffer_name clock_gate_enable
    }
  }
}

# ----------------------------------------------------------------------
# Gated nets beyond the fan-out limit
# ----------------------------------------------------------------------

# The tree builder leaves a gated net of ten flops or fewer without buffers, so a gate would drive more
# loads than the Liberty allows; such a net gets a tree of its own
set gated_trees 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $tree_fanout} continue
  lassign [build_tree $net $sinks clkbuf_gated_[incr gated_trees]] count levels
  puts "gated net [$net getName]: [llength $sinks] sinks, $count buffers in $levels levels"
}
puts "clock tree: $gated_trees gated nets buffered beyond the tree builder"

# ----------------------------------------------------------------------
# Clock buffers apart from the memories' pin registers
# ----------------------------------------------------------------------

# A trunk buffer stands where its branches meet, and one that lands over a memory or its halo is
# legalised into the nearest free rows, which are the memory's pin strip among its read and write
# registers. Every buffer that drives only other tree cells moves out of that strip, and the strong
# ones keep wider padding, so that their current spreads along more of the rails.
proc tree_buffers_of_clock {} {
  global block
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}
set clock_buffers [tree_buffers_of_clock]

proc drives_registers {inst} {
  # The tree's buffers drive X; a dummy load of the tree builder drives nothing
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl)} [$master getName]]} {
      return 1
    }
  }
  return 0
}

set dbu        [$block getDbUnitsPerMicron]
set keepout    [expr {round($clock_trunk_keepout * $dbu)}]
set halo       [expr {round($macro_halo * $dbu)}]
set pin_strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend pin_strips [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $keepout}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [expr {[$box yMin] - $keepout}] -1]
  } else {
    lappend pin_strips [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $keepout}] [expr {[$box yMax] + $keepout}] 1]
  }
}

# Moves each trunk buffer whose middle lies in a strip past the strip's outer edge, rows more rows out
proc move_trunk_buffers {rows} {
  global clock_buffers pin_strips
  set moved 0
  foreach buffer $clock_buffers {
    if {[drives_registers $buffer]} continue
    set box [$buffer getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    foreach strip $pin_strips {
      lassign $strip x_low y_low x_high y_high edge side
      if {$x < $x_low || $x >= $x_high || $y < $y_low || $y >= $y_high} continue
      set height [$box getDY]
      set new_y [expr {$side > 0 ? $edge + $rows * $height : $edge - ($rows + 1) * $height}]
      $buffer setLocation [$box xMin] $new_y
      incr moved
      break
    }
  }
  return $moved
}

set moved [move_trunk_buffers 0]
puts "clock tree: $moved trunk buffers moved out of the memories' pin strips"

foreach buffer $clock_buffers {
  set sites [dict get $clock_buffer_padding default]
  if {[dict exists $clock_buffer_padding [[$buffer getMaster] getName]]} {
    set sites [dict get $clock_buffer_padding [[$buffer getMaster] getName]]
  }
  set_placement_padding -instances $buffer -left $sites -right $sites
}

global_connect
detailed_placement

# ----------------------------------------------------------------------
# Timing of the built tree
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival of the tree, so the constraints are read again. The scan
# modes join, since the links between domains and the memories' test clock are timed only there.
estimate_parasitics -placement
set_mode func
read_built_mode func
set_macro_margins
read_scan_modes

proc sta_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Late arrival of a pin's rising edge in one scene. A scene outside the command's mode has arrivals only
# once its slack has been asked for.
proc pin_arrival {iterm scene} {
  worst_slack -max -scene $scene
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 [sta_pin $iterm]
  set text [sta::redirect_string_end]
  if {![regexp {\([^ ]+ \^\) r -?[0-9.]+:(-?[0-9.]+)} $text -> late]} {
    fail "no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] in scene $scene"
  }
  return $late
}

# Arrivals back along a clock pin's path, through buffers and muxes, for a pair that misses its bound
proc clock_path_arrivals {iterm scene} {
  set steps {}
  for {set level 0} {$level < 8} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 4 [sta_pin $driver]
    set text [sta::redirect_string_end]
    set late -
    regexp {\([^ ]+ [\^v]\) [rf] -?[0-9.]+:(-?[0-9.]+)} $text -> late
    lappend steps "[$inst getName] $late"
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm A1]
    }
    if {$input eq "NULL"} break
    set iterm $input
  }
  return [join $steps ", "]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Worst hold slack of the given pins in one scene
proc worst_hold {iterms scene} {
  set worst ""
  set pins [lmap iterm $iterms {sta_pin $iterm}]
  foreach end [find_timing_paths -to $pins -path_delay min -scene $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set scan_restitch 1
set scan_family [string range $scan_flop 0 [string last _ $scan_flop]]
source flow/stitch.tcl

# ----------------------------------------------------------------------
# Memory clocks ahead of their registers
# ----------------------------------------------------------------------

# The nets above a clock net up to its tree's root, each with the tree cell that it drives on the way
# down and whether the clock is inverted there against the first net
proc tree_ancestors {net} {
  set ancestors {}
  set inverted 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName] -> kind]} {
      return $ancestors
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
    lappend ancestors [list $net $driver $inverted]
  }
}

# A memory's clock pins on one clock form a group, with the inputs that they time. The sensor ring's
# port A has clk_pix on its functional pin and clk_core on its test pin, so its pins fall into two groups.
set memory_ports {}
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set by_clock [dict create]
  set inputs_of [dict create]
  foreach port {A B} {
    set clock_pins {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match ${port}_* $pin] || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
      if {$pin in $macro_clock_pins} {
        set clocks [lmap clock [get_property [sta_pin $iterm] clocks] {get_name $clock}]
        if {[llength $clocks]} {
          dict lappend by_clock $clocks $iterm
          lappend clock_pins $iterm
        }
      } else {
        regexp {^([AB]_(BIST_)?)} $pin -> prefix
        dict lappend inputs_of ${prefix}CLK $iterm
        lappend inputs $iterm
      }
    }
    if {[llength $clock_pins]} {
      lappend memory_ports [list $inst $port $clock_pins $inputs]
    }
  }
  dict for {clocks iterms} $by_clock {
    set timed {}
    foreach iterm $iterms {
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $inputs_of $pin]} {
        lappend timed {*}[dict get $inputs_of $pin]
      }
    }
    lappend groups [dict create inst $inst clocks $clocks pins $iterms inputs $timed cells {} \
                      leaves [lsort -unique [lmap iterm $iterms {$iterm getNet}]]]
  }
}

# Hold and setup of the memories' inputs, and setup of their reads
proc memory_figures {stage} {
  global memory_ports
  foreach entry $memory_ports {
    lassign $entry inst port clock_pins inputs
    set line [format "memory clock %s: %s port %s:" $stage [$inst getName] $port]
    foreach corner {slow fast} {
      append line [format " hold %.3f at %s," [worst_hold $inputs $corner] $corner]
    }
    set setup ""
    foreach iterm $inputs {
      set slack [get_property [sta_pin $iterm] slack_max]
      if {$slack ne "" && ($setup eq "" || $slack < $setup)} {
        set setup $slack
      }
    }
    set reads ""
    foreach iterm [$inst getITerms] {
      if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set slack [get_property [sta_pin $load] slack_max]
        if {$slack ne "" && ($reads eq "" || $slack < $reads)} {
          set reads $slack
        }
      }
    }
    puts [format "%s setup %.3f on the inputs, %s on the reads" $line $setup [expr {$reads eq "" ? "none" : [format %.3f $reads]}]]
  }
}
memory_figures before

# Hangs a group's pins on a chain of buffers from a tree net. The first buffer stands at the tree cell
# below that net, so the net gains only a short branch, and the others follow at most
# macro_clock_reach apart towards the pins, which keeps the pins' slew within the tree's.
set buffer_master [$db findMaster $macro_clock_buffer]
proc hang_group {index net place} {
  global block dbu groups buffer_master macro_clock_reach
  set group [lindex $groups $index]
  set pin_net [$block findNet clknet_memory_$index]
  set old_nets {}
  foreach cell [dict get $group cells] {
    lappend old_nets [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
  }
  foreach old_net $old_nets {
    if {$old_net ne $pin_net} {
      odb::dbNet_destroy $old_net
    }
  }
  set pins [dict get $group pins]
  if {$pin_net eq "NULL"} {
    set pin_net [odb::dbNet_create $block clknet_memory_$index]
    $pin_net setSigType CLOCK
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $pin_net
    }
  }
  lassign $place x_from y_from
  set x_to [tcl::mathop::+ {*}[lmap iterm $pins {lindex [$iterm getAvgXY] 1}]]
  set y_to [tcl::mathop::+ {*}[lmap iterm $pins {lindex [$iterm getAvgXY] 2}]]
  set x_to [expr {$x_to / [llength $pins]}]
  set y_to [expr {$y_to / [llength $pins]}]
  set count [expr {max(1, int(ceil((abs($x_to - $x_from) + abs($y_to - $y_from)) / ($macro_clock_reach * $dbu))))}]
  set cells {}
  set input $net
  for {set step 0} {$step < $count} {incr step} {
    set cell [odb::dbInst_create $block $buffer_master clkbuf_memory_${index}_$step]
    [$cell findITerm A] connect $input
    if {$step == $count - 1} {
      set output $pin_net
    } else {
      set output [odb::dbNet_create $block clknet_memory_${index}_$step]
      $output setSigType CLOCK
    }
    [$cell findITerm X] connect $output
    set x [expr {round($x_from + ($x_to - $x_from) * $step / double($count))}]
    set y [expr {round($y_from + ($y_to - $y_from) * $step / double($count))}]
    $cell setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set input $output
  }
  lset groups $index [dict replace $group cells $cells net $net]
}

# Each group starts on the net that gives its inputs the hold they lack at the slow corner, then climbs
# one net at a time while they lack hold at either corner, as far as the advance allowed
set index 0
foreach group $groups {
  set first [lindex [dict get $group pins] 0]
  set ancestors [tree_ancestors [$first getNet]]
  set candidates {}
  set level 0
  foreach ancestor $ancestors {
    incr level
    lassign $ancestor net below inverted
    if {$level >= 2 && !$inverted} {
      set box [$below getBBox]
      lappend candidates [list $net [list [$box xCenter] [$box yCenter]] $level [$below findITerm A]]
    }
  }
  if {![llength $candidates]} {
    fail "the clock pins of [[dict get $group inst] getName] on [dict get $group clocks] have no tree above them"
  }
  set old [pin_arrival $first slow]
  set stage [expr {$old - [pin_arrival [[lindex $ancestors 0 1] findITerm A] slow]}]
  set lacking [expr {$hold_margin - [worst_hold [dict get $group inputs] slow]}]
  set start [expr {[llength $candidates] - 1}]
  for {set choice 0} {$choice < [llength $candidates]} {incr choice} {
    if {$old - [pin_arrival [lindex $candidates $choice 3] slow] - $stage >= $lacking} {
      set start $choice
      break
    }
  }
  set group [dict replace $group candidates $candidates choice $start old_slow $old old_fast [pin_arrival $first fast]]
  lset groups $index $group
  hang_group $index {*}[lrange [lindex $candidates $start] 0 1]
  incr index
}

for {set round 1} {$round <= 16} {incr round} {
  estimate_parasitics -placement
  set moved 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set choice [expr {[dict get $group choice] + 1}]
    if {$choice >= [llength [dict get $group candidates]]} continue
    set inputs [dict get $group inputs]
    if {min([worst_hold $inputs slow], [worst_hold $inputs fast]) >= $hold_margin} continue
    set first [lindex [dict get $group pins] 0]
    lassign [lindex [dict get $group candidates] $choice] net place level tap
    set here [lindex [dict get $group candidates] $choice-1 3]
    set advance [expr {[dict get $group old_slow] - [pin_arrival $first slow] + [pin_arrival $here slow] - [pin_arrival $tap slow]}]
    if {$advance > $macro_clock_advance || [load_count $net] >= $tree_fanout} continue
    lset groups $index [dict replace $group choice $choice]
    hang_group $index $net $place
    incr moved
  }
  if {!$moved} break
}

# ----------------------------------------------------------------------
# The sensor ring's test clock beside its functional clock
# ----------------------------------------------------------------------

# The scan modes drive clk_core through the pixel clock mux to port A's functional pin, while its test
# pin takes clk_core from the core tree. Both must see one edge at every corner, so both start at the
# mux: the functional pin's group hangs on a clone of the mux (same inputs and select), and the test
# pin's group on a copy whose select and other input are tied to the value that selects its clk_core
# input, through the same buffers from the same place. In the scan modes both then take the same arc of
# the same cell from the same net, and each copy drives one clock buffer, which drives its four groups.
# On the mux itself the pixel tree's root added up to 40 ps to the functional side at the slow corner
# (run L3); with the groups straight on the copies their loads left 21 ps between the copies (run L6);
# and with clk_core on both of the test copy's inputs the timer took its slower unselected arc as well,
# 15 ps late (run L8).
proc group_of {iterm} {
  global groups
  set index 0
  foreach group $groups {
    if {$iterm in [dict get $group pins]} {
      return $index
    }
    incr index
  }
  return -1
}

set mux_copy ""
foreach entry $memory_ports {
  lassign $entry inst port clock_pins inputs
  if {[llength $clock_pins] < 2} continue
  foreach iterm $clock_pins {
    if {[string match *BIST* [[$iterm getMTerm] getName]]} {
      set test $iterm
    } else {
      set functional $iterm
    }
  }
  set functional_group [group_of $functional]
  set test_group [group_of $test]
  if {$functional_group == $test_group} continue

  set group [lindex $groups $functional_group]
  set top [expr {[llength [dict get $group candidates]] - 1}]
  lassign [lindex [dict get $group candidates] $top] net place level tap
  lset groups $functional_group [dict replace $group choice $top]
  if {$mux_copy eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
      }
    }
    set core_input ""
    foreach pin {A0 A1} {
      set source [[$mux findITerm $pin] getNet]
      if {[lindex [lmap clock [get_property [sta_pin [$mux findITerm $pin]] clocks] {get_name $clock}] 0] eq "clk_core"} {
        set core_input $pin
        set core_net $source
      }
    }
    if {$core_input eq "" || ![string match $clock_mux_cell [[$mux getMaster] getName]]} {
      fail "the functional clock of [$inst getName] does not come from a clock mux with a clk_core input"
    }
    set mux_copy [odb::dbInst_create $block [$mux getMaster] clkmux_memory]
    lassign [dict get $clock_mux_select $core_input] tie_cell tie_pin
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] clkmux_memory_tie]
    set tied [odb::dbNet_create $block clkmux_memory_select]
    [$tie findITerm $tie_pin] connect $tied
    [$mux_copy findITerm $core_input] connect $core_net
    foreach pin {A0 A1 S} {
      if {$pin ne $core_input} {
        [$mux_copy findITerm $pin] connect $tied
      }
    }
    set mux_clone [odb::dbInst_create $block [$mux getMaster] clkmux_memory_functional]
    foreach pin {A0 A1 S} {
      [$mux_clone findITerm $pin] connect [[$mux findITerm $pin] getNet]
    }

    # The clone would give the pixel clock's port two cells to drive, and every port needs a buffer of
    # its own ahead of any logic, so a buffer takes the port and feeds both muxes
    set pixel_input [expr {$core_input eq "A0" ? "A1" : "A0"}]
    set port_net [[$mux findITerm $pixel_input] getNet]
    set port_buffer [odb::dbInst_create $block [$db findMaster $clock_port_buffer] clkbuf_pix_port]
    set buffered [odb::dbNet_create $block clknet_pix_port]
    $buffered setSigType CLOCK
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm X] connect $buffered
    foreach cell [list $mux $mux_clone] {
      set iterm [$cell findITerm $pixel_input]
      $iterm disconnect
      $iterm connect $buffered
    }
    set box [$mux getBBox]
    set tie_box [$mux getBBox]
    foreach cell [list $tie $port_buffer] {
      $cell setLocation [$tie_box xMin] [$tie_box yMin]
      $cell setPlacementStatus PLACED
    }
    foreach {cell side} [list $mux_copy test $mux_clone functional] {
      set raw [odb::dbNet_create $block clknet_memory_${side}_mux]
      $raw setSigType CLOCK
      [$cell findITerm X] connect $raw
      set driver [odb::dbInst_create $block $buffer_master clkbuf_memory_$side]
      [$driver findITerm A] connect $raw
      set side_net($side) [odb::dbNet_create $block clknet_memory_$side]
      $side_net($side) setSigType CLOCK
      [$driver findITerm X] connect $side_net($side)
      foreach placed [list $cell $driver] {
        $placed setLocation [$box xMin] [$box yMin]
        $placed setPlacementStatus PLACED
      }
    }
    set copy_net $side_net(test)
    set clone_net $side_net(functional)
  }
  hang_group $functional_group $clone_net $place
  hang_group $test_group $copy_net $place
}

# The tree cells that drove only the moved pins go
foreach group $groups {
  foreach leaf [dict get $group leaves] {
    remove_unloaded $leaf
  }
}
set clock_buffers [tree_buffers_of_clock]
detailed_placement
estimate_parasitics -placement
foreach group $groups {
  set first [lindex [dict get $group pins] 0]
  set line [format "memory clock: %s on %s hangs on %s through %d buffers" [[dict get $group inst] getName] \
              [dict get $group clocks] [[dict get $group net] getName] [llength [dict get $group cells]]]
  foreach corner {slow fast} {
    append line [format ", %.3f ns earlier at %s" [expr {[dict get $group old_$corner] - [pin_arrival $first $corner]}] $corner]
  }
  puts $line
}
memory_figures after

# ----------------------------------------------------------------------
# Scan chains by clock net
# ----------------------------------------------------------------------

# Follows a net through link buffers and inverters to the scan input or chain output that it reaches:
# {flop INSTANCE ITERM} or {port BTERM ITERM}, ITERM being the pin on this net that leads there
proc scan_successor {net} {
  global scan_family
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $scan_family* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop $inst $iterm]
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_successor [$output getNet]]
          if {[llength $found]} {
            return [list {*}[lrange $found 0 1] $iterm]
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm $bterm]
    }
  }
  return {}
}

# Link cells of the placement's order that drive nothing once the chains are stitched again
proc remove_link_cells {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]] && ![load_count $net]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc clock_net {flop} {
  [$flop findITerm CLK] getNet
}

proc shared_links {chains} {
  set shared 0
  set links 0
  foreach members $chains {
    for {set index 1} {$index < [llength $members]} {incr index} {
      incr links
      if {[clock_net [lindex $members $index-1]] eq [clock_net [lindex $members $index]]} {
        incr shared
      }
    }
  }
  list $shared $links
}

# The chains as the placement stitched them
set heads {}
set tails {}
set old_chains {}
set old_scan_nets {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set found [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set members {}
  while {[lindex $found 0] eq "flop"} {
    set flop [lindex $found 1]
    if {![llength $members]} {
      lappend heads [[$flop findITerm SCD] getNet]
    }
    lappend members $flop
    lappend old_scan_nets [[$flop findITerm SCD] getNet]
    set found [scan_successor [[$flop findITerm Q] getNet]]
  }
  if {[lindex $found 0] ne "port" || [[lindex $found 1] getName] ne "scan_out\[$chain\]"} {
    fail "scan chain $chain does not reach scan_out\[$chain\] as placed"
  }
  lappend tails [lindex $found 2]
  lappend old_chains $members
}
lassign [shared_links $old_chains] shared_before links

# The snake of the placement, in which each clock net's flops stand together at the middle of their places
set snake [scan_flops]
set place 0
set groups [dict create]
foreach record $snake {
  lassign $record domain strip along flop
  dict lappend groups [list $domain [[clock_net $flop] getName]] [list $place $flop]
  incr place
}
set order {}
dict for {key members} $groups {
  set middle [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
  lappend order [list [lindex $key 0] $middle [lmap member $members {lindex $member 1}]]
}
set order [lsort -real -index 1 $order]
set order [lsort -integer -index 0 $order]

# The last flop of a chain is a port register, and the sign-off holds the port registers' clocks within
# 0.5 ns of their mean arrival. A chain ends only on a flop whose clock arrives within scan_chain_end_spread
# of the mean over every twentieth flop of its clock, at the slow corner, and on no flop behind a clock
# gate: the routes of the upper tree add up to 0.3 ns to these estimates, and a gated branch, three cells
# deeper than its leaf, ended 0.5 ns after the port registers' mean once routed.
set arrivals {}
set sample 0
foreach record $snake {
  set flop [lindex $record 3]
  if {$flop_clock($flop) eq $scan_chain_end_clock && [incr sample] % 20 == 0} {
    lappend arrivals [pin_arrival [$flop findITerm CLK] slow]
  }
}
set chain_end_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
proc clock_near_mean {flop} {
  global chain_end_mean scan_chain_end_spread clock_gate_cell
  set net [clock_net $flop]
  set ancestors [tree_ancestors $net]
  if {[llength $ancestors]} {
    set net [lindex $ancestors end 0]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
      return 0
    }
  }
  expr {abs([pin_arrival [$flop findITerm CLK] slow] - $chain_end_mean) <= $scan_chain_end_spread}
}
set chain_end_check clock_near_mean
puts [format "scan chain ends: %s mean arrival %.3f ns at slow over %d flops, ends within %.2f ns of it" \
  $scan_chain_end_clock $chain_end_mean [llength $arrivals] $scan_chain_end_spread]
set chains [cut_chains [concat {*}[lmap group $order {lindex $group 2}]]]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set last [connect_chain [lindex $heads $chain] $members]
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $last
  puts [format "scan chain %d: %d flops, ends on %s, clock at %.3f ns" $chain [llength $members] \
    [[lindex $members end] getName] [pin_arrival [[lindex $members end] findITerm CLK] slow]]
}
foreach net [lsort -unique $old_scan_nets] {
  remove_link_cells $net
}
lassign [shared_links $chains] shared_after links
puts "scan links: $shared_before of $links share a clock net as placed, $shared_after ordered by clock net"

# ----------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------

# A link into a later-clocked branch that would need two delay cells or more takes a latch instead,
# open while the launch clock is low, so the capture flop sees the new bit only half a period later
estimate_parasitics -placement
set lockup_master [$db findMaster $scan_lockup_cell]
set tie_master [$db findMaster $scan_lockup_tie]
set latches 0
set short_links 0
set full_nets 0
foreach members $chains {
  for {set index 1} {$index < [llength $members]} {incr index} {
    set launch [lindex $members $index-1]
    set capture [lindex $members $index]
    set scan_in [$capture findITerm SCD]
    set slack [get_property [sta_pin $scan_in] slack_min]
    if {$slack eq "" || $slack >= $hold_margin} continue
    incr short_links
    set cells 0
    set later 0
    foreach scene [sta::scenes] {
      set corner [lindex [split [$scene name] _] end]
      set slack [worst_hold [list $scan_in] [$scene name]]
      if {$slack eq "" || $slack >= $hold_margin} continue
      set cells [expr {max($cells, int(ceil(($hold_margin - $slack) / $scan_lockup_delay($corner))))}]
      if {[pin_arrival [$capture findITerm CLK] [$scene name]] > [pin_arrival [$launch findITerm CLK] [$scene name]]} {
        set later 1
      }
    }
    if {$cells < 2 || !$later} continue

    # A latch on a launch clock net at the fan-out limit would break the limit, so delay cells serve there
    if {[load_count [clock_net $launch]] >= $tree_fanout} {
      incr full_nets
      continue
    }

    set name scan_lockup_$latches
    set latch [odb::dbInst_create $block $lockup_master $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set high [odb::dbNet_create $block ${name}_high]
    set output [odb::dbNet_create $block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [clock_net $launch]
    [$latch findITerm D] connect [[$launch findITerm Q] getNet]
    [$latch findITerm Q] connect $output
    $scan_in disconnect
    $scan_in connect $output
    set from [$launch getBBox]
    set to [$capture getBBox]
    set x [expr {([$from xCenter] + [$to xCenter]) / 2}]
    set y [expr {([$from yCenter] + [$to yCenter]) / 2}]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr latches
    puts [format "scan lockup: %s from %s into %s, %d delay cells saved" $name [$launch getName] [$capture getName] $cells]
  }
}
puts "scan lockup: $latches latches, $full_nets links left to delay cells on a full launch clock net,\
      $short_links links short of the hold margin before repair"
detailed_placement

# ----------------------------------------------------------------------
# Timing repair at the slow and fast corners
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# The memories ask up to 0.9 ns of hold on their inputs, which delay cells give at a tenth of the area of buffers
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Legalization can push a moved trunk buffer back into a full strip; such buffers go further out
for {set rows 2} {$rows <= 6} {incr rows 2} {
  set moved [move_trunk_buffers $rows]
  if {!$moved} break
  detailed_placement
  puts "clock tree: $moved trunk buffers back in a pin strip after legalization, moved $rows rows further out"
}
if {[move_trunk_buffers 0]} {
  fail "trunk buffers remain in the memories' pin strips"
}
optimize_mirroring
if {[catch {check_placement -verbose} result]} {
  fail "placement is not legal: $result"
}
global_connect
check_supplies $block

# ----------------------------------------------------------------------
# Tree and timing figures
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts

# ----------------------------------------------------------------------
# Memory clock pins by port
# ----------------------------------------------------------------------

# A port's functional and test clock pins must see one edge together at each corner, since the memory
# times its read data from the functional pin alone, for a read through the test port too. The sensor
# ring's port A has clk_pix and clk_core on them, which meet only in the scan modes.
set pair_worst 0.0
set pair_failures 0
foreach entry $memory_ports {
  lassign $entry inst port clock_pins inputs
  if {[llength $clock_pins] < 2} {
    puts "memory clock pins: [$inst getName] port $port: one clock pin, [[[lindex $clock_pins 0] getMTerm] getName]"
    continue
  }
  set clock_pins [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $clock_pins]
  lassign $clock_pins functional test
  if {[string match *BIST* [[$functional getMTerm] getName]]} {
    lassign [list $test $functional] functional test
  }
  set clocks {}
  foreach iterm $clock_pins {
    lappend clocks [lmap clock [get_property [sta_pin $iterm] clocks] {get_name $clock}]
  }
  set mode ""
  if {[lindex $clocks 0] ne [lindex $clocks 1]} {
    set mode shift_
  }
  set line "memory clock pins: [$inst getName] port $port, [[$functional getMTerm] getName] and [[$test getMTerm] getName]"
  if {$mode ne ""} {
    append line " in scan shift"
  }
  foreach corner {slow fast} {
    set early [pin_arrival $functional $mode$corner]
    set late [pin_arrival $test $mode$corner]
    set difference [expr {abs($early - $late)}]
    set pair_worst [expr {max($pair_worst, $difference)}]
    append line [format ", %s %.3f and %.3f ns, %.0f ps apart" $corner $early $late [expr {1000 * $difference}]]
    if {$difference > $macro_clock_pair_skew} {
      incr pair_failures
      foreach iterm [list $functional $test] {
        puts "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $mode$corner: [clock_path_arrivals $iterm $mode$corner]"
      }
    }
  }
  puts $line
}
puts [format "stage cts: memory clock pins: worst difference %.0f ps, bound %.0f ps" [expr {1000 * $pair_worst}] \
        [expr {1000 * $macro_clock_pair_skew}]]
if {$pair_failures} {
  write_db $::env(FLOW_DIR)/4_cts_failed.odb
  fail "$pair_failures memory clock pin pairs differ by more than [expr {1000 * $macro_clock_pair_skew}] ps"
}
report_clock_skew
report_clock_skew -hold
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# Clock buffers near each memory's clock pins
set radius [expr {$clock_pin_radius * [$block getDbUnitsPerMicron]}]
set buffer_places {}
foreach buffer [$block getInsts] {
  if {[string match clkbuf* [$buffer getName]]} {
    set box [$buffer getBBox]
    lappend buffer_places [list [$box xCenter] [$box yCenter]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set near {}
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set index 0
    foreach place $buffer_places {
      if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= $radius && $index ni $near} {
        lappend near $index
      }
      incr index
    }
  }
  puts "clock buffers within $clock_pin_radius um of the clock pins of [$inst getName]: [llength $near]"
}

write_db $::env(FLOW_DIR)/4_cts.odb
