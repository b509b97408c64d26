# A north-tier SRAM flipped to MX, with rd_out away from the band
set expected_failure macros/tiers
set macro [find_macro 0 1 1]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setOrient MX
$macro setLocation $x $y
