set step $::env(STEP)
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set figures $::env(FIGURES)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# worst slack, then each port's arrival and slack at both sides; an input's
# arrival is its external delay as the timer applies it, and an output's
# slack moves with its external delay
proc write_figures {path} {
  set file [open $path w]
  puts $file "item\tside\tvalue_ps"
  puts $file [format "worst\tsetup\t%.4f" [worst_slack -max]]
  puts $file [format "worst\thold\t%.4f" [worst_slack -min]]
  set ports [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
  foreach name $ports {
    set port [get_ports $name]
    set direction [sta::port_direction $port]
    if {$direction ni {input output}} continue
    set pin [sta::get_port_pin $port]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      puts $file "$direction $name\t$property\t[figure [get_property $pin $property]]"
    }
    foreach property {slack_max slack_min} {
      puts $file "$direction $name\t$property\t[figure [get_property $port $property]]"
    }
  }
  close $file
}

proc figure {value} {
  if {[string is double -strict $value]} {
    return [format %.4f $value]
  }
  return $value
}

# one corner a session, as sign-off times them; the SRAMs have a typical
# view only, which serves at every corner
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
}
if {$design ne "rau"} {
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram7_64x256.lib
}
foreach view $::env(BLOCK_LIBS) {
  read_liberty $view
}
source $platform/liberty_suppressions.tcl

if {$step eq "write"} {
  # the project's constraints on the final layout: the port budgets count
  # from the register nearest the mean clock arrival, which only the wires
  # and the propagated tree show, so the parasitics come first; they are
  # read again because a load set after an arrival was asked for is timed
  # wrongly until then
  read_db $::env(RESULTS)/final.odb
  read_spef $::env(RESULTS)/final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS)/final.spef
  write_figures $figures

  # the constraints as the timer holds them, each reference register named;
  # the written comments give way to a line of origin and to the units,
  # which a reader whose libraries use others is warned of
  set written $::env(OUT).written
  write_sdc -no_timestamp -digits 4 $written
  set source [open $written]
  set target [open $::env(OUT) w]
  puts $target "# $design, $mode mode, $corner corner: $::env(SDC), each budget counted from a register of the final layout"
  puts $target "set_units -time ps -capacitance fF"
  while {[gets $source line] >= 0} {
    if {[string match "#*" $line]} continue
    puts $target $line
  }
  close $source
  close $target
  file delete $written
} else {
  # a fresh session with the hand-off files alone; the constraints may
  # source nothing
  set handoff $::env(HANDOFF)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  foreach view $::env(BLOCK_LEFS) {
    read_lef $view
  }
  read_verilog $handoff/$design/$design.v
  link_design $design
  rename source handoff_source
  proc source {args} {
    error "the hand-off constraints source $args"
  }
  read_sdc $handoff/$design/${design}_${mode}_$corner.sdc
  rename source {}
  rename handoff_source source
  read_spef $handoff/$design/$design.spef
  write_figures $figures
}
puts [format "%s %s %s %s: setup %.2f ps, hold %.2f ps" $step $design $mode $corner [worst_slack -max] [worst_slack -min]]
