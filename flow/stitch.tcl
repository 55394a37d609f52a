# ----------------------------------------------------------------------
# stitch.tcl
# Scan chain order and stitching
# ----------------------------------------------------------------------

# Sourced by detail_place.tcl once the repairs and the spare islands stand and before legalization,
# with block, dbu and scan_family set, where it stitches the chains by location. The clock tree stage
# sources it with scan_restitch set, for the procedures alone, and orders the chains again by clock net.

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Every scan flop as {domain strip along instance}: one snake through the flops of each clock domain in
# turn, in horizontal strips that turn at each end
proc scan_flops {} {
  global block dbu scan_family scan_strip_height scan_domain_order flop_clock
  set core_bottom [[$block getCoreArea] yMin]
  set strip [expr {round($scan_strip_height * $dbu)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match $scan_family* [[$inst getMaster] getName]]} continue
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
  lsort -integer -index 0 $flops
}

# A chain ends on a flop of the port's clock that is no first stage of a synchronizer, and that passes the
# check named by chain_end_check where one is set
proc may_end_chain {flop} {
  global scan_chain_no_end scan_chain_end_clock flop_clock chain_end_check
  if {[string match $scan_chain_no_end [$flop getName]] || $flop_clock($flop) ne $scan_chain_end_clock} {
    return 0
  }
  if {[info exists chain_end_check]} {
    return [$chain_end_check $flop]
  }
  return 1
}

# Cuts the ordered flops into equal chains; the nearest flop that may end a chain goes last
proc cut_chains {flops} {
  global scan_chain_count
  set flop_count [llength $flops]
  set chain_length [expr {$flop_count / $scan_chain_count}]
  set longer_chains [expr {$flop_count % $scan_chain_count}]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$chain_length + ($chain < $longer_chains)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
      set flop [lindex $members $last]
      if {[may_end_chain $flop]} break
    }
    if {$last < 0} {
      fail "scan chain $chain has no flop that may end it"
    }
    lappend chains [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }
  return $chains
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# Connects the chain's scan inputs from the head net on, and returns the last flop's output net
proc connect_chain {head members} {
  set previous $head
  foreach flop $members {
    set scan_in [$flop findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  return $previous
}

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

if {[info exists scan_restitch]} return

# ----------------------------------------------------------------------
# Chains of the placement
# ----------------------------------------------------------------------

# Cut into equal chains, the snake keeps each chain local and few of its links cross between the bands
set chains [cut_chains [lmap flop [scan_flops] {lindex $flop 3}]]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set last [connect_chain [port_net $block "scan_in\[$chain\]"] $members]

  # scan_out is tied low in the RTL; its tie logic goes
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $last
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  puts "scan chain $chain: [llength $members] flops, ends on [[lindex $members end] getName]"
}

# The chains' ports get a buffer each, as buffer_ports gives every other port: it ran before the chains
# were stitched, when these ports had no load
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$input getName]] -buffer_name scan_input -net_name scan_input
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_ports "scan_out\[$chain\]"] -buffer_name scan_output \
    -net_name scan_output
}
puts "scan chains: buffers at $scan_chain_count inputs and $scan_chain_count outputs"
