# Kloof-KVP four-lane derivative: region plan
#
# Two tiers of four pairs leave a band of about 11 um, whose free area is
# about two thirds of four lanes' band logic. The east area below the
# keep-out is about 44 x 137 um. The stash, the snapshot crossing and the
# write fan-out's band stage are therefore planned into the east area with
# the engine, and the stash candidate checks of the lanes nearest to it
# follow, until the band and the east area land near 60% at global
# placement. The way checks stay at the band ends of their channels.
set region_plan {
  lane*/check0 channel
  lane*/check1 channel
  */way* channel
  lane*/ingress west_strip
  lane*/response east_area
  {u_engine u_ring u_counters u_commit_xing u_ring_rst_sync landing} east_area
  {u_stash u_snap_xing u_fanout} east_area
  {lane2/check2 lane3/check2} east_area
  * band
}
