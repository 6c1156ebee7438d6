# hold at the output ports as sign-off times it. The constraints count an
# output's minimum delay from a reference register's clock pin; the router
# takes that register's late arrival less the clock path that it shares
# with the launching register, sign-off takes its early arrival
# (runs/flow_correlation.rst: the flow read output hold 42 ps worse than
# sign-off at the top's fast corner and 12 to 27 ps at the partitions'
# outputs, and padded every result bit with hold buffers for it). After the
# constraints are read, each output's minimum delay is raised by that
# difference at the fast corner, so that the flow's hold check at the port
# is sign-off's; at the slow corner the flow stays the more pessimistic,
# since the register's spread is wider there. Sign-off reads the
# constraints as they are written.
#
# where the routes are repaired, the raise stops at that repair's hold
# margin (output_hold_cap), so that the router too reads no output hold
# below zero with the constraints as written: raised by the whole
# difference, revision B's top read -0.44 ps in the router at the fast
# corner where sign-off read +16.2 ps (runs/flow_correlation.rst)
proc oh_window {pin} {
  # the fast corner, or the one corner of a session that has no other
  if {[catch {with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}}]} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
  }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "output hold: no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# clock pins from a register's clock pin up to the clock port: the output
# pin of each buffer, inverter and clock gate on the way
proc oh_clock_path {block iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend path "[$inst getName]/[[$driver getMTerm] getName]"
    set net NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return $path
}

# the register that drives an output port through buffers and inverters,
# or NULL where logic or a partition drives it
proc oh_launch {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      return $clock
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[$inst getMaster] isBlock]} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

proc match_output_hold {} {
  set block [ord::get_db_block]
  set lowered 0
  set largest 0.0
  set windows {}
  foreach name {core fabric} {
    if {![info exists ::$name]} continue
    set spec [set ::$name]
    set clock [lindex $spec [expr {[lsearch -exact $spec -clock] + 1}]]
    set reference [lindex $spec [expr {[lsearch -exact $spec -reference_pin] + 1}]]
    lassign [oh_window $reference] reference_early reference_late
    set reference_path [oh_clock_path $block [$block findITerm [get_full_name $reference]]]
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      set launch [oh_launch [$bterm getNet]]
      if {$launch eq "NULL"} continue
      set path [oh_clock_path $block $launch]
      if {[lindex $path end] ne [lindex $reference_path end]} continue
      # the spread of the clock path that the two registers share
      set credit 0.0
      foreach pin $path {
        if {[lsearch -exact $reference_path $pin] >= 0} {
          if {![dict exists $windows $pin]} {
            dict set windows $pin [oh_window [get_pins $pin]]
          }
          lassign [dict get $windows $pin] early late
          set credit [expr {$late - $early}]
          break
        }
      }
      set difference [expr {$reference_late - $reference_early - $credit}]
      if {[info exists ::output_hold_cap]} {
        set difference [expr {min($difference, $::output_hold_cap)}]
      }
      if {$difference <= 0.0} continue
      set_output_delay -clock $clock -reference_pin $reference -min [format %.1f $difference] \
        [get_ports [$bterm getName]]
      incr lowered
      set largest [expr {max($largest, $difference)}]
    }
  }
  puts [format "output hold: %d minimum output delays raised, by up to %.1f ps" $lowered $largest]
}
