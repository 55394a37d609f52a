# ----------------------------------------------------------------------
# global_place.tcl
# Global placement, then scan chains stitched by location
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
foreach band [array names band_units] {
  puts "$band: [llength [$band_group($band) getInsts]] cells"
}

global_placement -density $place_density

foreach band [array names band_units] {
  set region [$block findRegion $band]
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
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match $macro_read_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [[$flop getMaster] getName] ne $scan_flop} continue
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

# ----------------------------------------------------------------------
# Scan chain order
# ----------------------------------------------------------------------

# One snake through the flops of each clock domain in turn, in horizontal strips that turn at each end,
# cut into equal chains; each chain then stays local and few of its links cross between the bands
set core_bottom [[$block getCoreArea] yMin]
set strip [expr {round($scan_strip_height * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set clocks [lmap clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {get_name $clock}]
  set domain [lsearch -exact $scan_domain_order [lindex $clocks 0]]
  if {[llength $clocks] != 1 || $domain < 0} {
    fail "flop [$inst getName] has clocks {$clocks}, not one of $scan_domain_order"
  }
  set box [$inst getBBox]
  set row [expr {([$box yCenter] - $core_bottom) / $strip}]
  set along [expr {$row % 2 ? -[$box xCenter] : [$box xCenter]}]
  lappend flops [list $domain $row $along $inst]
  set flop_clock($inst) [lindex $clocks 0]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lmap flop [lsort -integer -index 0 $flops] {lindex $flop 3}]

set flop_count [llength $flops]
set chain_length [expr {$flop_count / $scan_chain_count}]
set longer_chains [expr {$flop_count % $scan_chain_count}]

set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$chain_length + ($chain < $longer_chains)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # A chain ends on a flop of the port's clock that is no first stage of a synchronizer: the nearest
  # such flop goes last
  for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
    set flop [lindex $members $last]
    if {![string match $scan_chain_no_end [$flop getName]] && $flop_clock($flop) eq $scan_chain_end_clock} break
  }
  if {$last < 0} {
    fail "scan chain $chain has no flop that may end it"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  set chains($chain) $members
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# Removes a cell that drives nothing any more, and the cells before it that only it read
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver eq {}} {
    odb::dbNet_destroy $net
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $chains($chain) {
    set scan_in [$flop findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # scan_out is tied low in the RTL; its tie logic goes
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  puts "scan chain $chain: [llength $chains($chain)] flops, ends on [[lindex $chains($chain) end] getName]"
}

write_db $::env(FLOW_DIR)/3_global.odb
