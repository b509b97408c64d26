# Request pins squeezed into 100 um at the north end of the west edge, in order
set expected_failure pins/west-span
set names {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(lane_req_|lane_slot_open)} [$bterm getName]]} {
    lappend names [list [lindex [pin_centre [$bterm getName]] 1] [$bterm getName]]
  }
}
set top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set names [lsort -real -index 0 $names]
set step [expr {100.0 / [llength $names]}]
set index 0
foreach item $names {
  lassign $item y name
  move_pin $name [lindex [pin_centre $name] 0] [expr {$top - 100.0 + $index * $step}]
  incr index
}
