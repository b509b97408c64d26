# The split way's north bank mirrored to MY, its pin edge away from the west strip
set expected_failure macros/tiers
set macro [find_macro 4 1 0]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setLocation $x $y
