# clk moved under an SRAM of replica 3, where no root buffer can stand at the pin
set expected_failure pins/sides
set macro_box [[find_macro 3 1 1] getBBox]
move_pin clk [expr {([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu}] [lindex [pin_centre clk] 1]
