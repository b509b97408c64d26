# Kloof-KVP four-lane derivative: macro tiers
#
# Four replicas make eight ways, four pairs in each tier, so no way is split.
# Replicas stand in lane order, north tier west to east and then the south
# tier, except that replica 2 ends the south tier beside the east area, since
# the engine reads its way registers. Orientations are the five-lane block's,
# with rd_out toward the band.
set tiers {
  north {pairs {{0 0} {0 1} {1 0} {1 1}} orient {MY R0}}
  south {pairs {{3 0} {3 1} {2 0} {2 1}} orient {R180 MX}}
}
