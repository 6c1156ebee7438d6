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

# new signal nets whose pins lie far apart are routed at twice the layers'
# spacing, so that none runs for long on the track beside a wire of the
# base, where its coupling would slow a clock trunk
set ::long_net_span 50.0
proc space_long_nets {block new_insts} {
  set rule [$block findNonDefaultRule eco_long]
  if {$rule eq "NULL"} {
    create_ndr -name eco_long -spacing *2
    set rule [$block findNonDefaultRule eco_long]
  }
  set micron [$block getDbUnitsPerMicron]
  set spaced 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
    if {[$net getWire] ne "NULL"} continue
    set new 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $new_insts $inst]} {
        set new 1
      }
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {!$new || [llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    if {$span > $::long_net_span} {
      $net setNonDefaultRule $rule
      incr spaced
    }
  }
  puts "eco: $spaced new nets over $::long_net_span um routed at twice the spacing"
}
