# Spare set of the four-lane derivative, where it differs from the five-lane
# block's: the stash cluster stands in the east area with the stash, and a
# check unit's share in the band or, where global placement put the unit
# there, in the east area
set spare_plan_clusters {
  stash east_area 6  engine east_area 10  ring east_area 6
  west_north west_strip 3  west_south west_strip 3
}
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  foreach candidate $check_candidates {
    lappend spare_plan_clusters lane${lane}_check$candidate {band east_area} $spare_plan_share_groups
  }
}
