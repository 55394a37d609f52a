# ----------------------------------------------------------------------
# picture.tcl
# Picture of a placed or routed block
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The image writer needs an absolute path; resolution is in um a pixel
save_image -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_PNG)]
