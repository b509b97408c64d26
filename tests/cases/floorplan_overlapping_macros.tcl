# Replica 3's way 1 bank 0 moved 3 um west, onto the halo and body of way 0's bank 1
set expected_failure macros/overlap
move_macro [find_macro 3 1 0] -3.0 0.0
