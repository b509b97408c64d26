# SRAM clock pins and clock tree reports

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

# Takes every macro clock pin off its net and returns {iterm net} pairs
proc detach_macro_clocks {} {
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
      lappend pins [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "clock: [llength $pins] macro clock pins taken off the tree"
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

# Clock net at the input of the clock gate that clocks the register which
# launches a net, through buffers and inverters on both sides; "" where no
# gate clocks it
proc launching_gate_net {net} {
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
          return [[$gate findITerm CLK] getNet]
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

# Hangs each macro clock pin, through a buffer of its own beside the pin, on
# the clock net at the input of the gate that clocks most of the registers
# launching the macro's inputs (an SRAM's write data register). The SRAM is
# then clocked about a gate and a leaf buffer ahead of those registers, which
# eases hold into it.
proc attach_macro_clocks {pins buffer_name} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  set index 0
  foreach pair $pins {
    lassign $pair iterm old_net
    set macro [$iterm getInst]
    set votes {}
    foreach input [$macro getITerms] {
      if {$input eq $iterm || ![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set gate_net [launching_gate_net [$input getNet]]
      if {$gate_net ne "" && [ungated_clock_net $gate_net]} {
        dict incr votes [$gate_net getName]
      }
    }
    if {[dict size $votes] == 0} {
      error "clock: no clock gate launches the inputs of [$macro getName]"
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    lassign [iterm_centre $iterm] x y
    set name clkbuf_macro_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    # The net needs its own name: a netlist wire named like a cell stops the
    # sign-off tools from reading it
    set output [odb::dbNet_create $block clk_macro_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $best]
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
    puts [format "clock: %s on %s through %s, %d of its inputs launched behind that net" \
      [$macro getName] $best $name [dict get $votes $best]]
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
