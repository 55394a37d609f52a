# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, macro tiers, rows, tracks and pins
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_mode func

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# ----------------------------------------------------------------------
# Macros by tier
# ----------------------------------------------------------------------

# The bank index is the wrapper's suffix (u_bank_2) or its generate index (g_bank[2])
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_(calib_store|value_ring|sensor_ring|tile_cache)\W+(?:u_bank_|g_bank\W+)([0-3])\W} [$inst getName] -> unit bank]} {
    fail "macro [$inst getName] belongs to no tier"
  }
  set macro($unit,$bank) $inst
}

foreach tier $tier_order {
  set tier_width($tier) 0.0
  set tier_height($tier) 0.0
  set tier_low($tier) 1e9
  foreach {unit bank} $tier_macros($tier) {
    if {![info exists macro($unit,$bank)]} {
      fail "no macro for bank $bank of $unit"
    }
    set master [$macro($unit,$bank) getMaster]
    set tier_width($tier) [expr {$tier_width($tier) + [$master getWidth] / double($dbu) + $macro_spacing}]
    set tier_height($tier) [expr {max($tier_height($tier), [$master getHeight] / double($dbu))}]
    set tier_low($tier) [expr {min($tier_low($tier), [$master getHeight] / double($dbu))}]
  }
  set tier_width($tier) [expr {$tier_width($tier) - $macro_spacing}]
}
if {[array size macro] != 16} {
  fail "expected 16 macros, found [array size macro]"
}

# ----------------------------------------------------------------------
# Outline from area
# ----------------------------------------------------------------------

# Flops count at the area of the scan flop that replaces each
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}
set cell_area 0.0
set macro_area 0.0
set flops [dict create]
foreach band [array names band_units] {
  set band_area($band) 0.0
  foreach unit $band_units($band) {
    set unit_band($unit) $band
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[is_plain_flop $master]} {
    set target [scan_master_of $inst]
    set area [master_area $target]
    dict incr flops $target
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^u_(\w+)\.} [$inst getName] -> unit] && [info exists unit_band($unit)]} {
    set band_area($unit_band($unit)) [expr {$band_area($unit_band($unit)) + $area}]
  }
}
set placed_area [expr {$cell_area * (1 + $repair_allowance) + $macro_area}]
set core_area [expr {$placed_area / $core_utilization}]
puts [format "outline: cells %.0f um2 (flops as %s), macros %.0f um2, core %.0f um2 at %.0f %% utilization with %.0f %% repair" \
  $cell_area [join [lmap {master count} $flops {format "%d %s of %.2f um2" $count $master [master_area $master]}] ", "] \
  $macro_area $core_area [expr {100 * $core_utilization}] [expr {100 * $repair_allowance}]]

# The core is as wide as the aspect asks, and never narrower than the widest tier with the west gap and
# the crossing gap
set widest_tier [tcl::mathfunc::max {*}[lmap tier $tier_order {set tier_width($tier)}]]
set tier_row_width [expr {$widest_tier + $inner_tier_west_gap + $crossing_gap}]
set aspect_width [expr {sqrt($core_area * $core_aspect_target)}]
if {$tier_row_width > $aspect_width} {
  set core_width [snap $tier_row_width $site_width]
  puts [format "outline: width %.2f um set by the tier row with both crossing gaps (tier %.2f, west gap %.2f, crossing gap %.2f um), wider than the %.2f um of core aspect %.2f" \
    $core_width $widest_tier $inner_tier_west_gap $crossing_gap $aspect_width $core_aspect_target]
} else {
  set core_width [snap $aspect_width $site_width]
  puts [format "outline: width %.2f um set by core aspect %.2f, wider than the tier row with both crossing gaps (%.2f um)" \
    $core_width $core_aspect_target $tier_row_width]
}
set core_height [snap [expr {$core_area / $core_width}] $row_height]

# A netlist too small for the tiers' width is held to the die aspect limit and falls below the utilization
set die_height_least [expr {($core_width + 2 * $core_margin_x) / $die_aspect_max}]
if {$core_height + 2 * $core_margin_y < $die_height_least} {
  set core_height [snap [expr {$die_height_least - 2 * $core_margin_y}] $row_height]
  puts [format "outline: height raised to %.2f um to hold the die aspect at %.2f" $core_height $die_aspect_max]
}
if {$core_width_fixed > 0 && $core_height_fixed > 0} {
  puts [format "outline: core fixed at %.2f x %.2f um in place of the derived %.2f x %.2f um" \
    $core_width_fixed $core_height_fixed $core_width $core_height]
  set core_width $core_width_fixed
  set core_height $core_height_fixed
}
set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts [format "outline: core %.2f x %.2f um (%d rows), aspect %.3f; die %.2f x %.2f um, aspect %.3f (at most %.2f); utilization %.3f with repair" \
  $core_width $core_height [expr {round($core_height / $row_height)}] [expr {$core_width / $core_height}] \
  $die_width $die_height [expr {$die_width / $die_height}] $die_aspect_max [expr {$placed_area / ($core_width * $core_height)}]]
if {$die_width / $die_height > $die_aspect_max + 1e-6} {
  fail [format "die aspect %.3f above %.2f" [expr {$die_width / $die_height}] $die_aspect_max]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
  -site $site_name

# ----------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------

# One grid for Metal1 to Metal5 on the cells' pitches, 0.48 across and 0.42 up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top

# ----------------------------------------------------------------------
# Tier heights
# ----------------------------------------------------------------------

set core_left   $core_margin_x
set core_bottom $core_margin_y
set core_right  [expr {$core_margin_x + $core_width}]
set core_top    [expr {$core_margin_y + $core_height}]

set free_height [expr {$core_height - 2 * $outer_tier_inset - $tier_height(n_outer) - $tier_height(n_inner) \
                       - $tier_height(s_inner) - $tier_height(s_outer) - $inner_tier_seam}]

# The bands share the free height as their units share the cell area
set band_a_share [expr {$band_area(band_a) / ($band_area(band_a) + $band_area(band_b))}]
set band_a [expr {$band_a_share * $free_height}]
set band_b [expr {$free_height - $band_a}]
if {$band_a < 50 || $band_b < 50} {
  fail "bands too low for the tiers: A $band_a um, B $band_b um"
}
puts [format "bands: A %.1f um, B %.1f um high, %.0f%% of the unit area in A" $band_a $band_b [expr {100 * $band_a_share}]]

# Tier edges: the outer tiers' outer edges and the shared edge of the inner tiers
set s_outer_bottom [expr {$core_bottom + $outer_tier_inset}]
set inner_edge     [snap [expr {$s_outer_bottom + $tier_height(s_outer) + $band_b + $tier_height(s_inner)}] $row_height]
set n_outer_top    [expr {$core_top - $outer_tier_inset}]
set n_inner_bottom [expr {$inner_edge + $inner_tier_seam}]

# ----------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------

foreach tier $tier_order {
  set x $core_left
  if {$tier in {n_inner s_inner}} {
    set x [expr {$core_left + $inner_tier_west_gap}]
  }
  if {$tier eq "s_outer" && $s_outer_align eq "east"} {
    set x [expr {$core_right - $tier_width($tier)}]
  }
  foreach {unit bank} $tier_macros($tier) {
    set inst $macro($unit,$bank)
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    switch $tier {
      n_outer { set y [expr {$n_outer_top - $height}] }
      n_inner { set y $n_inner_bottom }
      s_inner { set y [expr {$inner_edge - $height}] }
      s_outer { set y $s_outer_bottom }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $tier_orient($tier) -exact
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo]
    set x [expr {$x + $width + $macro_spacing}]
  }
}

# ----------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------

set macros [lmap key [array names macro] {set macro($key)}]
set core_box [lmap value [list $core_left $core_bottom $core_right $core_top] {expr {round($value * $dbu)}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  lassign $core_box left bottom right top
  if {[$box xMin] < $left || [$box yMin] < $bottom || [$box xMax] > $right || [$box yMax] > $top} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
    set spacing [expr {round($macro_spacing * $dbu)}]
    if {[$box xMin] < [$obox xMax] + $spacing && [$obox xMin] < [$box xMax] + $spacing
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] stand less than $macro_spacing um apart"
    }
  }
}

# Rows stop a halo short of every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Keep-outs beside the outer tiers
# ----------------------------------------------------------------------

# The strips between the outer tiers and the core edge reach no pin, so no cell goes there
create_blockage -region [list $core_left $n_outer_top [expr {$core_left + $tier_width(n_outer) + $macro_halo}] $core_top]
set s_outer_left [expr {$core_right - $tier_width(s_outer)}]
create_blockage -region [list [expr {$s_outer_left - $macro_halo}] $core_bottom $core_right $s_outer_bottom]

# The supply buses along the north and south core edges take the rows under them
create_blockage -region [list $core_left $core_bottom $core_right [expr {$core_bottom + $edge_bus_height}]]
create_blockage -region [list $core_left [expr {$core_top - $edge_bus_height}] $core_right $core_top]

# ----------------------------------------------------------------------
# Band regions
# ----------------------------------------------------------------------

# The bands run the full width of the core; band B also takes the south-west corner beside S-outer,
# where the register port sits. Global placement fills the regions, since the scan swap renews the flops.
set band_boxes(band_a) [list [list $core_left [expr {$n_inner_bottom + $tier_height(n_inner)}] \
                                  $core_right [expr {$n_outer_top - $tier_height(n_outer)}]]]
set band_boxes(band_b) [list [list $core_left [expr {$s_outer_bottom + $tier_low(s_outer)}] \
                                  $core_right [expr {$inner_edge - $tier_low(s_inner)}]] \
                            [list $core_left $core_bottom [expr {$s_outer_left - $macro_halo}] [expr {$s_outer_bottom + $tier_low(s_outer)}]]]
foreach name {band_a band_b} {
  set region [odb::dbRegion_create $block $name]
  foreach box $band_boxes($name) {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  }
}

# ----------------------------------------------------------------------
# Pins by side
# ----------------------------------------------------------------------

# West and east pins face band B, where the pixel front end and the output registers sit
set band_b_bottom [expr {$s_outer_bottom + $tier_height(s_outer)}]
set band_b_top    [expr {$inner_edge - $tier_height(s_inner)}]
set west_pins {}
set east_pins {}
set south_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match pix_* $name] || $name in {clk_pix rst_pix_n}} {
    lappend west_pins $name
  } elseif {[string match out_* $name]} {
    lappend east_pins $name
  } else {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:$band_b_bottom-$band_b_top
set_io_pin_constraint -pin_names $east_pins -region right:$band_b_bottom-$band_b_top

# South pins go to the south-west, west of S-outer, where the register port and the test logic sit
set south_end [expr {min($core_left + $south_west_pins_width, $s_outer_left - $macro_halo)}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$core_left-$south_end
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 30

write_db $::env(FLOW_DIR)/1_floorplan.odb
