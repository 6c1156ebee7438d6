set ::clock_tree_built 1
source flow/load_top.tcl

# the worst setup and hold slack of the paths through the ECO's cells, for
# the run record, in the mode of the constraints given and at both corners;
# read from the final layout's parasitics
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}
read_budgets

set names {}
set file [open $results/eco_cells.txt]
foreach line [split [read $file] \n] {
  if {[lindex [split $line " "] 0] eq "added"} {
    lappend names [lindex [split $line " "] 1]
  }
}
close $file

set pins {}
foreach name $names {
  set cell [get_cells -quiet [string map {\\ {}} $name]]
  if {[llength $cell] == 0} {
    set cell [get_cells -quiet $name]
  }
  if {[llength $cell] == 0} {
    error "new paths: no cell $name"
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend pins $pin
  }
}
puts "new paths: [llength $names] new cells, [llength $pins] output pins"

set mode [file rootname [file tail $::env(SDC)]]
set out [open $results/new_paths_$mode.txt w]
foreach scene {slow fast} {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $scene -through $pins -format end -group_path_count 1
    }
    # one line for each path group; the worst of them
    set slack ""
    set end ""
    foreach line [split $text \n] {
      if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((?:MET|VIOLATED)\)} $line -> here value]} {
        if {$slack eq "" || $value < $slack} {
          set slack $value
          set end $here
        }
      }
    }
    if {$slack eq ""} {
      error "new paths: no path through the new cells at $scene $side\n$text"
    }
    puts $out [format "%s %s %s %.1f %s" $mode $scene [dict get {max setup min hold} $side] $slack $end]
    puts [format "new paths: %s %s %s %.1f ps at %s" $mode $scene [dict get {max setup min hold} $side] $slack $end]
  }
}
close $out
