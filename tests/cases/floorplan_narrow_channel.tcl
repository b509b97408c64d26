# Lane 3 way 0's bank 1 moved 1 um west, leaving a 3.5 um channel
set expected_failure channel/3/0
set macro [find_macro 3 0 1]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation [expr {$x - $dbu}] $y
