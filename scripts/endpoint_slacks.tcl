# Setup and hold slack at every timing endpoint of a routed layout, and the
# clock arrival at the leaves that CLOCK_LEAVES names (lines "lane flop leaf
# driver"), written to ENDPOINT_SLACKS as "check pin slack" and "leaf corner
# net sinks earliest latest" lines, in ps. A report for comparing two
# layouts, not a check.

source [file join [file dirname [info script]] .. flow setup.tcl]
read_libraries slow fast
set ::clock_tree_built 1

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SLACK_DEF)
read_timing_setup
read_constraints_on {
  read_spef -corner slow $::env(SLACK_SPEF_SLOW)
  read_spef -corner fast $::env(SLACK_SPEF_FAST)
}

set out [open $::env(ENDPOINT_SLACKS) w]

# Worst setup slack over the corners falls at SS and worst hold at FF
set ends [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SI] [get_pins -hierarchical */SE] \
  [get_pins -hierarchical */ENA] [all_outputs]]
foreach pin $ends {
  set name [get_full_name $pin]
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {$slack ne "" && abs($slack) < 1e6} {
      puts $out [format "%s %s %.2f" $check $name $slack]
    }
  }
}

# Clock arrival at each named leaf's sinks, late at SS and early at FF
if {[info exists ::env(CLOCK_LEAVES)] && $::env(CLOCK_LEAVES) ne ""} {
  set file [open $::env(CLOCK_LEAVES)]
  foreach line [split [read $file] \n] {
    if {[llength $line] < 3} {
      continue
    }
    set leaf [lindex $line 2]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set arrivals {}
      foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
        lappend arrivals [get_property $pin $property]
      }
      set arrivals [lsort -real $arrivals]
      puts $out [format "leaf %s %s %d %.2f %.2f" $corner $leaf [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
    }
  }
  close $file
}
close $out
