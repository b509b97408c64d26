# Hold cells of a layout by the endpoint they delay and by the clock leaves
# of launch and capture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold_cell {master} {
  return [string match HB* [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads past buffers, hold cells and inverters, as pins and ports
proc sinks {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        lappend nets [output_net $inst]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# First driver behind buffers, hold cells and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    if {![is_repeater [$driver getMaster]]} {
      return [list pin $driver]
    }
    set net [input_net $driver]
  }
  return [list none ""]
}

proc clock_net {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

proc endpoint_class {sink} {
  lassign $sink kind item
  if {$kind eq "port"} {
    return output_port
  }
  set inst [$item getInst]
  set master [$inst getMaster]
  set pin [[$item getMTerm] getName]
  if {[$master isBlock]} {
    switch -regexp -- $pin {
      {^wd_in} {return sram_write_data}
      {^addr_in} {return sram_address}
      default {return sram_control}
    }
  }
  if {[is_flop $master]} {
    switch -- $pin {
      SI {return scan_link}
      SE {return scan_enable}
      default {return flop_data}
    }
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate_enable
  }
  return logic_input
}

# Each hold cell counts once, on the first cell of its chain, by the class
# of its loads and by whether launch and capture share a clock leaf
set count {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_hold_cell $master]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set loads [sinks [output_net $inst]]
  set kinds [lsort -unique [lmap sink $loads {endpoint_class $sink}]]
  set class [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
  lassign [source_of [input_net $inst]] source_kind source
  set leaves "other"
  if {$source_kind eq "port"} {
    set leaves "from_port"
  } elseif {$source_kind eq "pin" && [is_flop [$source getMaster]]} {
    set launch [clock_net $source]
    set captures {}
    foreach sink $loads {
      lassign $sink kind item
      if {$kind eq "pin" && ([is_flop [[$item getInst] getMaster]] || [[[$item getInst] getMaster] isBlock])} {
        lappend captures [clock_net [$item getInst]]
      }
    }
    set captures [lsort -unique $captures]
    if {[llength $captures] == 0} {
      set leaves "other"
    } elseif {$captures eq [list $launch]} {
      set leaves "same_leaf"
    } else {
      set leaves "across_leaves"
    }
  }
  set key [list $class $leaves]
  dict incr count $key
  if {![dict exists $areas $key]} {
    dict set areas $key 0.0
  }
  dict set areas $key [expr {[dict get $areas $key] + $area}]
}

set total 0
set total_area 0.0
puts [format "%-20s %-14s %7s %10s" endpoint leaves cells "area um2"]
foreach key [lsort [dict keys $count]] {
  lassign $key class leaves
  set cells [dict get $count $key]
  set area [dict get $areas $key]
  puts [format "%-20s %-14s %7d %10.1f" $class $leaves $cells $area]
  incr total $cells
  set total_area [expr {$total_area + $area}]
}
puts [format "%-20s %-14s %7d %10.1f" all "" $total $total_area]
