# The share beside lane 2's way-1 check moved 60 um north, beyond the reach
# of every leaf of its check unit
set expected_failure spares/lane2_check1/leaf-distance
foreach inst [$block getInsts] {
  if {[string match spare_lane2_check1_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 60 * $dbu}]
    $inst setPlacementStatus FIRM
  }
}
