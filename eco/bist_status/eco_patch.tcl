# ----------------------------------------------------------------------
# eco_patch.tcl
# Spare cells connected on the routed layout of release 2.0
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/parasitics.tcl
set load_corners {slow fast}
source flow/load.tcl

read_db $::env(ECO_BASE_ODB)
source $::env(ECO_PLAN)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# Only pins change nets: no cell is created, removed, moved or resized
set cells_before [llength [$block getInsts]]
set placement_before [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]}]
set new_nets 0
set kept {}
foreach connection $eco_connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$inst_name has no pin $pin"
  }
  # Spare gates are dont_touch against the flow's repairs; they are freed for the edit and kept again
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
  foreach touched [list [$iterm getNet] [$block findNet $net_name]] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend kept $touched
    }
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      fail "no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr new_nets
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

foreach object [lsort -unique $kept] {
  $object setDoNotTouch 1
}

# Every net whose pins changed loses its wires, and only these are routed again
set unrouted 0
foreach net_name $eco_changed_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name after the patch"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  if {[llength [$net getITerms]] < 2} {
    fail "net $net_name has [llength [$net getITerms]] pins after the patch"
  }
}

set placement_after [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]}]
if {$placement_after ne $placement_before} {
  fail "the patch changed a cell or its place"
}
puts "eco patch: [llength $eco_connections] pins connected, $new_nets new nets, $unrouted nets unrouted,\
  $cells_before cells before and [llength [$block getInsts]] after"

write_db $::env(ECO_FLOW)/7_1_patch.odb
write_def $::env(ECO_FLOW)/7_1_patch.def
write_verilog -remove_cells $fill_cells $::env(ECO_FLOW)/7_1_patch.v

# ----------------------------------------------------------------------
# Timing with estimated wires
# ----------------------------------------------------------------------

# The held nets take the sign-off's extraction of the patched DEF; each unrouted net takes the wire
# capacitance of a Steiner estimate, its pins' half perimeter times 1.2 at the platform's signal wire
# value of 0.173 fF/um, before it is routed
set wire_capacitance 1.73072e-4
set_mode func
extract_routed $::env(ECO_FLOW)/7_1_patch.def patch $load_corners
annotate_scenes patch
read_built_mode func
read_scan_modes_routed patch
set dbu [$block getDbUnitsPerMicron]
foreach net_name $eco_changed_nets {
  set net [$block findNet $net_name]
  set box [$net getTermBBox]
  set length [expr {1.2 * ([$box dx] + [$box dy]) / double($dbu)}]
  set capacitance [expr {$length * $wire_capacitance}]
  puts [format "eco estimate: %-28s %7.1f um %7.4f pF" $net_name $length $capacitance]
  foreach mode {func shift capture} {
    set_mode $mode
    set_load $capacitance [get_nets $net_name]
  }
}
set_mode func
report_stage patch
foreach corner $load_corners {
  file delete $::env(FLOW_DIR)/patch_$corner.spef
}

# Paths through the patch, worst first
foreach net_name $eco_changed_nets {
  set net [get_nets -quiet $net_name]
  if {[llength $net]} {
    report_checks -path_delay max -through $net -format end -group_path_count 3
    report_checks -path_delay min -through $net -format end -group_path_count 3
  }
}
