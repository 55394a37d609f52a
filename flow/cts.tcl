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
set clock_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    lappend clock_buffers $inst
  }
}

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
# Timing repair at the slow and fast corners
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival of the tree, so the constraints are read again
estimate_parasitics -placement
read_built_mode func
set_macro_margins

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
