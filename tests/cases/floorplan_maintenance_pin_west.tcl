# mnt_cmd_valid moved to the south edge under replica 3, away from the engine
set expected_failure pins/sides
set macro_box [[find_macro 3 0 0] getBBox]
move_pin mnt_cmd_valid [expr {([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu}] [lindex [pin_centre mnt_cmd_valid] 1]
