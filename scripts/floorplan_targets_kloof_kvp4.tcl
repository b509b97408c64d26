# Floorplan targets of the four-lane derivative, where they differ from the
# five-lane block's

# Channels narrow to 4.2 um at the least, so that the fullest channel stays
# under 75% after routing
set min_channel 4.2

# Two tiers of four pairs, replica 2 ending the south tier beside the east area
set tiers {
  north {pairs {{0 0} {0 1} {1 0} {1 1}} orient {MY R0}}
  south {pairs {{3 0} {3 1} {2 0} {2 1}} orient {R180 MX}}
}

# The outline is the utilization rule's own solution for this netlist, where
# the five-lane block keeps release 1.0's larger outline. The rule does not
# count the port buffers (1,018 cells) and the spares that placement adds,
# about two points of the free core, so the placed design may sit up to
# seven points above the rule's 58%.
set utilization_tolerance 7.0
