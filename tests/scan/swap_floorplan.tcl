# ----------------------------------------------------------------------
# swap_floorplan.tcl
# Small floorplan of the scan swap cases
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

read_verilog $::env(SWAP_NETLIST)
link_design swap_cases
initialize_floorplan -die_area {0 0 100 100} -core_area {10 10 90 90} -site $site_name
write_db $::env(FLOW_DIR)/1_floorplan.odb
