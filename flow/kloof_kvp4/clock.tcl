# Kloof-KVP four-lane derivative: clock tree settings

# Request registers clocked early
# The registers that capture from lane_req_valid and lane_req_data stand in
# the west strip, and hold repair gives them about three hold cells an input
# bit, about 77 cells for each ps of their clock arrival at FF. The strip had
# 0.4 points of routed room in release 4.0. Each leaf's request registers are
# therefore tried on a buffer of their own, beside them and driven from the
# leaf buffer's input. A group stays there where that clocks it earlier at
# FF and no more than 8 ps ahead of the mean arrival at either corner, inside
# the port skew window, and goes back to its leaf elsewhere.
set request_lead_limit 8.0
set request_clock_buffer [[ord::get_db] findMaster $::env(CTS_BUFFERS)]
set block [ord::get_db_block]

set request_registers {}
foreach pin [get_fanout -from [get_ports lane_req_*] -endpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential]} {
    dict set request_registers [sta::sta_to_db_inst $cell] 1
  }
}

set request_leaves {}
foreach register [dict keys $request_registers] {
  set clock_pin [$register findITerm CLK]
  dict lappend request_leaves [[$clock_pin getNet] getName] $clock_pin
}

# Mean arrival of each leaf's request registers, less the mean over every
# register of clk, at SS and FF
proc request_leads {groups} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set clock [get_clocks clk]
  set leads {}
  foreach corner {slow fast} {
    set mean [mean_register_arrival [all_registers -clock $clock -edge_triggered -clock_pins] $clock $corner]
    dict for {leaf clock_pins} $groups {
      set pins [lmap clock_pin $clock_pins {sta::db_to_sta_pin $clock_pin}]
      dict lappend leads $leaf [expr {[mean_register_arrival $pins $clock $corner] - $mean}]
    }
  }
  return $leads
}

set on_leaves [request_leads $request_leaves]

set index 0
set request_buffers {}
dict for {leaf_name clock_pins} $request_leaves {
  set leaf [$block findNet $leaf_name]
  set leaf_driver [net_driver $leaf]
  if {$leaf_driver eq "" || ![is_repeater_master [[$leaf_driver getInst] getMaster]]} {
    error "clock: leaf $leaf_name of request registers has no tree buffer"
  }
  set parent [[repeater_input [$leaf_driver getInst]] getNet]
  set x 0
  set y 0
  foreach clock_pin $clock_pins {
    lassign [iterm_centre $clock_pin] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $clock_pins]
  set net [place_clock_buffer $request_clock_buffer clkbuf_request_$index clk_request_$index $parent \
    [expr {$x / $count}] [expr {$y / $count}]]
  foreach clock_pin $clock_pins {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  dict set request_buffers $leaf_name [list [$block findInst clkbuf_request_$index] $net $leaf]
  incr index
}

set on_buffers [request_leads $request_leaves]

set kept 0
set moved 0
dict for {leaf_name clock_pins} $request_leaves {
  lassign [dict get $on_leaves $leaf_name] leaf_slow leaf_fast
  lassign [dict get $on_buffers $leaf_name] buffer_slow buffer_fast
  lassign [dict get $request_buffers $leaf_name] buffer net leaf
  if {$buffer_fast < $leaf_fast && min($buffer_slow, $buffer_fast) >= -$request_lead_limit} {
    incr moved [llength $clock_pins]
    puts [format "clock: %d request registers of %s on %s, %+.1f ps from the mean at SS and %+.1f at FF (%+.1f and %+.1f on the leaf)" \
      [llength $clock_pins] $leaf_name [$buffer getName] $buffer_slow $buffer_fast $leaf_slow $leaf_fast]
    continue
  }
  foreach clock_pin $clock_pins {
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr kept [llength $clock_pins]
}
puts "clock: [dict size $request_registers] request registers, $moved on buffers of their own and $kept left on their leaves"
