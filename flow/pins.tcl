# Pins by edge, in lane order

proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {[llength $bits] == 0} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 -decreasing $bits] {lindex $bit 1}]
}

# Spreads the pins evenly from the start of a span to its end, alternating layers
proc place_edge_pins {names edge layers start end} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($end - $start) / double($count)}]
  set position [expr {$start + $step / 2.0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  {set location [list 0 $position]}
      east  {set location [list $die_width $position]}
      south {set location [list $position 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
}

set lanes [llength [port_bits lane_req_valid]]
set request_width [expr {[llength [port_bits lane_req_data]] / $lanes}]
set response_width [expr {[llength [port_bits lane_rsp_data]] / $lanes}]
set lane_request_pins {}
set lane_response_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend lane_request_pins "lane_slot_open\[$lane\]" "lane_req_valid\[$lane\]"
  for {set bit [expr {($lane + 1) * $request_width - 1}]} {$bit >= $lane * $request_width} {incr bit -1} {
    lappend lane_request_pins "lane_req_data\[$bit\]"
  }
  lappend lane_response_pins "lane_rsp_valid\[$lane\]"
  for {set bit [expr {($lane + 1) * $response_width - 1}]} {$bit >= $lane * $response_width} {incr bit -1} {
    lappend lane_response_pins "lane_rsp_data\[$bit\]"
  }
}

# West edge
# Requests cover the whole west strip, lane 0 northmost, so lanes 0 and 1
# enter beside the north tier and lanes 3 and 4 beside the south tier, next
# to their replicas.
place_edge_pins [lreverse $lane_request_pins] west {M4 M6} $core_bottom $core_top

# East edge
# Responses lie between the band and the keep-out, lane 0 northmost.
place_edge_pins [lreverse $lane_response_pins] east {M4 M6} $band_bottom $keepout_bottom

# South edge
# Maintenance and ring pins lie under replica 2's pairs at the east end of
# the south tier, below the engine and ring node, and their nets cross the
# SRAMs on M5 and M7. Clock, reset and scan enable pins stand alone at the
# south end of a channel or of the east strip, where their first cell can
# stand beside the pin; clk takes the middle channel of the tier. Scan data
# pins, timed only at the shift clock, take the west end.
proc south_channel_centre {index} {
  global tier_west single_width footprint_width pair_width channel
  return [expr {$tier_west + $single_width + $index * $pair_width + $footprint_width + $channel / 2.0}]
}

set replica_2_west [expr {[south_channel_centre [expr {$south_pairs - 2}]] - $channel / 2.0 - $footprint_width}]
set east_strip_centre [expr {($south_east + $core_right) / 2.0}]
set lone_pins [list \
  scan_en [south_channel_centre 0] \
  rst_n [south_channel_centre 1] \
  clk [south_channel_centre [expr {$south_pairs / 2}]] \
  ring_rst_n [expr {$east_strip_centre - 1.0}] \
  ring_clk [expr {$east_strip_centre + 1.0}]]
foreach {name x} $lone_pins {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
}

set scan_pins [concat [lreverse [port_bits scan_in]] [lreverse [port_bits scan_out]]]
place_edge_pins $scan_pins south {M5 M7} $core_left [expr {[south_channel_centre 0] - $channel}]

set interface_pins [concat \
  mnt_cmd_valid [port_bits mnt_cmd_data] mnt_cmd_ready mnt_cpl_valid [port_bits mnt_cpl_data] \
  ring_in_valid [port_bits ring_in_data] ring_out_valid [port_bits ring_out_data]]
place_edge_pins $interface_pins south {M5 M7} $replica_2_west $south_east

set south_count [expr {[llength $lone_pins] / 2 + [llength $scan_pins] + [llength $interface_pins]}]
set placed [expr {[llength $lane_request_pins] + [llength $lane_response_pins] + $south_count}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pins: $placed of $ports ports placed"
}
puts "pins: $placed pins, [llength $lane_request_pins] west, [llength $lane_response_pins] east, $south_count south"
puts [format "pins: west y %.3f to %.3f, east y %.3f to %.3f, maintenance and ring x %.3f to %.3f" \
  $core_bottom $core_top $band_bottom $keepout_bottom $replica_2_west $south_east]
foreach {name x} $lone_pins {
  puts [format "pins: %s at x %.3f" $name $x]
}
