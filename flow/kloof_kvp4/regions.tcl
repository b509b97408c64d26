# Kloof-KVP four-lane derivative: region plan
#
# Two tiers of four pairs leave a band of about 11 um, whose free area is
# about two thirds of four lanes' band logic in release 3.0's plan. The lane
# is therefore cut finer than in the five-lane plan. The request end and the
# zero-length marks stay with the ingress in the west strip. The tag and
# status stages from n+5 on, the merge and the transport go to the east area
# with the responses, which the transport cycles reach. The stash, the
# snapshot crossing and the write fan-out's band stage are planned into the
# east area with the engine. The way checks stay at the band ends of their
# channels, and the band keeps the request fields that ride along to the
# checks, the stash candidates and their checks. Planned so, the west strip,
# the band and the east area each come to about 60% at global placement.
rename unit_of lane_unit_of

proc unit_of {name} {
  set unit [lane_unit_of $name]
  if {![regexp {^lane(\d+)/band$} $unit -> lane]} {
    return $unit
  }
  set base [regsub -all {\[\d+\]} [lindex [split [regsub {\$.*$} [core_name $name] {}] .] end] {}]
  if {[regexp {^(request_end.*|zero_length\d)$} $base]} {
    return lane$lane/fields
  }
  if {[regexp {^(tag[56]|merged_.*|transport_.*|in_flight|ev_.*|access_given5)$} $base]} {
    return lane$lane/late
  }
  if {$base eq "stash_candidate"} {
    return lane$lane/check2
  }
  return $unit
}

set region_plan {
  lane*/check0 channel
  lane*/check1 channel
  */way* channel
  {lane*/ingress lane*/fields} west_strip
  {lane*/response lane*/late} east_area
  {u_engine u_ring u_counters u_commit_xing u_ring_rst_sync landing} east_area
  {u_stash u_snap_xing u_fanout} east_area
  * band
}
