# The south tier's westmost bank moved 2 um south, its halo past the core edge
set expected_failure macros/overlap
move_macro [west_macro south] 0.0 -2.0
