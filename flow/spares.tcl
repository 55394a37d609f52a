# ----------------------------------------------------------------------
# spares.tcl
# Islands of spare cells, placed after the first global placement
# ----------------------------------------------------------------------

# Sourced by detail_place.tcl once the cells have their global places and the repairs and port buffers
# stand, before the chains are stitched, with band_boxes(BAND) holding the bands' boxes in database units. Each island is one group
# of spare_island's cells at a site found by query: the sites lie on the rows, in no macro's halo, pin
# strip, keep-out or the channel between the bands, and are chosen so that every placed cell, every pin
# and every row point outside the bands has an island within its band's reach, less a margin for
# legalization and the cells that later stages add.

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
# must lie on a row of the band and outside every excluded box
set width  [expr {round($spare_island_width * $dbu)}]
set height [expr {3 * round($row_height * $dbu)}]
set step   [expr {round($spare_site_step * $dbu)}]
# The channel is the height of the inner tiers, between the bands, where the wires between the bands
# pass the tiers; no island stands there
set channel [list [[$block getCoreArea] xMin] [tcl::mathfunc::max {*}[lmap box $band_boxes(band_b) {lindex $box 3}]] \
                  [[$block getCoreArea] xMax] [tcl::mathfunc::min {*}[lmap box $band_boxes(band_a) {lindex $box 1}]]]
lappend excluded $channel

set sites [open $work/sites.txt w]
set site_count 0
set core [$block getCoreArea]
foreach box [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] {
    lassign $box x_low y_low x_high y_high
    for {set x [expr {$x_low + $step / 2}]} {$x + $width <= $x_high} {incr x $step} {
      for {set y [expr {$y_low + $step / 2}]} {$y + $height <= $y_high} {incr y $step} {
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
          puts $sites "$band $x $y [expr {$x + $width / 2}] [expr {$y + $height / 2}]"
          incr site_count
        }
      }
    }
}
close $sites

# Every placed cell with the reach of its band: band A's inside band A's boxes, every other cell band B's.
# A cell that global placement left over a memory or its halo goes to the rows beside it, so it is left
# out here.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend memories [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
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
  set band [expr {[inside $x $y $band_boxes(band_a)] ? "band_a" : "band_b"}]
  puts $cells "$x $y [expr {round(($spare_reach($band) - $spare_reach_margin) * $dbu)}] [expr {[$box getDX] * [$box getDY]}]"
  incr cell_count
}

# Later stages put port buffers at the pins and repeaters into the channels between the bands: each pin,
# taken just inside the core, and each point of a row outside the bands on the site step is reached too
set core [$block getCoreArea]
set points 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $step), [$core xMax] - $step)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $step), [$core yMax] - $step)}]
  set band [expr {[inside $x $y $band_boxes(band_a)] ? "band_a" : "band_b"}]
  puts $cells "$x $y [expr {round(($spare_reach($band) - $spare_reach_margin) * $dbu)}] 0"
  incr points
}
foreach box $rows {
  lassign $box x_low y_low x_high y_high
  set y [expr {($y_low + $y_high) / 2}]
  for {set x [expr {$x_low + $step / 2}]} {$x < $x_high} {incr x $step} {
    if {[inside $x $y $band_boxes(band_a)] || [inside $x $y $band_boxes(band_b)] || [inside $x $y [lrange $excluded 0 end-1]]} continue
    puts $cells "$x $y [expr {round(($spare_reach(band_b) - $spare_reach_margin) * $dbu)}] 0"
    incr points
  }
}
close $cells
puts "spares: $site_count sites, $cell_count cells and $points points of pins and channels to reach, $over_memories cells over memories left out"

# The fewest sites, chosen greedily, that bring every cell within its reach; sites where the placed cells
# crowd are taken only for cells that no other site reaches
if {[catch {exec python3 scripts/spare_sites.py $work/sites.txt $work/cells.txt $work/islands.txt \
               [expr {round($spare_density_window * $dbu)}] $spare_density_max} result]} {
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

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    fail "spares: no cell $name in the libraries"
  }
  return $found
}

set scan_en_net [[$block findBTerm scan_en] getNet]
# Each island's corner on the row grid and the site grid, and its domain. A domain that no island takes
# so gets the island nearest to the middle of its flops.
set row_pitch [expr {round($row_height * $dbu)}]
set input [open $work/islands.txt]
set sites_chosen {}
foreach line [split [string trim [read $input]] \n] {
  lassign $line band x y
  set y [expr {$row_bottom + (($y - $row_bottom + $row_pitch - 1) / $row_pitch) * $row_pitch}]
  set x [expr {(($x + $site_pitch - 1) / $site_pitch) * $site_pitch}]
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

  # Three rows from the site up, each filled from the west
  set row 0
  set cursor $x
  foreach inst $members {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor + $cell_width > $x + $width} {
      incr row
      set cursor $x
    }
    set cell_y [expr {$y + $row * $row_pitch}]
    if {![info exists row_orient($cell_y)]} {
      fail "spares: island $island has no row at [expr {$cell_y / double($dbu)}] um"
    }
    $inst setOrient $row_orient($cell_y)
    $inst setLocation $cursor $cell_y
    $inst setPlacementStatus PLACED
    incr cursor $cell_width
  }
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
