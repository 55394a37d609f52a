# ----------------------------------------------------------------------
# eco_picture.tcl
# Picture of the ECO layout with its new cells marked
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set margin 100.0
set png    [file normalize $::env(PICTURE_PNG)]
file delete $png
set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
           [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]

set list [open $::env(PICTURE_MARK)]
set names [split [string trim [read $list]] "\n"]
close $list

# As in the release's picture, an error inside the viewer is caught so that it closes
gui::show {
  set failed [catch {
    # each new cell gets a red cross at its place; the cells themselves are a pixel or two wide
    foreach name $names {
      set box [[$block findInst $name] getBBox]
      add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -anchor center -color red x
    }
    save_image -resolution $::env(PICTURE_RESOLUTION) -area $area -display_option {Misc/Instances/Names false} $png
  } message]
  gui::hide
}
if {$failed} {
  puts "picture: $message"
  exit 1
}
if {![file exists $png]} {
  puts "picture: $png was not written"
  exit 1
}
puts "picture: [llength $names] new cells marked"
