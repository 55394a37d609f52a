# ----------------------------------------------------------------------
# global_place.tcl
# Global placement and the read registers at the memory pins
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

read_db $::env(FLOW_DIR)/2_grid.odb
read_mode func
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Units to their bands
# ----------------------------------------------------------------------

# Every cell goes to a band for global placement alone, since a region closes its rows to all other
# cells; the regions go again afterwards, so that repair buffers and legalization are free of them.
# A unit's cells go to the band of its memories. A cell of the top level or of a unit without memories
# joins the band of most of its neighbours, in two rounds so that short chains of such cells follow,
# and band B, near the south pins, where none has a band.
foreach band [array names band_units] {
  foreach unit $band_units($band) {
    set unit_band($unit) $band
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^u_(\w+)\.} [$inst getName] -> unit] && [info exists unit_band($unit)]} {
    set cell_band($inst) $unit_band($unit)
  } else {
    lappend unbanded $inst
  }
}

proc neighbour_band {inst} {
  global cell_band
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 50} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[info exists cell_band($neighbour)]} {
        dict incr votes $cell_band($neighbour)
      }
    }
  }
  if {![dict size $votes]} {
    return ""
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0
}

foreach round {1 2} {
  foreach inst $unbanded {
    set band [neighbour_band $inst]
    if {$band ne ""} {
      set cell_band($inst) $band
    }
  }
}

foreach band [array names band_units] {
  set region [$block findRegion $band]
  if {$region eq "NULL"} {
    fail "the floorplan has no region $band"
  }
  set band_group($band) [odb::dbGroup_create $region $band]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![info exists cell_band($inst)]} {
    set cell_band($inst) band_b
  }
  $band_group($cell_band($inst)) addInst $inst
}

# Synthesis ties the constant pins of the whole block (every unreset flop's RESET_B among them) to one
# cell, which lands in band B, and placement's buffering then strings that net across the seam, where
# its branches took up to 115 of the west crossing's tracks (run L2). Band A's cells get a tie cell of
# their own.
proc nearest_band {inst} {
  global block band_units
  set box [$inst getBBox]
  set best ""
  foreach band [array names band_units] {
    foreach boundary [[$block findRegion $band] getBoundaries] {
      set dx [expr {max(0, max([$boundary xMin] - [$box xCenter], [$box xCenter] - [$boundary xMax]))}]
      set dy [expr {max(0, max([$boundary yMin] - [$box yCenter], [$box yCenter] - [$boundary yMax]))}]
      set distance [expr {hypot($dx, $dy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $band
        set best_distance $distance
      }
    }
  }
  return $best
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set moving [dict create]
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$other eq $inst} continue
      set band [expr {[info exists cell_band($other)] ? $cell_band($other) : [nearest_band $other]}]
      if {$band ne $cell_band($inst)} {
        dict lappend moving $band $load
      }
    }
    dict for {band loads} $moving {
      set tie [odb::dbInst_create $block $master "[$inst getName]_$band"]
      set tied [odb::dbNet_create $block "[$net getName]_$band"]
      [$tie findITerm [[$iterm getMTerm] getName]] connect $tied
      foreach load $loads {
        $load disconnect
        $load connect $tied
      }
      set cell_band($tie) $band
      $band_group($band) addInst $tie
      puts "tie cells: [llength $loads] pins of [$net getName] moved to a tie cell in $band"
    }
  }
}
foreach band [array names band_units] {
  puts "$band: [llength [$band_group($band) getInsts]] cells"
}

# The locator's cells above calib_store bank 2's pins make the one standing routing hot spot: the final
# global route found it the tightest area at 121 to 124 % of what detailed routing can fill in every
# layout of this outline (runs L1, L2 and L7). L7 left a track over on a Metal1 and a Metal3 edge at
# x = 634 um there, and L9, with that spot held to 45 %, one on Metal1 at x = 457 um, both just above the
# bank's edge. Placement holds the cell density under the limits given along the whole edge.
set density_blockages {}
foreach window $place_density_windows {
  lassign $window x1 y1 x2 y2 density
  lappend density_blockages [create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density]
}

# Timing-driven: the surround color's RTL placed without it left the worst path (calib_store bank 3's
# read data to the locator's edge start) 0.5 ns slower than in release 1.1 (run N1)
global_placement -density $place_density -timing_driven
foreach blockage $density_blockages {
  odb::dbBlockage_destroy $blockage
}

foreach band [array names band_units] {
  set region [$block findRegion $band]
  # The bands' boxes stay with the database for the spare stage of detailed placement
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  odb::dbStringProperty_create $block "${band}_boxes" $boxes
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------
# Read registers at the memory pins
# ----------------------------------------------------------------------

# Each memory's read data is registered right at its output pin, with no wire worth the name before
# the flop, since the memory's clock-to-output leaves little of the period; placement alone pulls such
# a flop towards its readers. The flop goes just past the halo, on the pin's side of the memory.
# Timing-driven placement may leave a buffer between the pin and its flop, which goes first.
set between {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match $macro_read_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set buffer [$load getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
      set output [[$buffer findITerm X] getNet]
      if {$output eq "NULL"} continue
      foreach reader [$output getITerms] {
        if {[[$reader getMTerm] getName] eq "D" && [string match $scan_family* [[[$reader getInst] getMaster] getName]]} {
          lappend between [$buffer getName]
          break
        }
      }
    }
  }
}
if {[llength $between]} {
  remove_buffers {*}$between
}
puts "read registers at memory pins: [llength $between] buffers before them removed"

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match $macro_read_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![string match $scan_family* [[$flop getMaster] getName]]} continue
      set width [[$flop getMaster] getWidth]
      set height [[$flop getMaster] getHeight]
      set x [expr {[$pin_box xCenter] - $width / 2}]
      if {[$pin_box yCenter] < [$macro_box yCenter]} {
        set y [expr {[$macro_box yMin] - round($macro_halo * $dbu) - $height}]
      } else {
        set y [expr {[$macro_box yMax] + round($macro_halo * $dbu)}]
      }
      $flop setLocation $x $y
      incr moved
    }
  }
}
puts "read registers at memory pins: $moved"

write_db $::env(FLOW_DIR)/3_global.odb
