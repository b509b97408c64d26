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
# Requests run down from the north-west corner to the band's south side, lane 0
# first, beside the west strip and the west end of the band.
set band_bottom [expr {$south_y + $macro_height + $halo}]
place_edge_pins [lreverse $lane_request_pins] west {M4 M6} $band_bottom $core_top

# East edge
# Responses lie between the band and the keep-out, lane 0 northmost.
place_edge_pins [lreverse $lane_response_pins] east {M4 M6} $band_bottom $keepout_bottom

# South edge
# Ring and scan pins face the ring node in the west of the south-west corner,
# the clocks and resets come next, and the maintenance pins lie beside the
# engine at the corner's east end, next to replica 3.
set south_pins [concat \
  ring_rst_n ring_clk ring_in_valid [port_bits ring_in_data] ring_out_valid [port_bits ring_out_data] \
  scan_en [lreverse [port_bits scan_in]] [lreverse [port_bits scan_out]] \
  rst_n clk \
  mnt_cmd_valid [port_bits mnt_cmd_data] mnt_cmd_ready mnt_cpl_valid [port_bits mnt_cpl_data]]
place_edge_pins $south_pins south {M5 M7} $core_left $south_west

set placed [expr {[llength $lane_request_pins] + [llength $lane_response_pins] + [llength $south_pins]}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pins: $placed of $ports ports placed"
}
puts "pins: $placed pins, [llength $lane_request_pins] west, [llength $lane_response_pins] east, [llength $south_pins] south"
