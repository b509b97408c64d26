# A north-row SRAM flipped to MX, with rd_out away from the band
set expected_failure macros/rows
set macro [find_macro 0 1 1]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setOrient MX
$macro setLocation $x $y
