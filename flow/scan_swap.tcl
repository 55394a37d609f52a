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

# The scan flop has the pins of the plain flops and two more. Each flop is rebuilt under its own name,
# since swapMaster takes only masters of equal pins and scan_replace is not available here.
set scan_master [$db findMaster $scan_flop]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_swap_masters} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_en_net

  # Until the chains are stitched each flop shifts its own output, which keeps the scan pin timed and local
  set q_net [[$flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_q"]
    [$flop findITerm Q] connect $q_net
  }
  [$flop findITerm SCD] connect $q_net
  incr swapped
}
puts "scan swap: $swapped flops"

# No plain flop may stay behind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master getName] ne $scan_flop && ![$master isBlock]
      && ![string match *slgcp* [$master getName]]} {
    fail "flop [$inst getName] of [$master getName] was not swapped"
  }
}

write_db $::env(FLOW_DIR)/2_scan.odb
