# Response valid pins of the first and the last lane trade places on the east edge
set expected_failure pins/east-order
set last "lane_rsp_valid\[[expr {$::env(LANES) - 1}]\]"
set first [pin_centre {lane_rsp_valid[0]}]
set second [pin_centre $last]
# Each keeps its own distance from the edge, since the two may be on layers
# of different pin depth
move_pin {lane_rsp_valid[0]} [lindex $first 0] [lindex $second 1]
move_pin $last [lindex $second 0] [lindex $first 1]
