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

# Hangs each macro clock pin on the net that clocks the nearest clock gate,
# through a buffer of its own beside the pin. The gates' input nets lie one
# or two levels above the registers, so the SRAM is clocked a little ahead of
# the registers that launch its address and data, which eases hold into it.
proc attach_macro_clocks {pins buffer_name} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net ne "NULL" && [ungated_clock_net $net]} {
      lappend gates [list $clock_pin $net]
    }
  }
  set index 0
  foreach pair $pins {
    lassign $pair iterm old_net
    lassign [iterm_centre $iterm] x y
    set best ""
    set best_distance 0
    foreach gate $gates {
      lassign $gate clock_pin net
      lassign [iterm_centre $clock_pin] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no clock gate near [[$iterm getInst] getName]"
    }
    set name clkbuf_macro_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    # The net needs its own name: a netlist wire named like a cell stops the
    # sign-off tools from reading it
    set output [odb::dbNet_create $block clk_macro_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
    puts [format "clock: %s on %s through %s, %.1f um from the gate" [[$iterm getInst] getName] \
      [$best getName] $name [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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
