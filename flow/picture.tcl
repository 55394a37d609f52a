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

# Picture area and label spacing, in um; the image writer needs an absolute path
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set margin 100.0
set line   [expr {7.0 * $::env(PICTURE_RESOLUTION)}]
set png    [file normalize $::env(PICTURE_PNG)]
file delete $png
set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
           [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]

# With PICTURE_SPARES set, a red cross marks the middle of each spare island's cells; PICTURE_ISLANDS
# names the islands to mark alone
set islands {}
if {[info exists ::env(PICTURE_SPARES)] || [info exists ::env(PICTURE_ISLANDS)]} {
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
    if {[info exists ::env(PICTURE_ISLANDS)] && $island ni $::env(PICTURE_ISLANDS)} continue
    set box [$inst getBBox]
    lappend xs($island) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys($island) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  foreach island [lsort -integer [array names xs]] {
    lappend islands [list [expr {[tcl::mathop::+ {*}$xs($island)] / [llength $xs($island)]}] \
                          [expr {[tcl::mathop::+ {*}$ys($island)] / [llength $ys($island)]}]]
  }
  if {![llength $islands]} {
    puts "picture: no spare island in $::env(PICTURE_DEF)"
    exit 1
  }
}

# Labels exist only in the graphical viewer, so the picture is drawn inside it. The viewer cuts each
# memory's name to its last levels, so that name is hidden and the unit and bank are written in two lines.
# An error inside it would leave the offscreen viewer waiting for input, so it is caught and the viewer closed.
gui::show {
  set failed [catch {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[regexp {^u_([a-z_]+)\.(?:g_bank\\?\[|u_bank_)([0-9]+)} [$inst getName] -> unit bank]} {
        add_label -position [list $x [expr {$y + $line}]] -anchor center -color black $unit
        add_label -position [list $x [expr {$y - $line}]] -anchor center -color black "bank $bank"
      } else {
        add_label -position [list $x $y] -anchor center -color black [$inst getName]
      }
    }

    foreach island $islands {
      add_label -position $island -anchor center -color red "+"
    }

    # Resolution is in um a pixel
    save_image -resolution $::env(PICTURE_RESOLUTION) -area $area -display_option {Misc/Instances/Names false} \
      $png
  } message]
  gui::hide
}
if {$failed} {
  puts "picture: $message"
  exit 1
}

# The image writer only warns when it cannot write
if {![file exists $png]} {
  puts "picture: $png was not written"
  exit 1
}
