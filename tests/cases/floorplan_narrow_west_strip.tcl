# Both single banks moved 4.2 um west, leaving a 5.34 um west strip
set expected_failure west-strip
move_macro [find_macro 4 1 0] -4.2 0.0
move_macro [find_macro 4 1 1] -4.2 0.0
