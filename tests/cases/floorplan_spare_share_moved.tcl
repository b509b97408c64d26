# The share beside lane 2's way-1 check moved 25 um east along the band
set expected_failure spares/lane2_check1/distance
foreach inst [$block getInsts] {
  if {[string match spare_lane2_check1_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 25 * $dbu}] $y
    $inst setPlacementStatus FIRM
  }
}
