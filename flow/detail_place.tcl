# ----------------------------------------------------------------------
# detail_place.tcl
# Design repair, spare islands, scan chains and legal placement
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

read_db $::env(FLOW_DIR)/3_global.odb
read_mode func
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use

# A buffer at each port; inputs under case analysis get theirs with their trees after the clock tree
buffer_ports

# Slew, load and fan-out before legalization; the clock nets wait for the tree
estimate_parasitics -placement
repair_design

# Setup only: hold waits for the clock tree, whose latencies it depends on. The second pass of design
# repair mends slews on the cones that timing repair rebuilt.
repair_timing -setup
repair_design

# ----------------------------------------------------------------------
# Spare islands, then the chains
# ----------------------------------------------------------------------

# The islands are placed once the port buffers and the repairs stand, which are cells to reach too, and
# the chains are stitched by location with the spare flops among the others
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach band {band_a band_b} {
  set property [odb::dbStringProperty_find $block "${band}_boxes"]
  if {$property eq "NULL"} {
    fail "3_global.odb holds no boxes of $band"
  }
  set band_boxes($band) [$property getValue]
}
source flow/spares.tcl
source flow/stitch.tcl

# The islands hold their sites while legalization moves the cells around them, since it moved an
# island's middle by up to 6 um otherwise, beyond the margin of the reach
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}
detailed_placement
optimize_mirroring
foreach inst $spare_cells {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} result]} {
  fail "placement is not legal: $result"
}

# Repair buffers join the supplies by the grid's rules
global_connect
check_supplies [ord::get_db_block]

write_db $::env(FLOW_DIR)/3_place.odb
write_def $::env(FLOW_DIR)/3_place.def
write_verilog $::env(FLOW_DIR)/3_place.v
