# the clock tree's wide nets (those with a non-default rule) that touch no
# new cell keep their wires through the ECO's routing: their wire type is
# FIXED while the router runs and ROUTED again after. Without it the router
# moved revision B's clock root net (31 um more on M7), which brought the
# lanes' clock later than flat timing bounds
proc hold_tree_wires {block new_names} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[$net getWireType] ne "ROUTED"} continue
    set touched 0
    foreach iterm [$net getITerms] {
      if {[dict exists $new_names [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
    if {$touched} continue
    $net setWireType FIXED
    lappend held $net
  }
  puts "eco: [llength $held] clock tree nets keep their wires"
  return $held
}

proc release_tree_wires {held} {
  foreach net $held {
    $net setWireType ROUTED
  }
}
