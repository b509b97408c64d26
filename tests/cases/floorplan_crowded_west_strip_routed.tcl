# Buffers of about 160 um2 added to the final layout's west strip, as hold
# repair on the request inputs would, judged as the routed layout
set expected_failure density/routed/west_strip
set routed_case 1
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set strip_right [expr {[[[west_macro north] getBBox] xMin] - $dbu}]
set left [expr {[[$block getCoreArea] xMin]}]
set bottom [expr {[[$block getCoreArea] yMin]}]
set area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
set x $left
set y $bottom
for {set index 0} {$index * $area < 160.0} {incr index} {
  if {$x + [$buffer getWidth] > $strip_right} {
    set x $left
    set y [expr {$y + [$buffer getHeight]}]
  }
  set inst [odb::dbInst_create $block $buffer case_west_buffer$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [$buffer getWidth]}]
}
