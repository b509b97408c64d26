# Kloof-KVP four-lane derivative: spare clusters
#
# The stash stands in the east area, and the lanes' ingress in two halves of
# the west strip. A check unit's share stands in the band or, for a stash
# check planned east, in the east area.
set spare_clusters {
  stash      east_area  {u_stash}                     6
  engine     east_area  {u_engine}                    10
  ring       east_area  {u_ring}                      6
  west_north west_strip {lane0/ingress lane1/ingress} 3
  west_south west_strip {lane2/ingress lane3/ingress} 3
}
set spare_share_regions {band east_area}
