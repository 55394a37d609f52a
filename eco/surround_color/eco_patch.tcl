# ----------------------------------------------------------------------
# eco_patch.tcl
# Surround color patch on the routed layout of release 1.1
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/load.tcl

read_db $::env(ECO_BASE_ODB)
read_built_mode func
source $::env(ECO_PLAN)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_added {}

proc master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    fail "no cell $name"
  }
  return $master
}

# Layout names keep the netlist's escaped brackets, as the released registers' do, so that the
# extracted parasitics and the sign-off's netlist name the new registers alike
proc layout_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc add_inst {master_name name} {
  set name [layout_name $name]
  if {[$::block findInst $name] ne "NULL"} {
    fail "instance $name exists already"
  }
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  lappend ::eco_added $inst
  return $inst
}

proc add_net {name} {
  set base $name
  set count 0
  while {[$::block findNet $name] ne "NULL"} {
    set name ${base}_[incr count]
  }
  return [odb::dbNet_create $::block $name]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [add_net "[regsub -all {[\\\[\]]} [regsub {\$.*} [$inst getName] {}] _]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc inst_of {name} {
  set inst [$::block findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name in the released layout"
  }
  return $inst
}

# The released or new signal that a plan reference names; a tie gets a cell of its own beside its load
proc ref_net {ref load} {
  lassign $ref kind name pin
  switch $kind {
    new {
      return [output_net [inst_of $name] $pin]
    }
    inst {
      set net [[[inst_of $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        fail "$name/$pin has no net"
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on port $name"
      }
      return [$bterm getNet]
    }
    tie {
      set cell [expr {$name eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [add_inst $cell "eco_tie_[llength $::eco_added]"]
      lappend ::tie_loads $tie $load
      return [output_net $tie [expr {$name eq "high" ? "L_HI" : "L_LO"}]]
    }
  }
  fail "bad plan reference $ref"
}

# ----------------------------------------------------------------------
# New registers and their cones
# ----------------------------------------------------------------------

# Outputs first, so that every reference finds its net
set tie_loads {}
foreach flop $eco_flops {
  lassign $flop name cell
  add_inst $cell $name
}
foreach cell $eco_cells {
  lassign $cell name master_name
  add_inst $master_name $name
}

foreach flop $eco_flops {
  lassign $flop name cell clock reset data
  set inst [inst_of $name]
  [$inst findITerm D] connect [ref_net $data $inst]
  if {[lindex $reset 0] eq "tie"} {
    [$inst findITerm RESET_B] connect [ref_net $reset $inst]
  }
  output_net $inst Q
}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [inst_of $name]
  dict for {pin ref} $pins {
    [$inst findITerm $pin] connect [ref_net $ref $inst]
  }
}

# ----------------------------------------------------------------------
# One AND-OR gate at each changed register and at the locator's sample value
# ----------------------------------------------------------------------

# The released next state is zero under the site's flag, so the new one is old OR (flag AND color)
# The sampler's and the warp's flags come from a register of the same clock a few cells away, so each
# reaches its 30 gates through one delay cell, which holds them all where hold repair would pad each
# D pin
# Nets whose pins change without a new cell on them; their wires are routed again with the others
set relinked {}

set flag_delays [dict create sampler 1 warp 1]
set patch_count 0
set patch_anchors {}
foreach patch $eco_register_patches {
  lassign $patch site flop flag color
  set inst [inst_of $flop]
  set d [$inst findITerm D]
  set old [$d getNet]
  set gate [add_inst sg13g2_a21o_1 "eco_${site}_[incr patch_count]"]
  lappend patch_anchors $gate $inst
  [$gate findITerm B1] connect $old
  if {[dict exists $flag_delays $site]} {
    if {[dict get $flag_delays $site] eq 1} {
      set delay [add_inst sg13g2_dlygate4sd3_1 "eco_${site}_flag_delay"]
      [$delay findITerm A] connect [ref_net $flag $delay]
      dict set flag_delays $site [output_net $delay X]
    }
    [$gate findITerm A1] connect [dict get $flag_delays $site]
  } else {
    [$gate findITerm A1] connect [ref_net $flag $gate]
  }
  [$gate findITerm A2] connect [ref_net $color $gate]
  $d disconnect
  $d connect [output_net $gate X]
}

# The locator's gate that joins the present flag drives either the value or its complement; the
# complement takes (flag NAND color) ANDed in
foreach patch $eco_net_patches {
  lassign $patch site net_name sense gate_name flag color
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set root [driver_of $net]
  if {$sense eq "value"} {
    set gate [add_inst sg13g2_a21o_2 $gate_name]
    incr patch_count
    set patched [output_net $gate X]
    [$gate findITerm B1] connect $net
    [$gate findITerm A1] connect [ref_net $flag $gate]
    [$gate findITerm A2] connect [ref_net $color $gate]
  } else {
    set mask [add_inst sg13g2_nand2_1 ${gate_name}_mask]
    [$mask findITerm A] connect [ref_net $flag $mask]
    [$mask findITerm B] connect [ref_net $color $mask]
    set gate [add_inst sg13g2_and2_2 $gate_name]
    incr patch_count
    set patched [output_net $gate X]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [output_net $mask Y]
    lappend patch_anchors $mask $root
  }
  lappend patch_anchors $gate $root
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $patched
  }
}
# Where the layout merged the flag into a buffer register's write mux, the mux takes the flag's
# active level and the patched complement of the value
foreach patch $eco_mux_patches {
  lassign $patch mux_name flag_pin level value_pin complement
  set mux [inst_of $mux_name]
  set flag_iterm [$mux findITerm $flag_pin]
  lappend relinked [[$flag_iterm getNet] getName] [[[$mux findITerm $value_pin] getNet] getName]
  $flag_iterm disconnect
  $flag_iterm connect [ref_net [list tie $level] $mux]
  set value_iterm [$mux findITerm $value_pin]
  $value_iterm disconnect
  $value_iterm connect [ref_net $complement $mux]
  incr patch_count
}

puts "eco patch: [llength $eco_flops] registers, [llength $eco_cells] cone and read-back cells, $patch_count AND-OR gates"

# ----------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------

# A patch gate stands at the register that it feeds or at the driver of the net that it splits; every
# other new cell starts at the mean place of the cells that drive its inputs, once those stand
proc input_places {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver getPlacementStatus] eq "NONE"} continue
    set box [$driver getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  return [list $xs $ys]
}

foreach {gate anchor} $patch_anchors {
  set box [$anchor getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
}
foreach round {1 2 3 4 5 6 7 8} {
  foreach inst $eco_added {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    lassign [input_places $inst] xs ys
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
# The read-back's calibration term stands at the calibration store's done flag, whose long net to the
# register block has no room for a second branch (run E3: 357 fF against 300)
set anchor [inst_of eco_read_calibration]
set box [[driver_of [[$anchor findITerm B] getNet]] getBBox]
$anchor setLocation [$box xMax] [$box yMin]
$anchor setPlacementStatus PLACED

foreach {tie load} $tie_loads {
  set box [$load getBBox]
  $tie setLocation [$box xMax] [$box yMin]
  $tie setPlacementStatus PLACED
}
foreach inst $eco_added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    fail "no place for [$inst getName]"
  }
}

# Released cells stay where they are: they are locked while the new cells are legalized, and fill gives
# way to new cells alone
proc legalize {} {
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set added [dict create]
  foreach inst $::eco_added {
    dict set added $inst 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# ----------------------------------------------------------------------
# Clock, reset and scan enable leaves
# ----------------------------------------------------------------------

# A tree is the nets that its buffers and inverters span below a root; a leaf is a net of it that
# drives registers. A new register takes the nearest leaf with room under the fan-out limit of 8, and
# where none lies within reach a new leaf buffer of its neighbours' kind hangs on a parent with room,
# so that its latency is theirs.
set tree_reach [expr {round(60.0 * $dbu)}]
set fanout_limit 8

proc tree_cell {inst} {
  regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]
}

proc tree_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![tree_cell $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc tree_leaves {root pin} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq $pin} {
        set drives_sinks 1
      }
    }
    if {$drives_sinks && [driver_of $net] ne ""} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance {inst net} {
  set a [[$inst getBBox] xCenter]
  set b [[$inst getBBox] yCenter]
  set box [[driver_of $net] getBBox]
  expr {abs([$box xCenter] - $a) + abs([$box yCenter] - $b)}
}

proc loads {net} {
  expr {[$net getITermCount] - 1 + [$net getBTermCount]}
}

set leaf_buffers {}
proc hang {inst pin reference_net} {
  hang_on $inst $pin [tree_leaves [tree_root $reference_net] $pin]
}

proc hang_on {inst pin leaves} {
  set best ""
  foreach leaf $leaves {
    if {[loads $leaf] >= $::fanout_limit} continue
    if {$best eq "" || [distance $inst $leaf] < [distance $inst $best]} {
      set best $leaf
    }
  }
  if {$best ne "" && [distance $inst $best] <= $::tree_reach} {
    [$inst findITerm $pin] connect $best
    return
  }

  # a new leaf beside the nearest leaf whose parent has room
  set nearest [lsort -real -index 1 [lmap leaf $leaves {list $leaf [distance $inst $leaf]}]]
  foreach entry $nearest {
    set leaf [lindex $entry 0]
    set neighbour [driver_of $leaf]
    if {![tree_cell $neighbour]} continue
    set parent [[$neighbour findITerm A] getNet]
    if {[loads $parent] >= $::fanout_limit} continue
    set buffer [add_inst [[$neighbour getMaster] getName] "eco_leaf_[llength $::eco_added]"]
    [$buffer findITerm A] connect $parent
    set net [add_net "[$buffer getName]_net"]
    [$buffer findITerm X] connect $net
    set box [$inst getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    lappend ::leaf_buffers [list [$buffer getName] [$neighbour getName] $pin]
    [$inst findITerm $pin] connect $net
    return $net
  }
  fail "no leaf or parent with room for [$inst getName]/$pin"
}

# Every scan flop's scan enable is scan_en itself, so any of its leaves serves
set scan_enable_leaves [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop || [lsearch -exact $eco_added $inst] >= 0} continue
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL" && [driver_of $net] ne ""} {
    dict set scan_enable_leaves $net 1
  }
}
set scan_enable_leaves [dict keys $scan_enable_leaves]

foreach flop $eco_flops {
  lassign $flop name cell clock reset data
  set inst [inst_of $name]
  hang $inst CLK [[[inst_of $clock] findITerm CLK] getNet]
  if {[lindex $reset 0] eq "tree"} {
    hang $inst RESET_B [[[inst_of [lindex $reset 1]] findITerm RESET_B] getNet]
  }
  set leaf [hang_on $inst SCE $scan_enable_leaves]
  if {$leaf ne ""} {
    lappend scan_enable_leaves $leaf
  }
}
foreach entry $leaf_buffers {
  puts "eco leaf: [lindex $entry 0] beside [lindex $entry 1] for [lindex $entry 2]"
}
legalize

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# The released chains, read from scan_in through each flop's Q and any buffers on the way to the next
# flop's scan input, form the location-ordered snake. Each new flop goes in after the last flop of its
# clock domain that comes before it in the snake's order, and the snake is cut again into chains that
# differ by one flop at most; a chain ends on a flop of the port's clock that is no synchronizer's
# first stage, the nearest such flop going last.
# Repair may have put buffers, delay cells or inverter pairs on a link
proc link_cell {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $name]} {
    return 0
  }
  if {[regexp {^sg13g2_inv_\d+$} $name]} {
    return 1
  }
  return -1
}

proc next_flop {net} {
  set nets [list $net 0]
  while {[llength $nets]} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
        return [list $inst $iterm]
      }
      set kind [link_cell $inst]
      if {$kind >= 0} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet] [expr {$inverted ^ $kind}]
          }
        }
      }
    }
  }
  return ""
}

proc fed_by {net source} {
  set inverted 0
  while 1 {
    if {$net eq $source && !$inverted} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || [link_cell $driver] < 0} {
      return 0
    }
    set inverted [expr {$inverted ^ [link_cell $driver]}]
    set net [[$driver findITerm A] getNet]
  }
}

set snake {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    set next [next_flop $net]
    if {$next eq ""} break
    set flop [lindex $next 0]
    lappend snake $flop
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {![fed_by [[$block findBTerm "scan_out\[$chain\]"] getNet] $net]} {
    fail "scan chain $chain does not end at its port"
  }
  set released_length($chain) $length
}

proc domain_of {inst} {
  set clocks [lmap clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {get_name $clock}]
  set domain [lsearch -exact $::scan_domain_order [lindex $clocks 0]]
  if {[llength $clocks] != 1 || $domain < 0} {
    fail "flop [$inst getName] has clocks {$clocks}"
  }
  set ::flop_clock($inst) [lindex $clocks 0]
  return $domain
}

set core_bottom [[$block getCoreArea] yMin]
set strip [expr {round($scan_strip_height * $dbu)}]
proc snake_key {inst} {
  set box [$inst getBBox]
  set row [expr {([$box yCenter] - $::core_bottom) / $::strip}]
  set along [expr {$row % 2 ? -[$box xCenter] : [$box xCenter]}]
  list [domain_of $inst] $row $along
}
proc key_before {a b} {
  foreach x $a y $b {
    if {$x < $y} { return 1 }
    if {$x > $y} { return 0 }
  }
  return 0
}

set keys {}
foreach flop $snake {
  lappend keys [snake_key $flop]
}
set new_flops [lmap flop $eco_flops {inst_of [lindex $flop 0]}]
foreach flop [lsort -command {apply {{a b} {expr {[key_before [snake_key $a] [snake_key $b]] ? -1 : 1}}}} $new_flops] {
  set key [snake_key $flop]
  set position 0
  for {set index 0} {$index < [llength $snake]} {incr index} {
    if {[key_before [lindex $keys $index] $key] || [lindex $keys $index] eq $key} {
      set position [expr {$index + 1}]
    }
  }
  set snake [linsert $snake $position $flop]
  set keys [linsert $keys $position $key]
}
foreach flop $snake {
  if {![info exists flop_clock($flop)]} {
    domain_of $flop
  }
}

set flop_count [llength $snake]
set chain_length [expr {$flop_count / $scan_chain_count}]
set longer_chains [expr {$flop_count % $scan_chain_count}]
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$chain_length + ($chain < $longer_chains)}]
  set members [lrange $snake $start [expr {$start + $length - 1}]]
  incr start $length
  for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
    set flop [lindex $members $last]
    if {![string match $scan_chain_no_end [$flop getName]] && $flop_clock($flop) eq $scan_chain_end_clock} break
  }
  if {$last < 0} {
    fail "scan chain $chain has no flop that may end it"
  }
  set chains($chain) [concat [lreplace $members $last $last] [list [lindex $members $last]]]
}

# Links that stay keep their wires and any hold cells; a changed link runs from the previous flop's Q,
# and hold cells that fed only a dropped link go

set removed {}
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  if {[link_cell $driver] < 0} return
  set input [[$driver findITerm A] getNet]
  lappend ::removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_unloaded $input
}

# A port's own buffer stays: a chain starts behind the input buffer, and the output buffer is given the
# new last flop
proc behind_port {net} {
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![regexp {^sg13g2_buf_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
}

proc port_driver_pin {port} {
  # the port's own output buffer; buffers before it may also serve the functional loads of the old end
  set driver [driver_of [$port getNet]]
  if {$driver eq "" || [link_cell $driver] != 0} {
    return ""
  }
  return [$driver findITerm A]
}

set changed 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous [behind_port [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  foreach flop $chains($chain) {
    set scan_in [$flop findITerm SCD]
    if {[$scan_in getNet] eq "NULL" || ![fed_by [$scan_in getNet] $previous]} {
      set old [$scan_in getNet]
      if {$old ne "NULL"} {
        lappend relinked [$old getName]
      }
      $scan_in disconnect
      $scan_in connect $previous
      lappend relinked [$previous getName]
      if {$old ne "NULL"} {
        remove_unloaded $old
      }
      incr changed
    }
    set previous [[$flop findITerm Q] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {![fed_by [$port getNet] $previous]} {
    set pin [port_driver_pin $port]
    if {$pin eq ""} {
      fail "scan_out\[$chain\] has no buffer"
    }
    lappend relinked [[$pin getNet] getName]
    $pin disconnect
    $pin connect $previous
    lappend relinked [$previous getName]
    incr changed
  }
  puts "scan chain $chain: [llength $chains($chain)] flops, ends on [[lindex $chains($chain) end] getName], released $released_length($chain)"
}
puts "eco scan: $changed links changed, [llength $removed] cells removed: $removed"

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

legalize
global_connect
check_supplies $block
if {[catch {check_placement -verbose} result]} {
  fail "placement is not legal: $result"
}
puts "eco patch: [llength $eco_added] cells added, [llength $removed] removed"
# Scan links and merged muxes change nets that carry no new cell: repair and routing must see them. A
# net that the splice removed is gone by now
set out [open $::env(ECO_FLOW)/7_1_relinked.txt w]
puts $out [join [lmap name [lsort -unique $relinked] {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}] "\n"]
close $out
write_db $::env(ECO_FLOW)/7_1_patch.odb
write_def $::env(ECO_FLOW)/7_1_patch.def
write_verilog -remove_cells $fill_cells $::env(ECO_FLOW)/7_1_patch.v
