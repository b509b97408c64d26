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

# Corners and design
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Parasitics: extracted when the stage has them, else estimated from
# placement. An extraction that misses a net fails the check.
if {$::env(CHECK_SPEF_SLOW) ne "" && $::env(CHECK_SPEF_FAST) ne ""} {
  read_spef -corner slow $::env(CHECK_SPEF_SLOW)
  read_spef -corner fast $::env(CHECK_SPEF_FAST)
  set parasitics "extracted ($::env(CHECK_SPEF_SLOW), $::env(CHECK_SPEF_FAST))"

  # Outputs left open (an adder's unused carry, for example) have no net
  # and no parasitics, and are not counted
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "unread parasitic annotation report: [string range $annotation 0 200]"
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unread line of the parasitic annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
note "layout $::env(CHECK_DEF), parasitics $parasitics"
if {[info exists missing]} {
  verdict [expr {[llength $missing] == 0}] parasitics \
    "[llength $missing] connected drivers without parasitics in the extraction [lrange $missing 0 2]"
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
  set head "([get_name $clock] ^) r "
  set latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "no rising arrival of [get_name $clock] at [get_full_name $pin]: $text"
    }
    lappend latencies [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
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
# Every SRAM clock pin must be clocked, and the buffer that drives it must
# hang on a net that leads to no port register, so that no SRAM clock wire
# loads a branch of the registers that the port budgets count from. Port
# registers capture from an input or launch to an output.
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
  set buffer ""
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set buffer [$driver getInst]
    }
  }
  if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    lappend sram_faults "$name has no buffer of its own"
    continue
  }
  set source ""
  foreach input [$buffer getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set source [$input getNet]
    }
  }
  set count [port_registers_below $source]
  if {$count > 0} {
    lappend sram_faults "[$buffer getName] of $name hangs on [$source getName], which leads to $count port registers"
  }
}
verdict [expr {$sram_pins > 0 && [llength $sram_faults] == 0}] sram-clocks \
  [expr {[llength $sram_faults] ? "[llength $sram_faults] of $sram_pins SRAM clock pins at fault: [join [lrange $sram_faults 0 1] {; }]" \
    : "$sram_pins SRAM clock pins clocked, each through a buffer on a net that leads to none of [dict size $port_registers] port registers"}]

note "CLOCKS [expr {$failures == 0 ? {PASS} : {FAIL}}]: $failures failures"
close $report
exit [expr {$failures == 0 ? 0 : 1}]
