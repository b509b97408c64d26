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
