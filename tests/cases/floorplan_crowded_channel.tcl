# Cells from elsewhere crowded into the channel of way 0/0, judged as the global placement
set expected_failure density/channel_0/0
set global_case 1
set west [[find_macro 0 0 0] getBBox]
set east [[find_macro 0 0 1] getBBox]
set left [expr {[$west xMax] + $dbu}]
set right [expr {[$east xMin] - $dbu}]
set bottom [$west yMin]
set row 0
set moved 0
foreach inst [$block getInsts] {
  if {$moved == 400} {
    break
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master getWidth] > $right - $left} {
    continue
  }
  $inst setLocation $left [expr {$bottom + ($row % 300) * [$master getHeight]}]
  incr row
  incr moved
}
