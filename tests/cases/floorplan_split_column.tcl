# The split way's south bank moved 0.5 um east, out of the north bank's column
set expected_failure macros/split-column
move_macro [find_macro 4 1 1] 0.5 0.0
