# ----------------------------------------------------------------------
# spares.tcl
# Islands of spare cells, placed after the first global placement
# ----------------------------------------------------------------------

# Sourced by detail_place.tcl once the cells have their global places and the repairs and port buffers
# stand, before the chains are stitched, with band_boxes(BAND) holding the bands' boxes in database
# units. Each island is one group of spare_island's cells at a site found by query: the sites lie on the
# rows, in no macro's halo, pin strip, keep-out or the channel between the bands, and are chosen so that
# every row site outside the keep-outs and every pin has an island within reach, less a margin for the
# moves of later stages.

set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($macro_halo * $dbu)}]
set strip [expr {round($spare_pin_strip * $dbu)}]
set work  $::env(FLOW_DIR)/spares
file mkdir $work

# ----------------------------------------------------------------------
# Where an island may stand
# ----------------------------------------------------------------------

# Macros with their halos, the strips in front of their pins, and the placement keep-outs
set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend excluded [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[$inst getOrient] eq "R0"} {
    lappend excluded [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $strip}] \
                           [expr {[$box xMax] + $halo}] [$box yMin]]
  } else {
    lappend excluded [list [expr {[$box xMin] - $halo}] [$box yMax] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $strip}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_orient([$box yMin]) [$row getOrient]
}
set row_bottom [tcl::mathfunc::min {*}[lmap box $rows {lindex $box 1}]]
set site_pitch [expr {round($site_width * $dbu)}]

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
      return 1
    }
  }
  return 0
}

# An island takes about spare_island_width by three rows; every corner and the middle of that footprint
# must lie on a row and outside every excluded box. Its corner lies on the row and site grid, so that
# the island's middle is where the choice puts it.
set width  [expr {round($spare_island_width * $dbu)}]
set height [expr {3 * round($row_height * $dbu)}]
set step   [expr {round($spare_site_step * $dbu)}]
set row_pitch [expr {round($row_height * $dbu)}]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    fail "spares: no cell $name in the libraries"
  }
  return $found
}

# Offsets of an island's cells from its corner: three rows from the corner up, each filled from the west
proc island_layout {masters} {
  global width row_pitch
  set offsets {}
  set row 0
  set cursor 0
  foreach master $masters {
    set cell_width [$master getWidth]
    if {$cursor + $cell_width > $width} {
      incr row
      set cursor 0
    }
    lappend offsets [list $cursor [expr {$row * $row_pitch}]]
    incr cursor $cell_width
  }
  if {$row > 2} {
    fail "spares: the island's cells need [expr {$row + 1}] rows of $::spare_island_width um"
  }
  return $offsets
}

# The island's middle is the mean of its cells' middles, as the checks take it
set island_masters [list [master $spare_tie_high] [master $spare_tie_low]]
foreach {kind cell count tie} $spare_island {
  for {set n 0} {$n < $count} {incr n} {
    lappend island_masters [master $cell]
  }
}
set sum_x 0
set sum_y 0
foreach master $island_masters offset [island_layout $island_masters] {
  lassign $offset dx dy
  incr sum_x [expr {2 * $dx + [$master getWidth]}]
  incr sum_y [expr {2 * $dy + [$master getHeight]}]
}
set middle_x [expr {round($sum_x / (2.0 * [llength $island_masters]))}]
set middle_y [expr {round($sum_y / (2.0 * [llength $island_masters]))}]

# The channel is the height of the inner tiers, between the bands, where the wires between the bands
# pass the tiers; no island stands there
set channel [list [[$block getCoreArea] xMin] [tcl::mathfunc::max {*}[lmap box $band_boxes(band_b) {lindex $box 3}]] \
                  [[$block getCoreArea] xMax] [tcl::mathfunc::min {*}[lmap box $band_boxes(band_a) {lindex $box 1}]]]
lappend excluded $channel

set sites [open $work/sites.txt w]
set site_count 0
set core [$block getCoreArea]
set column_step [expr {max(1, round($spare_site_step / $site_width)) * $site_pitch}]
set row_step [expr {max(1, round($spare_site_step / $row_height)) * $row_pitch}]
for {set x [$core xMin]} {$x + $width <= [$core xMax]} {incr x $column_step} {
  for {set y $row_bottom} {$y + $height <= [$core yMax]} {incr y $row_step} {
    set band [expr {[inside $x $y $band_boxes(band_a)] ? "band_a" : "band_b"}]
    set ok 1
    foreach {px py} [list $x $y [expr {$x + $width - 1}] $y $x [expr {$y + $height - 1}] \
                       [expr {$x + $width - 1}] [expr {$y + $height - 1}] \
                       [expr {$x + $width / 2}] [expr {$y + $height / 2}]] {
      if {![inside $px $py $rows] || [inside $px $py $excluded]} {
        set ok 0
        break
      }
    }
    if {$ok} {
      puts $sites "$band $x $y [expr {$x + $middle_x}] [expr {$y + $middle_y}]"
      incr site_count
    }
  }
}
close $sites

# Placed cells give the density around a site; a cell that global placement left over a memory or its
# halo goes to the rows beside it, so it is left out
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend memories [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set reach [expr {round(($spare_reach - $spare_reach_margin) * $dbu)}]
set cells [open $work/cells.txt w]
set cell_count 0
set over_memories 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  if {[inside $x $y $memories]} {
    incr over_memories
    continue
  }
  puts $cells "$x $y $reach [expr {[$box getDX] * [$box getDY]}]"
  incr cell_count
}

# Points to reach: each pin, taken just inside the core, where its port buffer goes, and the middles of
# every row's sites outside the keep-outs, on the site step, at each row's ends and on both sides of
# every boundary of the choice's 20 um bins, so that every site lies between two points of one bin
set points 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $step), [$core xMax] - $step)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $step), [$core yMax] - $step)}]
  puts $cells "$x $y $reach 0"
  incr points
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set bin [expr {20 * $dbu}]
foreach box $rows {
  lassign $box x_low y_low x_high y_high
  set y [expr {($y_low + $y_high) / 2}]
  set first [expr {$x_low + $site_pitch / 2}]
  set last [expr {$x_high - $site_pitch / 2}]
  set along [list $first $last]
  for {set x [expr {$first + $step}]} {$x < $last} {incr x $step} {
    lappend along $x
  }
  for {set edge [expr {($x_low / $bin + 1) * $bin}]} {$edge < $x_high} {incr edge $bin} {
    lappend along [expr {$edge - 1}] $edge
  }
  foreach x [lsort -integer -unique $along] {
    if {$x < $first || $x > $last || [inside $x $y $blockages]} continue
    puts $cells "$x $y $reach 0"
    incr points
  }
}
close $cells
puts "spares: $site_count sites, $cell_count cells, $points points of pins and row sites to reach, $over_memories cells over memories left out"

# The fewest sites, chosen greedily, that bring every point within reach; sites where the placed cells
# crowd are taken only for points that no other site reaches
if {[catch {exec python3 scripts/spare_sites.py $work/sites.txt $work/cells.txt $work/islands.txt \
               [expr {round($spare_density_window * $dbu)}] $spare_density_max $width $height} result]} {
  fail "spare sites: $result"
}
puts $result

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

# A domain's spare flops take the clock net of its reset synchronizer, which no clock gate follows, and
# its synchronized reset: the output of the test mode's multiplexer that the synchronizer's second stage
# feeds
set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_family* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} continue
  set box [$inst getBBox]
  lappend domain_flops [list [lindex $clocks 0] [$box xCenter] [$box yCenter]]
}
foreach {clock synchronizer} $spare_domain_synchronizers {
  set sources [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "$synchronizer.second_stage*"]
  if {[llength $sources] != 1} {
    fail "spares: no single second stage in $synchronizer"
  }
  set second [$block findInst [lindex $sources 0]]
  set domain_clock($clock) [[$second findITerm CLK] getNet]
  set muxes {}
  foreach iterm [[[$second findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      lappend muxes [$iterm getInst]
    }
  }
  if {[llength $muxes] != 1} {
    fail "spares: the second stage of $synchronizer feeds [llength $muxes] multiplexers, not one"
  }
  set domain_reset($clock) [[[lindex $muxes 0] findITerm X] getNet]
  puts "spares: $clock spare flops take clock [$domain_clock($clock) getName] and reset [$domain_reset($clock) getName] \
        ([$domain_reset($clock) getITermCount] pins)"
}

# The domain of the flops within spare_domain_radius of a site: clk_core, unless another domain holds at
# least spare_domain_share of them. The pixel front end and the register port are small, and a plain
# majority gave clk_core every island around them.
proc site_domain {x y} {
  global domain_flops spare_domain_radius spare_domain_share dbu
  set radius [expr {$spare_domain_radius * $dbu}]
  set votes [dict create clk_core 0]
  set total 0
  foreach flop $domain_flops {
    lassign $flop clock fx fy
    if {abs($fx - $x) + abs($fy - $y) <= $radius} {
      dict incr votes $clock
      incr total
    }
  }
  set best clk_core
  set best_votes 0
  dict for {clock count} $votes {
    if {$clock ne "clk_core" && $count > $best_votes && $count >= $spare_domain_share * $total} {
      set best $clock
      set best_votes $count
    }
  }
  return $best
}

# ----------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------

set scan_en_net [[$block findBTerm scan_en] getNet]
# Each island's domain. A domain that no island takes gets the island nearest to the middle of its flops.
set input [open $work/islands.txt]
set sites_chosen {}
foreach line [split [string trim [read $input]] \n] {
  lassign $line band x y
  lappend sites_chosen [list $x $y [site_domain [expr {$x + $width / 2}] [expr {$y + $height / 2}]]]
}
close $input
foreach {clock synchronizer} $spare_domain_synchronizers {
  if {[lsearch -index 2 $sites_chosen $clock] >= 0} continue
  set xs {}
  set ys {}
  foreach flop $domain_flops {
    if {[lindex $flop 0] eq $clock} {
      lappend xs [lindex $flop 1]
      lappend ys [lindex $flop 2]
    }
  }
  if {![llength $xs]} continue
  set mx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set my [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set nearest -1
  set distance {}
  set index 0
  foreach site $sites_chosen {
    lassign $site x y domain
    set d [expr {abs($x + $width / 2 - $mx) + abs($y + $height / 2 - $my)}]
    if {$domain eq "clk_core" && ($nearest < 0 || $d < $distance)} {
      set nearest $index
      set distance $d
    }
    incr index
  }
  lset sites_chosen $nearest 2 $clock
  puts [format "spares: island %d takes %s, %.0f um from the middle of its flops" $nearest $clock [expr {$distance / double($dbu)}]]
}

set island 0
set counts [dict create]
set spare_cells {}
foreach site $sites_chosen {
  lassign $site x y domain
  dict incr counts $domain

  # The island's ties, each on a net of its own
  set hi [odb::dbInst_create $block [master $spare_tie_high] spare_${island}_tiehi]
  set lo [odb::dbInst_create $block [master $spare_tie_low] spare_${island}_tielo]
  set hi_net [odb::dbNet_create $block spare_${island}_one]
  set lo_net [odb::dbNet_create $block spare_${island}_zero]
  [$hi findITerm L_HI] connect $hi_net
  [$lo findITerm L_LO] connect $lo_net
  set members [list $hi $lo]

  foreach {kind cell count tie} $spare_island {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [master $cell] spare_${island}_${kind}$n]
      lappend members $inst
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $domain_clock($domain)
        [$inst findITerm RESET_B] connect $domain_reset($domain)
        [$inst findITerm D] connect $lo_net
        [$inst findITerm SCE] connect $scan_en_net
        set q_net [odb::dbNet_create $block spare_${island}_${kind}${n}_q]
        [$inst findITerm Q] connect $q_net
        [$inst findITerm SCD] connect $q_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        $iterm connect [expr {$tie eq "high" ? $hi_net : $lo_net}]
      }
      $inst setDoNotTouch 1
    }
  }
  foreach tie [list $hi $lo] {
    $tie setDoNotTouch 1
  }
  $hi_net setDoNotTouch 1
  $lo_net setDoNotTouch 1

  foreach inst $members offset [island_layout [lmap inst $members {$inst getMaster}]] {
    lassign $offset dx dy
    set cell_y [expr {$y + $dy}]
    if {![info exists row_orient($cell_y)]} {
      fail "spares: island $island has no row at [expr {$cell_y / double($dbu)}] um"
    }
    $inst setOrient $row_orient($cell_y)
    $inst setLocation [expr {$x + $dx}] $cell_y
    $inst setPlacementStatus PLACED
  }
  lappend spare_cells {*}$members
  incr island
}
foreach {clock synchronizer} $spare_domain_synchronizers {
  if {![dict exists $counts $clock]} {
    fail "spares: no island takes the domain of $clock"
  }
}
set per_island 2
foreach {kind cell count tie} $spare_island {
  incr per_island $count
}
puts "spares: $island islands of $per_island cells, [expr {$island * $per_island}] cells; islands by domain: $counts"
