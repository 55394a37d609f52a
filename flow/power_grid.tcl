# ----------------------------------------------------------------------
# power_grid.tcl
# VDD and VSS grid, ring and macro straps
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

read_db $::env(FLOW_DIR)/2_scan.odb
read_mode func

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

# The memories bring VDD!, VDDARRAY! and VSS! on Metal4; all run on the one supply pair
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths [list $ring_width $ring_width] \
  -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_offset $ring_offset]

add_pdn_stripe -grid core_grid -layer Metal1 -width $followpin_width -followpins -extend_to_core_ring

# Metal5 straps run midway between two followpins and stay narrow, since a wider strap or one over a
# followpin leaves the followpins' via stacks no room
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset [expr {$strap_m5_offset - $strap_m5_width / 2}] -extend_to_core_ring
# TopMetal1 straps run under the chip's taps: the pitch divides a third of the die width (to the nearest
# 10 nm, so that half of it stays on the manufacturing grid), so that a VDD strap lies under each VDD tap,
# and VSS straps follow half a pitch east, under the VSS taps
set dbu        [$block getDbUnitsPerMicron]
set die_width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_left  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set tap_pitch  [expr {$die_width / 3}]
set tm1_pitch  [expr {round($tap_pitch / round($tap_pitch / $strap_tm1_pitch) / 0.01) * 0.01}]
set tm1_offset [expr {round(fmod($die_width / 6 - $supply_tap_offset - $core_left, $tm1_pitch) / 0.005) * 0.005}]
if {abs($tm1_pitch / 2 - 2 * $supply_tap_offset) > $strap_tm1_width / 4} {
  fail "TopMetal1 pitch $tm1_pitch puts VSS straps off the VSS taps"
}
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -pitch $tm1_pitch \
  -offset $tm1_offset -starts_with POWER -extend_to_core_ring

# Followpins reach TopMetal1 by via stacks, Metal5 meets TopMetal1 where they cross
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# Metal5 straps run east and west across each memory's upright Metal4 supply pins. A grid ends at its
# memory's east and west edges, and where an edge lies under a TopMetal1 strap the grid's halo reaches
# past the strap, so that the strap finds a whole Metal5 strap to join. The memories of a tier abut,
# and there the east one's grid cuts the west one's straps where its halo begins.
set strap_centers {}
foreach start [list $tm1_offset [expr {fmod($tm1_offset + $tm1_pitch / 4, $tm1_pitch)}]] {
  for {set x [expr {$core_left + $start}]} {$x < $core_left + [[$block getCoreArea] dx] / double($dbu)} \
      {set x [expr {$x + $tm1_pitch / 2}]} {
    lappend strap_centers $x
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc halo_past_strap {edge side} {
  global strap_centers strap_tm1_width macro_seam_clearance
  set reach [expr {$strap_tm1_width / 2 + $macro_seam_clearance}]
  foreach center $strap_centers {
    if {abs($edge - $center) < $reach} {
      set halo [expr {$side eq "west" ? $edge - ($center - $reach) : ($center + $reach) - $edge}]
      return [expr {round($halo / 0.005) * 0.005}]
    }
  }
  return 0.0
}
set widened 0
foreach inst $macros {
  set box  [$inst getBBox]
  lassign $macro_grid_halo halo_west halo_south halo_east halo_north
  set extra [halo_past_strap [expr {[$box xMin] / double($dbu)}] west]
  if {$extra > 0} {
    set halo_west [expr {$halo_west + $extra}]
    incr widened
  }
  set extra [halo_past_strap [expr {[$box xMax] / double($dbu)}] east]
  if {$extra > 0} {
    set halo_east [expr {$halo_east + $extra}]
    incr widened
  }
  set grid "macro_grid_[$inst getId]"
  define_pdn_grid -name $grid -voltage_domains CORE -macro \
    -instances [list "^[regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]\$"] \
    -halo [list $halo_west $halo_south $halo_east $halo_north]
  add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
puts "macro grids: [llength $macros], $widened edges under TopMetal1 straps"

pdngen

# ----------------------------------------------------------------------
# Quarter straps
# ----------------------------------------------------------------------

# A second TopMetal1 strap of each rail a quarter pitch east of the first halves the run on Metal5
# from the edge buses and the memories' grids to a strap. It joins only the Metal5 of its rail, so
# that no via stack takes tracks of the lower layers.
set tech    [ord::get_db_tech]
set metal5  [$tech findLayer Metal5]
set topmetal1 [$tech findLayer TopMetal1]
set micron  [expr {double($dbu)}]
set core    [$block getCoreArea]
set quarter_via(1000) [$block findVia via5_6_4000_1000_1_4_840_840]
set quarter_via(2000) [$block findVia via5_6_4000_2000_1_4_840_840]
set quarter_via(5000) [$block findVia via5_6_4000_5000_5_4_840_840]
foreach height {1000 2000 5000} {
  if {$quarter_via($height) eq "NULL"} {
    fail "no TopVia1 array of the grid for a Metal5 strap $height nm wide"
  }
}
set half [expr {round($strap_tm1_width / 2 * $micron)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set first [expr {$core_left + $tm1_offset + $tm1_pitch / 4 + ($net_name eq "VSS" ? $tm1_pitch / 2 : 0)}]
  set span {}
  set metal5_boxes {}
  foreach old [$net getSWires] {
    foreach box [$old getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1" && [$box getDY] > [$core dy] / 2 && $span eq ""} {
        set span [list [$box yMin] [$box yMax]]
      }
      if {$layer eq "Metal5"} {
        lappend metal5_boxes $box
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set straps 0
  set vias 0
  set skipped 0
  for {set x $first} {$x < [$core xMax] / $micron} {set x [expr {$x + $tm1_pitch}]} {
    set center [expr {round($x / 0.005) * 5}]
    odb::dbSBox_create $wire $topmetal1 [expr {$center - $half}] [lindex $span 0] [expr {$center + $half}] [lindex $span 1] STRIPE
    incr straps
    foreach box $metal5_boxes {
      if {[$box xMin] > $center - $half || [$box xMax] < $center + $half} continue
      set height [$box getDY]
      if {![info exists quarter_via($height)]} {
        incr skipped
        continue
      }
      odb::dbSBox_create $wire $quarter_via($height) $center [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
      incr vias
    }
  }
  puts "quarter straps $net_name: $straps, joined to Metal5 by $vias vias; $skipped crossings of other widths left"
}

# ----------------------------------------------------------------------
# Edge buses
# ----------------------------------------------------------------------

# Each bus meets every TopMetal1 strap of its rail by the via array of the ring's corners
set bus_via    [$block findVia via5_6_4000_5000_5_4_840_840]
if {$bus_via eq "NULL"} {
  fail "the ring's via array via5_6_4000_5000_5_4_840_840 is missing"
}
set bus_width  [expr {round($edge_bus_width * $micron)}]
set bus_gap    [expr {round($edge_bus_gap * $micron)}]
set clearance  [expr {round($edge_bus_clearance * $micron)}]
set other(VDD) VSS
set other(VSS) VDD
set outer $edge_bus_outer(south)
set bus_y(south,$outer) [expr {[$core yMin] + $clearance}]
set bus_y(south,$other($outer)) [expr {$bus_y(south,$outer) + $bus_width + $bus_gap}]
set outer $edge_bus_outer(north)
set bus_y(north,$outer) [expr {[$core yMax] - $clearance - $bus_width}]
set bus_y(north,$other($outer)) [expr {$bus_y(north,$outer) - $bus_gap - $bus_width}]

# The followpins under a bus are those of unused rows: their via stacks and pads at the other rail's
# straps would cross the bus on Metal5, so they go, and the followpins stay joined at the ring. The
# rail's own TopMetal1 vias under its bus give way to the bus's via arrays.
set margin [expr {round(0.5 * $micron)}]
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
foreach net_name {VDD VSS} {
  set removed 0
  set replaced 0
  foreach edge {south north} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box getDY] >= [$core dy] / 2 || [$box xMin] <= [$core xMin] || [$box xMax] >= [$core xMax]} continue
        set low  [expr {$bus_y($edge,$other($net_name)) - $margin}]
        set high [expr {$bus_y($edge,$other($net_name)) + $bus_width + $margin}]
        if {[$box yMax] > $low && [$box yMin] < $high} {
          odb::dbSBox_destroy $box
          incr removed
          continue
        }
        set low  [expr {$bus_y($edge,$net_name) - $margin}]
        set high [expr {$bus_y($edge,$net_name) + $bus_width + $margin}]
        if {[$box isVia] && [$box yMax] > $low && [$box yMin] < $high && "TopMetal1" in [via_layers $box]} {
          odb::dbSBox_destroy $box
          incr replaced
        }
      }
    }
  }
  puts "edge buses: $removed vias and pads of $net_name removed under the $other($net_name) buses, $replaced under its own"
}

foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set straps {}
  foreach old [$net getSWires] {
    foreach box [$old getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$core dy] / 2
          && [$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
        lappend straps [$box xCenter]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach edge {south north} {
    set bottom $bus_y($edge,$net_name)
    odb::dbSBox_create $wire $metal5 [$core xMin] $bottom [$core xMax] [expr {$bottom + $bus_width}] STRIPE
    foreach x $straps {
      odb::dbSBox_create $wire $bus_via $x [expr {$bottom + $bus_width / 2}] STRIPE
    }
  }
  puts "edge buses $net_name: [llength $straps] TopMetal1 straps joined on each edge"
}

# No shape of the other rail may reach into a bus on Metal5
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $other($net_name)] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set layers [via_layers $box]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"Metal5" ni $layers} continue
      foreach edge {south north} {
        set low  $bus_y($edge,$net_name)
        set high [expr {$low + $bus_width}]
        if {[$box yMax] > $low - $margin && [$box yMin] < $high + $margin
            && [$box xMax] > [$core xMin] && [$box xMin] < [$core xMax]} {
          fail "$other($net_name) shape at ([$box xMin] [$box yMin]) meets the $net_name bus on the $edge edge"
        }
      }
    }
  }
}

# ----------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------

check_supplies $block

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} {
    fail "the $net grid does not reach every supply pin"
  }
}

write_db $::env(FLOW_DIR)/2_grid.odb
