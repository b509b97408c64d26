# Replicas 3 and 2 trade their way 0 pairs in the south tier
set expected_failure macros/tiers
foreach bank {0 1} {
  set first [find_macro 3 0 $bank]
  set second [find_macro 2 0 $bank]
  set first_place [$first getLocation]
  set second_place [$second getLocation]
  $first setPlacementStatus PLACED
  $second setPlacementStatus PLACED
  $first setLocation {*}$second_place
  $second setLocation {*}$first_place
}
