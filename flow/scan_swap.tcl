# ----------------------------------------------------------------------
# scan_swap.tcl
# Every flop becomes a scan flop
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

read_db $::env(FLOW_DIR)/1_floorplan.odb
read_mode func

set db    [ord::get_db]
set block [ord::get_db_block]

# The shift enable reaches every flop; design repair after global placement gives it a buffer tree
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# A scan flop has the pins of its plain flop and two more. Each flop is rebuilt under its own name,
# since swapMaster takes only masters of equal pins and scan_replace is not available here.
set swapped [dict create]
foreach inst [$block getInsts] {
  if {![is_plain_flop [$inst getMaster]]} continue
  set target [scan_master_of $inst]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $target] $name]
  foreach {pin net} $nets {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "flop $name: $target has no pin $pin"
    }
    $iterm connect $net
  }
  [$flop findITerm SCE] connect $scan_en_net

  # Until the chains are stitched each flop shifts its own output, which keeps the scan pin timed and local
  set q_net [[$flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_q"]
    [$flop findITerm Q] connect $q_net
  }
  [$flop findITerm SCD] connect $q_net
  dict incr swapped $target
}
puts "scan swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops, [join [lmap {master count} $swapped {list $count $master}] {, }]"

# No plain flop may stay behind
foreach inst [$block getInsts] {
  if {[is_plain_flop [$inst getMaster]]} {
    fail "flop [$inst getName] of [[$inst getMaster] getName] was not swapped"
  }
}

write_db $::env(FLOW_DIR)/2_scan.odb
