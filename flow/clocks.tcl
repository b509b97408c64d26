# SRAM clock gates and clock tree reports

proc is_repeater_master {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

# Whether a net reaches a clock port through buffers and inverters alone,
# with no clock gate on the way
proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {![is_repeater_master [$driver getMaster]]} {
          return 0
        }
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal]} {
            set input $pin
          }
        }
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM clock pin is driven by a clock gate of its own. Takes each such
# gate's clock pin off its net and returns {gate_clock sram_clock} pairs.
proc detach_sram_gate_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]] \
          || [llength [$net getITerms]] != 2} {
        error "clock: [$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
      }
      set gate_clock [[$driver getInst] findITerm CLK]
      lappend pins [list $gate_clock $iterm]
      $gate_clock disconnect
    }
  }
  puts "clock: [llength $pins] SRAM clock gates taken off the tree"
  return $pins
}

# Output pin that drives a net, or ""
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Input pin of a buffer or inverter
proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock gate that clocks the register which launches a net, through buffers
# and inverters on both sides; "" where no gate clocks it
proc launching_gate {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set clock [[$inst findITerm CLK] getNet]
      for {set level 0} {$level < 64 && $clock ne "NULL"} {incr level} {
        set source [net_driver $clock]
        if {$source eq ""} {
          return ""
        }
        set gate [$source getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
          return $gate
        }
        if {![is_repeater_master [$gate getMaster]]} {
          return ""
        }
        set clock [[repeater_input $gate] getNet]
      }
      return ""
    }
    if {![is_repeater_master [$inst getMaster]]} {
      return ""
    }
    set net [[repeater_input $inst] getNet]
  }
  return ""
}

# Buffer of a clock pin: a new cell at x y, driven from a net, driving a new
# clock net. The net needs its own name, since a netlist wire named like a
# cell stops the sign-off tools from reading it.
proc place_clock_buffer {master name net_name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Registers that capture from an input or launch to an output, as database
# instances, with the constraints' case analysis in force
proc port_registers {} {
  set inputs [lmap port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set port
  }]
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} {
      dict set registers [sta::sta_to_db_inst $cell] 1
    }
  }
  return $registers
}

# How many registers of a set a clock net reaches, through buffers, inverters
# and clock gates
proc registers_below {net registers} {
  set found 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $registers $inst]} {
        incr found
      } elseif {[is_repeater_master $master] || [string match ICG* [$master getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $found
}

# Hangs each SRAM's clock gate on the clock net at the input of the gate
# that clocks most of the registers launching the SRAM's inputs (its write
# data register), and places it beside the SRAM's clock pin. The SRAM is
# then clocked about a gate and a leaf buffer ahead of those registers,
# which eases hold into it.
#
# A pin more than driver_distance um from its write gate is driven through a
# buffer beside the write gate, so that its long wire loads that buffer
# alone. On the tree's net, which clocks many registers besides the gate,
# such a wire made all of them late. A pin whose write gate's net also leads
# to port registers gets the same buffer, since port registers are held near
# the mean arrival.
proc attach_sram_gate_clocks {pins buffer_name driver_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  set ports [port_registers]
  set index 0
  foreach pair $pins {
    lassign $pair gate_clock iterm
    set sram_gate [$gate_clock getInst]
    set macro [$iterm getInst]
    set votes {}
    foreach input [$macro getITerms] {
      if {$input eq $iterm || ![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set gate [launching_gate [$input getNet]]
      if {$gate ne "" && [ungated_clock_net [[$gate findITerm CLK] getNet]]} {
        dict incr votes [$gate getName]
      }
    }
    if {[dict size $votes] == 0} {
      error "clock: no clock gate launches the inputs of [$macro getName]"
    }
    lassign [lsort -stride 2 -index 1 -integer -decreasing $votes] gate_name launched
    set gate [$block findInst $gate_name]
    set gate_net [[$gate findITerm CLK] getNet]
    lassign [iterm_centre $iterm] x y
    lassign [iterm_centre [$gate findITerm CLK]] gate_x gate_y
    set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
    set port_count [registers_below $gate_net $ports]

    set source_net $gate_net
    if {$distance > $driver_distance || $port_count > 0} {
      set source_net [place_clock_buffer $buffer_master clkbuf_macro_driver_$index clk_macro_driver_$index \
        $gate_net $gate_x $gate_y]
    }
    $gate_clock connect $source_net
    $sram_gate setLocation $x $y
    $sram_gate setPlacementStatus PLACED
    puts [format "clock: %s behind %s (%d of its inputs), %.1f um away, %d port registers on its net, through its gate %s on %s" \
      [$macro getName] $gate_name $launched $distance $port_count [$sram_gate getName] [$source_net getName]]
    incr index
  }
}

proc report_clock_trees {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    foreach check {setup hold} {
      with_output_to_variable text [list report_clock_skew -$check -corner $corner -digits 1]
      puts $channel $text
    }
    with_output_to_variable text [list report_clock_latency -corner $corner -digits 1]
    puts $channel $text
  }
  close $channel
}

# Clock timing of a pin at one corner: rising arrival midway between early
# and late, so that the derate drops out, and the largest rising slew
proc pin_rising_timing {pin clock corner} {
  set head "([get_name $clock] ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "clock: no rising arrival of [get_name $clock] at [get_full_name $pin]"
  }
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+) } $text -> least greatest]} {
    error "clock: no rising slew at [get_full_name $pin]"
  }
  return [list [expr {($early + $late) / 2.0}] $greatest]
}

# Arrival and slew at SS, then at FF, of each SRAM clock pin, by instance
proc sram_pin_timings {pins} {
  estimate_parasitics -placement
  set timings {}
  foreach pair $pins {
    set iterm [lindex $pair 1]
    set pin [sta::db_to_sta_pin $iterm]
    set clock [lindex [get_property $pin clocks] 0]
    dict set timings [get_full_name [get_cells -of_objects $pin]] \
      [concat [pin_rising_timing $pin $clock slow] [pin_rising_timing $pin $clock fast]]
  }
  return $timings
}

proc read_sram_clock_targets {file} {
  set targets {}
  set channel [open $file r]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 5} {
      error "clock: unread line of $file: $line"
    }
    dict set targets [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $targets
}

# How far a hang's estimate lies from its target: the largest difference in
# arrival or slew at SS and FF
proc sram_target_miss {values target} {
  return [tcl::mathfunc::max {*}[lmap value $values old $target {expr {abs($value - $old)}}]]
}

# Nets of a clock's tree from its port down through buffers alone, each with
# the net above it ("" at the port)
proc buffer_tree_nets {port_name} {
  set root [[[ord::get_db_block] findBTerm $port_name] getNet]
  set parents [dict create $root ""]
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [net_driver_output $inst]
      if {$output ne "NULL" && ![dict exists $parents $output]} {
        dict set parents $output $net
        lappend nets $output
      }
    }
  }
  return $parents
}

proc net_driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc manhattan_um {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $dbu}]
}

# Places where a buffer can tap a net: beside its driver and beside its sink
# nearest a point
proc tap_points {net point} {
  set points {}
  set driver [net_driver $net]
  if {$driver ne ""} {
    lappend points [iterm_centre $driver]
  }
  set nearest ""
  set best Inf
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set distance [manhattan_um [iterm_centre $iterm] $point]
      if {$distance < $best} {
        set best $distance
        set nearest [iterm_centre $iterm]
      }
    }
  }
  if {$nearest ne "" && ($driver eq "" || [manhattan_um $nearest [lindex $points 0]] > 2.0)} {
    lappend points $nearest
  }
  return $points
}

proc nearest_pin_um {net point} {
  set best Inf
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [manhattan_um [iterm_centre $iterm] $point])}]
  }
  return $best
}

# Hangs an SRAM clock gate by a candidate: {direct net} or {buffer net x y
# master}. Returns the new buffer, or "".
proc hang_sram_gate {gate_clock candidate name} {
  $gate_clock disconnect
  if {[lindex $candidate 0] eq "direct"} {
    $gate_clock connect [lindex $candidate 1]
    return ""
  }
  lassign $candidate kind net x y master_name
  set master [[ord::get_db] findMaster $master_name]
  set output [place_clock_buffer $master clkbuf_$name clk_$name $net $x $y]
  $gate_clock connect $output
  return [[ord::get_db_block] findInst clkbuf_$name]
}

proc unhang_sram_gate {gate_clock buffer} {
  $gate_clock disconnect
  if {$buffer ne ""} {
    set output [net_driver_output $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Hangs each SRAM clock gate where its estimated clock arrival at SS and FF
# comes closest to a target. The candidates are the gate's present hang and
# buffers of several sizes that tap the clock's buffer tree near the SRAM:
# the nearest nets, the write gate's net and the nets one and two levels
# above them, each beside its driver or its sink nearest the SRAM. Only a
# buffer's input loads a trunk net, and the wire to the gate is the buffer's
# own. The SRAM clock rule holds, since every new net leads to its gate
# alone. Candidate k of every SRAM is tried in one timing round.
proc hang_sram_gates_by_target {pins targets cells nearest_count reach_um shortlist_count} {
  set block [ord::get_db_block]
  set ports [port_registers]
  set start [clock seconds]
  set trees {}
  set sram_names {}
  set candidates {}
  set present {}
  foreach pair $pins {
    lassign $pair gate_clock iterm
    set sram [get_full_name [get_cells -of_objects [sta::db_to_sta_pin $iterm]]]
    if {![dict exists $targets $sram]} {
      error "clock: no target for $sram"
    }
    lappend sram_names $sram
    set point [iterm_centre $iterm]
    set source [$gate_clock getNet]
    set driver [net_driver $source]
    set own_buffer ""
    set write_net $source
    if {$driver ne "" && [string match clkbuf_macro_driver_* [[$driver getInst] getName]]} {
      set own_buffer [$driver getInst]
      set write_net [[repeater_input $own_buffer] getNet]
      lassign [$own_buffer getLocation] x y
      dict set present $sram [list buffer $write_net $x $y [[$own_buffer getMaster] getName]]
    } else {
      dict set present $sram [list direct $source]
    }

    set clock_port [get_name [lindex [get_property [sta::db_to_sta_pin $iterm] clocks] 0]]
    if {![dict exists $trees $clock_port]} {
      dict set trees $clock_port [dict filter [buffer_tree_nets $clock_port] script {net parent} {
        expr {![string match clk_macro_driver_* [$net getName]]}
      }]
    }
    set tree [dict get $trees $clock_port]
    if {![dict exists $tree $write_net]} {
      error "clock: [$write_net getName] of $sram is not on the buffer tree of $clock_port"
    }

    # Nets near the SRAM, and those above them
    set near {}
    dict for {net parent} $tree {
      set distance [nearest_pin_um $net $point]
      if {$distance <= $reach_um} {
        lappend near [list $distance $net]
      }
    }
    set nets [list $write_net]
    foreach item [lrange [lsort -real -index 0 $near] 0 [expr {$nearest_count - 1}]] {
      lappend nets [lindex $item 1]
    }
    set family {}
    foreach net $nets {
      for {set level 0} {$level < 3 && $net ne ""} {incr level} {
        dict set family $net 1
        set net [dict get $tree $net]
      }
    }

    set choices [list [dict get $present $sram]]
    dict for {net unused} $family {
      set leaf 1
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [string match BUF* [[[$sink getInst] getMaster] getName]]} {
          set leaf 0
        }
      }
      if {$leaf && [registers_below $net $ports] == 0 && [nearest_pin_um $net $point] <= $::env(CTS_MACRO_DRIVER_DISTANCE)} {
        lappend choices [list direct $net]
      }
      foreach tap [tap_points $net $point] {
        foreach cell $cells {
          lappend choices [list buffer $net {*}$tap $cell]
        }
      }
    }
    dict set candidates $sram $choices

    # The present hang's own buffer goes; the first candidate puts it back
    if {$own_buffer ne ""} {
      unhang_sram_gate $gate_clock $own_buffer
    } else {
      $gate_clock disconnect
    }
  }

  # Timing rounds
  set rounds [tcl::mathfunc::max {*}[lmap sram $sram_names {llength [dict get $candidates $sram]}]]
  set scores {}
  for {set k 0} {$k < $rounds} {incr k} {
    set placed {}
    foreach pair $pins sram $sram_names {
      set choices [dict get $candidates $sram]
      set candidate [lindex $choices [expr {min($k, [llength $choices] - 1)}]]
      lappend placed [hang_sram_gate [lindex $pair 0] $candidate sram_trial_${k}_[llength $placed]]
    }
    set timings [sram_pin_timings $pins]
    foreach pair $pins sram $sram_names buffer $placed {
      if {$k < [llength [dict get $candidates $sram]]} {
        set values [dict get $timings $sram]
        dict lappend scores $sram [list [sram_target_miss $values [dict get $targets $sram]] $k $values]
      }
      unhang_sram_gate [lindex $pair 0] $buffer
    }
  }
  puts "clock: $rounds timing rounds for [llength $sram_names] SRAM gates in [expr {[clock seconds] - $start}] s"

  # Best candidate of each, then each SRAM again alone among its best few
  # with the others in place, since a round's neighbours move its timing by
  # several ps
  set chosen {}
  set buffers {}
  foreach pair $pins sram $sram_names {
    set ranked [lsort -real -index 0 [dict get $scores $sram]]
    dict set chosen $sram [lindex $ranked 0 1]
    dict set shortlists $sram [lmap item [lrange $ranked 0 [expr {$shortlist_count - 1}]] {lindex $item 1}]
    lappend buffers [hang_sram_gate [lindex $pair 0] [lindex [dict get $candidates $sram] [dict get $chosen $sram]] \
      sram_target_[llength $buffers]]
  }
  set index 0
  foreach pair $pins sram $sram_names {
    set choices [dict get $candidates $sram]
    set best ""
    foreach k [dict get $shortlists $sram] {
      unhang_sram_gate [lindex $pair 0] [lindex $buffers $index]
      lset buffers $index [hang_sram_gate [lindex $pair 0] [lindex $choices $k] sram_target_$index]
      set values [dict get [sram_pin_timings [list $pair]] $sram]
      set miss [sram_target_miss $values [dict get $targets $sram]]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $k $values]
      }
    }
    lassign $best miss k values
    unhang_sram_gate [lindex $pair 0] [lindex $buffers $index]
    set candidate [lindex $choices $k]
    lset buffers $index [hang_sram_gate [lindex $pair 0] $candidate sram_target_$index]
    set present_values [lindex [lsearch -index 1 -integer -inline [dict get $scores $sram] 0] 2]
    set described [expr {[lindex $candidate 0] eq "direct" ? "directly" : "through [lindex $candidate 4]"}]
    puts [format "clock: %s on %s %s, estimate %s against target %s, worst %.1f ps (present hang %s)" \
      $sram [[lindex $candidate 1] getName] $described \
      [lmap value $values {format %.1f $value}] [dict get $targets $sram] $miss \
      [lmap value $present_values {format %.1f $value}]]
    incr index
  }
  puts "clock: SRAM gates hung by target in [expr {[clock seconds] - $start}] s"
  set timings [sram_pin_timings $pins]
  dict for {sram values} $timings {
    puts [format "clock: estimate %-44s %s  delta %s" $sram [join [lmap value $values {format %7.1f $value}]] \
      [join [lmap value $values target [dict get $targets $sram] {format %+6.1f [expr {$value - $target}]}]]]
  }
}

# Sizes and flavours of the buffers that the clock stage put in front of the
# SRAM clock gates, tried on the routed layout's extracted parasitics. Each
# buffer keeps its place and nets, so the extraction still holds for it
# within the change of its pin shapes, and it takes the cell whose SRAM
# arrival and slew at SS and FF come closest to the target. The gates stay
# the cell that the RTL names.
proc trim_sram_clock_buffers {targets cells} {
  set block [ord::get_db_block]
  set start [clock seconds]
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_sram_target_* [$buffer getName]]} {
      continue
    }
    set sram_pin ""
    foreach iterm [[net_driver_output $buffer] getITerms] {
      if {[$iterm isInputSignal]} {
        foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
          if {[[[$load getInst] getMaster] isBlock]} {
            set sram_pin [sta::db_to_sta_pin $load]
          }
        }
      }
    }
    if {$sram_pin eq ""} {
      error "clock: [$buffer getName] clocks no SRAM"
    }
    set sram [get_full_name [get_cells -of_objects $sram_pin]]
    set clock [lindex [get_property $sram_pin clocks] 0]
    set present [[$buffer getMaster] getName]
    set best ""
    foreach cell [lsort -unique [concat $present $cells]] {
      $buffer swapMaster [find_master $cell]
      set values [concat [pin_rising_timing $sram_pin $clock slow] [pin_rising_timing $sram_pin $clock fast]]
      set miss [sram_target_miss $values [dict get $targets $sram]]
      if {$cell eq $present} {
        set before [list $miss $values]
      }
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $cell $values]
      }
    }
    lassign $best miss cell values
    $buffer swapMaster [find_master $cell]
    puts [format "clock: %s from %s (%s, worst %.1f ps) to %s (%s, worst %.1f ps)" $sram $present \
      [join [lmap value [lindex $before 1] {format %.1f $value}]] [lindex $before 0] $cell \
      [join [lmap value $values {format %.1f $value}]] $miss]
  }
  puts "clock: SRAM clock buffers trimmed in [expr {[clock seconds] - $start}] s"
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock: no cell $name"
  }
  return $master
}
