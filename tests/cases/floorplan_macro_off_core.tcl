# The south tier's single bank moved 2 um south, its halo past the core edge
set expected_failure macros/overlap
move_macro [find_macro 4 1 1] 0.0 -2.0
