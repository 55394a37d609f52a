# ----------------------------------------------------------------------
# metal5_use.tcl
# Metal5 that global routing takes over each tier and band
# ----------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(METAL5_USE_LAYOUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set pitch [expr {[[$tech findLayer Metal5] getPitch] / $dbu}]

# Tiers are the outlines of their memories, rows of equal height side by side; the bands lie between
set tiers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key "[$box yMin] [$box yMax]"
  if {[dict exists $tiers $key]} {
    lassign [dict get $tiers $key] west east
    dict set tiers $key [list [expr {min($west, [$box xMin])}] [expr {max($east, [$box xMax])}]]
  } else {
    dict set tiers $key [list [$box xMin] [$box xMax]]
  }
}
set regions {}
dict for {key span} $tiers {
  lassign $key low high
  lassign $span west east
  lappend regions [list [format "tier at y %.0f to %.0f um" [expr {$low / $dbu}] [expr {$high / $dbu}]] $west $low $east $high]
}
if {[llength $regions] == 0} {
  puts "metal5 use: FAIL, no memory in the layout"
  exit 1
}

# The strips along the north and south core edges, where the supply buses run
set core  [$block getCoreArea]
set strip [expr {round($edge_bus_height * $dbu)}]
lappend regions [list "south edge strip" [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $strip}]]
lappend regions [list "north edge strip" [$core xMin] [expr {[$core yMax] - $strip}] [$core xMax] [$core yMax]]

# Each guide box of a net covers one gcell on its layer, which takes one track across it
set used {}
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "Metal5"} continue
    incr guides
    set box [$guide getBox]
    foreach region $regions {
      lassign $region name west low east high
      set x0 [expr {max([$box xMin], $west)}]
      set x1 [expr {min([$box xMax], $east)}]
      if {$x1 <= $x0 || [$box yMax] <= $low || [$box yMin] >= $high} continue
      dict incr used $name [expr {$x1 - $x0}]
    }
  }
}
if {$guides == 0} {
  puts "metal5 use: FAIL, the layout has no global route guides"
  exit 1
}
foreach region [lsort -index 2 -integer -decreasing $regions] {
  lassign $region name west low east high
  set tracks [expr {($east - $west) / $dbu * ($high - $low) / $dbu / $pitch}]
  set length [expr {[dict exists $used $name] ? [dict get $used $name] / $dbu : 0.0}]
  puts [format "metal5 use over the %s: %.0f um of %.0f um of tracks (%.1f %%)" $name $length $tracks \
    [expr {100.0 * $length / $tracks}]]
}
