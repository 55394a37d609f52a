# ----------------------------------------------------------------------
# eco_database.tcl
# Routed database of the spliced DEF
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/load.tcl

read_def $::env(ECO_FLOW)/5_2_route.def
set block [ord::get_db_block]
check_supplies $block
write_db $::env(ECO_FLOW)/5_2_route.odb
puts "eco database: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"
