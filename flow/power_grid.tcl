# ----------------------------------------------------------------------
# power_grid.tcl
# VDD and VSS grid, ring and macro straps
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

read_db $::env(FLOW_DIR)/2_scan.odb
read_mode func

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

# The memories bring VDD!, VDDARRAY! and VSS! on Metal4; all run on the one supply pair
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths [list $ring_width $ring_width] \
  -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_offset $ring_offset]

add_pdn_stripe -grid core_grid -layer Metal1 -width $followpin_width -followpins -extend_to_core_ring

# Metal5 straps run midway between two followpins and stay narrow, since a wider strap or one over a
# followpin leaves the followpins' via stacks no room
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset [expr {$strap_m5_offset - $strap_m5_width / 2}] -extend_to_core_ring
# TopMetal1 straps run under the chip's taps: the pitch divides a third of the die width (to the nearest
# 10 nm, so that half of it stays on the manufacturing grid), so that a VDD strap lies under each VDD tap,
# and VSS straps follow half a pitch east, under the VSS taps
set dbu        [$block getDbUnitsPerMicron]
set die_width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_left  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set tap_pitch  [expr {$die_width / 3}]
set tm1_pitch  [expr {round($tap_pitch / round($tap_pitch / $strap_tm1_pitch) / 0.01) * 0.01}]
set tm1_offset [expr {round(fmod($die_width / 6 - $supply_tap_offset - $core_left, $tm1_pitch) / 0.005) * 0.005}]
if {abs($tm1_pitch / 2 - 2 * $supply_tap_offset) > $strap_tm1_width / 4} {
  fail "TopMetal1 pitch $tm1_pitch puts VSS straps off the VSS taps"
}
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -pitch $tm1_pitch \
  -offset $tm1_offset -starts_with POWER -extend_to_core_ring

# Followpins reach TopMetal1 by via stacks, Metal5 meets TopMetal1 where they cross
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# Metal5 straps run east and west across each memory's upright Metal4 supply pins
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells {RM_IHPSG13_.*} -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------

check_supplies $block

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} {
    fail "the $net grid does not reach every supply pin"
  }
}

write_db $::env(FLOW_DIR)/2_grid.odb
