# Cells from elsewhere crowded into the channel of way 0/0, judged as the global placement
set expected_failure density/channel_0/0
set global_case 1
set west [[find_macro 0 0 0] getBBox]
set east [[find_macro 0 0 1] getBBox]
set left [expr {[$west xMax] + $dbu}]
set right [expr {[$east xMin] - $dbu}]
set bottom [$west yMin]
set top [$west yMax]

# Cells worth a fifth of the channel's area, so the case fails by a wide
# margin whatever the placement left there
set goal [expr {0.2 * ($right - $left) * ($top - $bottom)}]
set row 0
set moved_area 0.0
foreach inst [$block getInsts] {
  if {$moved_area >= $goal} {
    break
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master getWidth] > $right - $left} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= [$west xMin] && $x <= [$east xMax] && $y >= $bottom && $y <= $top} {
    continue
  }
  $inst setLocation $left [expr {$bottom + ($row % 300) * [$master getHeight]}]
  incr row
  set moved_area [expr {$moved_area + double([$master getWidth]) * [$master getHeight]}]
}
