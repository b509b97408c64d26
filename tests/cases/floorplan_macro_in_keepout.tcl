# The north tier's east SRAM moved 10 um east, into the keep-out
set expected_failure keep-out/instances
set macro [find_macro 1 1 1]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + 10 * $dbu}] $y
