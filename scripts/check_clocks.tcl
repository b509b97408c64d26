# Clock tree latency and skew of a layout at the slow and fast corners

# Bounds
# Port budgets count from the mean clock arrival at the registers, and any
# register can end up on a port path after an ECO. Every register of a clock
# is therefore held within 5% of that clock's period of its mean arrival,
# which also caps the clock's skew at 10% of its period. The chip balances
# its own tree to the block's mean arrival, so the latency is held to one
# core period, beyond which a chip-side delay of more than a cycle is needed.
set window_share 0.05
set latency_limit $::env(CLK_PERIOD_PS)

set failures 0
proc verdict {ok item detail} {
  global failures report
  set line "[expr {$ok ? {PASS} : {FAIL}}] $item: $detail"
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

proc note {text} {
  global report
  puts $text
  puts $report $text
}

set report [open $::env(CLOCK_REPORT) w]

source [file join [file dirname [info script]] clock_timing.tcl]
read_clock_layout

note "layout $::env(CHECK_DEF), parasitics $::parasitics"
if {[info exists ::missing]} {
  verdict [expr {[llength $::missing] == 0}] parasitics \
    "[llength $::missing] connected drivers without parasitics in the extraction [lrange $::missing 0 2]"
}
note "latency is the clock's arrival at a register's clock pin, midway between early and late (without the 5% derate)"

# Clock slew has a limit only where the constraints set one on clock paths
set sdc_text ""
foreach sdc $::env(SDC_FILES) {
  set channel [open $sdc r]
  append sdc_text [read $channel]
  close $channel
}
if {[regexp {set_max_transition[^\n]*-clock_path} $sdc_text]} {
  verdict 0 slew "the constraints limit clock slew (set_max_transition -clock_path), which this check does not measure yet"
} else {
  note "the constraints set no max_transition on clock paths, so clock slew is not bounded here"
}

# Latency of every register's rising clock edge, by corner
proc register_latencies {clock corner} {
  set latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
      continue
    }
    lappend latencies [list [rising_arrival $pin $clock $corner] [get_full_name $pin]]
  }
  return $latencies
}

note [format "%-9s %-5s %6s %8s %8s %8s %8s %8s %7s" clock corner regs min mean max skew window outside]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set window [expr {$window_share * $period}]

  # A clock port that drives its registers directly has no tree to measure
  set port_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports $name]]]]
  if {$port_loads > 16} {
    verdict 0 $name/tree "the port drives $port_loads pins directly, so the layout has no clock tree"
    continue
  }

  foreach corner {slow fast} {
    set latencies [register_latencies $clock $corner]
    if {[llength $latencies] == 0} {
      verdict 0 $name/$corner "no registers found"
      continue
    }
    set values [lmap item $latencies {lindex $item 0}]
    set sorted [lsort -real -index 0 $latencies]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set outside [llength [lmap value $values {expr {abs($value - $mean) > $window ? 1 : [continue]}}]]
    note [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %7d" $name $corner [llength $values] \
      $low $mean $high [expr {$high - $low}] $window $outside]
    set worst [expr {$mean - $low > $high - $mean ? [list $low $low_pin] : [list $high $high_pin]}]
    verdict [expr {$outside == 0}] $name/$corner/window \
      [format "%d registers more than %.1f ps from the mean %.1f ps, worst %.1f ps at %s" \
        $outside $window $mean {*}$worst]
    verdict [expr {$high <= $latency_limit}] $name/$corner/latency \
      [format "largest latency %.1f ps at %s, limit %.1f ps" $high $high_pin $latency_limit]
  }
}

# SRAM clocks
# Every SRAM clock pin must be clocked through a clock gate of its own, and
# that gate must hang on a net that leads to no port register, so that no
# SRAM clock wire loads a branch of the registers that the port budgets
# count from. Port registers capture from an input or launch to an output.
set port_registers {}
set inputs [lmap port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set port
}]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {![$pin is_top_level_port] && [get_property [get_cells -of_objects $pin] is_sequential]} {
    dict set port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
}

proc port_registers_below {net} {
  global port_registers
  set found 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[dict exists $port_registers $inst]} {
        incr found
      } elseif {[regexp {^(BUF|INV|ICG)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set sram_pins 0
set sram_faults {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr sram_pins
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {[llength [get_property $pin clocks]] == 0 || [$iterm getNet] eq "NULL"} {
    lappend sram_faults "$name is not clocked"
    continue
  }
  set gate ""
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set gate [$driver getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] \
      || [llength [[$iterm getNet] getITerms]] != 2} {
    lappend sram_faults "$name has no clock gate of its own"
    continue
  }
  set source [[$gate findITerm CLK] getNet]
  if {$source eq "NULL"} {
    lappend sram_faults "[$gate getName] of $name has no clock"
    continue
  }
  set count [port_registers_below $source]
  if {$count > 0} {
    lappend sram_faults "[$gate getName] of $name hangs on [$source getName], which leads to $count port registers"
  }
}
verdict [expr {$sram_pins > 0 && [llength $sram_faults] == 0}] sram-clocks \
  [expr {[llength $sram_faults] ? "[llength $sram_faults] of $sram_pins SRAM clock pins at fault: [join [lrange $sram_faults 0 1] {; }]" \
    : "$sram_pins SRAM clock pins clocked, each through a clock gate of its own on a net that leads to none of [dict size $port_registers] port registers"}]

# SRAM clock arrivals against the last release
# Each SRAM's clock arrival and slew at SS and FF must stay within 5 ps of
# those on the last release's routed layout, and the two must hold the same
# SRAMs
set sram_tolerance 5.0
set reference {}
set channel [open $::env(SRAM_CLOCK_REFERENCE) r]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
    error "unread line of the SRAM clock reference: $line"
  }
  dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $channel

note "SRAM clock pins against $::env(SRAM_CLOCK_REFERENCE), in ps (layout - reference)"
note [format "%-48s %17s %17s %17s %17s" sram "arrival SS" "slew SS" "arrival FF" "slew FF"]
set sram_misses {}
set measured {}
set worst 0.0
foreach row [sram_clock_timing] {
  set values [lassign $row sram]
  dict set measured $sram 1
  if {![dict exists $reference $sram]} {
    note [format "%-48s %s" $sram "not in the reference"]
    lappend sram_misses [list Inf "$sram is not in the reference"]
    continue
  }
  set cells {}
  set faults {}
  set largest 0.0
  foreach value $values old [dict get $reference $sram] item {arrival/SS slew/SS arrival/FF slew/FF} {
    set delta [expr {$value - $old}]
    lappend cells [format "%7.1f %+6.1f" $value $delta]
    set worst [expr {max($worst, abs($delta))}]
    set largest [expr {max($largest, abs($delta))}]
    if {abs($delta) > $sram_tolerance} {
      lappend faults [format "%s %.1f against %.1f" $item $value $old]
    }
  }
  note [format "%-48s %s" $sram [join $cells "   "]]
  if {[llength $faults]} {
    lappend sram_misses [list $largest "$sram [join $faults {, }]"]
  }
}
dict for {sram values} $reference {
  if {![dict exists $measured $sram]} {
    note [format "%-48s %s" $sram "missing from the layout"]
    lappend sram_misses [list Inf "$sram is missing from the layout"]
  }
}
set sram_misses [lmap miss [lsort -real -decreasing -index 0 $sram_misses] {lindex $miss 1}]
verdict [expr {[dict size $reference] > 0 && [llength $sram_misses] == 0}] sram-arrivals \
  [expr {[llength $sram_misses] ? "[llength $sram_misses] SRAMs beyond $sram_tolerance ps of the reference or unmatched, worst first: [join [lrange $sram_misses 0 1] {; }]" \
    : [format "%d SRAMs within %.1f ps of the reference at SS and FF, largest difference %.1f ps" [dict size $measured] $sram_tolerance $worst]}]

note "CLOCKS [expr {$failures == 0 ? {PASS} : {FAIL}}]: $failures failures"
close $report
exit [expr {$failures == 0 ? 0 : 1}]
