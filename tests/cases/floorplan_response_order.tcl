# Response valid pins of lanes 0 and 4 trade places on the east edge
set expected_failure pins/east-order
set first [pin_centre {lane_rsp_valid[0]}]
set second [pin_centre {lane_rsp_valid[4]}]
move_pin {lane_rsp_valid[0]} {*}$second
move_pin {lane_rsp_valid[4]} {*}$first
