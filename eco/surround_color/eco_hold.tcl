# ----------------------------------------------------------------------
# eco_hold.tcl
# Released cells and nets held out of the ECO's repairs
# ----------------------------------------------------------------------

# Released cells keep their size and place, and only nets with a new cell on them, or a scan link
# that the splice changed, are repaired; the others keep their released buffering
proc hold_released {released} {
  set block [ord::get_db_block]
  foreach inst $released {
    $inst setDoNotTouch 1
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [$iterm getNet] 1
      }
    }
  }
  set relinked [open $::env(ECO_FLOW)/7_1_relinked.txt]
  foreach name [split [string trim [read $relinked]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "no relinked scan net $name"
    }
    dict set touched $net 1
  }
  close $relinked
  set ::held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched $net]} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
  puts "eco repair: [dict size $touched] nets touched by the patch"
}

proc free_released {released} {
  foreach inst $released {
    $inst setDoNotTouch 0
  }
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
}
