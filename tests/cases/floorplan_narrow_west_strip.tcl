# The westmost bank of each tier moved west, leaving a 5.34 um west strip
set expected_failure west-strip
set strip [expr {([[[west_macro north] getBBox] xMin] - [[$block getCoreArea] xMin]) / double($dbu) - 1.0}]
move_macro [west_macro north] [expr {5.34 - $strip}] 0.0
move_macro [west_macro south] [expr {5.34 - $strip}] 0.0
