# Cells from the west strip stacked into the east area above replica 2, judged as the global placement
set expected_failure density/east_area
set global_case 1
set keepout_left [expr {round(0.8 * [[$block getDieArea] xMax])}]
set core_right [[$block getCoreArea] xMax]
set bottom [[[find_macro 2 1 1] getBBox] yMax]
set row_height [expr {round(0.27 * $dbu)}]
set x [expr {$keepout_left + $dbu}]
set y [expr {$bottom + 2 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {$moved == 3000} {
    break
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [lindex [$inst getLocation] 0] > 9 * $dbu} {
    continue
  }
  if {$x + [$master getWidth] > $core_right - $dbu} {
    set x [expr {$keepout_left + $dbu}]
    set y [expr {$y + $row_height}]
  }
  $inst setLocation $x $y
  set x [expr {$x + [$master getWidth]}]
  incr moved
}
