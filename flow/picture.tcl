# ----------------------------------------------------------------------
# picture.tcl
# Picture of the placed block
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/3_place.def

# The image writer needs an absolute path
save_image -resolution 2.0 [file normalize $::env(FLOW_DIR)/place.png]
