# ----------------------------------------------------------------------
# eco_route.tcl
# Changed nets routed around every held wire
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/load.tcl

# The router would move neighbouring wires and the clock trunks along with the changed nets, even
# with their wires fixed. This scratch session, read from the DEF, turns every other net's wires into
# special shapes, which the routers leave alone and route around. Only the changed nets' routes
# leave this session.
read_def $::env(ECO_FLOW)/7_1_patch.def
source $::env(ECO_PLAN)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Held wires as special shapes
# ----------------------------------------------------------------------

set changed [dict create]
foreach net_name $eco_changed_nets {
  dict set changed $net_name 1
}
set held 0
set held_nets {}
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  # nets joined by their pins alone have no wires, and stay so
  if {$wire eq "NULL"} {
    $net setSpecial
    incr held
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
set unrouted [lmap net [$block getNets] {expr {![$net isSpecial] && [$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
puts "eco route: $held nets held as $shapes special shapes, [llength $unrouted] nets to route"
foreach net_name $unrouted {
  if {![dict exists $changed $net_name]} {
    fail "net $net_name has no wires and is not a changed net"
  }
}

# ----------------------------------------------------------------------
# Global and detailed routing of the changed nets
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
foreach layer [lsort [array names route_adjustment]] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -verbose
set drc_report $::env(ECO_FLOW)/eco_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1

set report [open $drc_report]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco route: $markers markers"
foreach net_name $unrouted {
  if {[[$block findNet $net_name] getWire] eq "NULL"} {
    fail "net $net_name was not routed"
  }
}
if {[check_antennas]} {
  puts "eco route: antenna violations on the changed nets"
}
# Only the changed nets' routes are written; the held shapes, some of which the DEF's special wiring
# can't express, are dropped first
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(ECO_FLOW)/eco_route_scratch.def
