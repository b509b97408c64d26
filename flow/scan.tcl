# Scan flop swap and chain stitching on the database

# Plain flop to scan twin. The twins keep the QN-only output, so a chain
# inverts at every stage and the shift test must expect that.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
    return SDF$edge${drive}_$flavour
  }
  return ""
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# The twin has more pins, so the instance is made anew under its own name,
# on its own nets and in its own place
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  $twin setOrient $orient
  $twin setLocation $x $y
  $twin setPlacementStatus $status
  foreach {pin net} $connections {
    set iterm [$twin findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_swap: [$master getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  return $twin
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [string match SDF* [$master getName]]} {
      continue
    }
    set twin_name [scan_twin [$master getName]]
    set twin [expr {$twin_name eq "" ? "NULL" : [$db findMaster $twin_name]}]
    if {$twin eq "NULL"} {
      lappend missing "[$inst getName] ([$master getName])"
      continue
    }
    replace_master $inst $twin
    incr swapped
  }
  global_connect
  if {[llength $missing] > 0} {
    error "scan_swap: [llength $missing] flops have no scan twin, such as [lindex $missing 0]"
  }
  puts "scan_swap: $swapped flops now scan flops"
}

# Stitching

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders items {key x y} along horizontal stripes, west to east in even
# stripes and back in odd ones, so neighbours in the order are neighbours on
# the die
proc serpentine {items stripe} {
  set keyed {}
  foreach item $items {
    lassign $item key x y
    set row [expr {int($y / $stripe)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $key]
  }
  set ordered [lsort -integer -index 1 $keyed]
  return [lmap item [lsort -integer -index 0 $ordered] {lindex $item 2}]
}

# Port or clock net that clocks a register, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc driven_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "scan_stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives no net"
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes buffers and ties left without loads, back from a net
proc sweep_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [llength [$driver getITerms]] > 4} {
      return
    }
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Flops of kloof_sync's first stage, each with the second stage it feeds.
# They stay adjacent in a chain, so a first stage never drives anything but
# its own second stage, not even a chain's end.
proc synchronizer_pairs {flops} {
  set pairs {}
  foreach flop $flops {
    if {![regexp {(^|[./])meta(\\?\[\d+\\?\])?(\$|$)} [$flop getName]]} {
      continue
    }
    set net [driven_net [$flop findITerm QN]]
    set seconds {}
    for {set depth 0} {$depth < 4 && [llength $seconds] == 0} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $flop || [$iterm isOutputSignal]} {
          continue
        }
        if {[is_flop [$inst getMaster]] && [[$iterm getMTerm] getName] eq "D"} {
          lappend seconds $inst
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set net $next
    }
    if {[llength $seconds] != 1} {
      error "scan_stitch: [$flop getName] feeds [llength $seconds] flops, a synchronizer's first stage feeds one"
    }
    dict set pairs $flop [lindex $seconds 0]
  }
  return $pairs
}

# Builds a buffer tree from a net to the given sink pins, ordered by place
proc buffer_tree {net sinks fanout master prefix stripe} {
  set block [ord::get_db_block]
  set level 0
  while {[llength $sinks] > $fanout} {
    set items {}
    foreach sink $sinks {
      lassign [inst_centre [$sink getInst]] x y
      lappend items [list $sink $x $y]
    }
    set ordered [serpentine $items $stripe]
    set drivers {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set name ${prefix}_${level}_[llength $drivers]
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $output
      set x 0
      set y 0
      foreach sink $group {
        $sink disconnect
        $sink connect $output
        lassign [inst_centre [$sink getInst]] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
    }
    set sinks $drivers
    incr level
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  return $level
}

# Stitches every scan flop into chains by place, each chain inside one clock
# domain, and drives scan_en through a buffer tree. domains is a dict from
# clock port to chain numbers.
proc scan_stitch {domains stripe report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stripe_dbu [expr {round($stripe * $dbu)}]

  # Scan flops by clock domain
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach flop $flops {
    set clock [clock_source [$flop findITerm CLK]]
    if {![dict exists $domains $clock]} {
      error "scan_stitch: [$flop getName] is clocked from '$clock', which has no chains"
    }
    dict lappend members $clock $flop
  }

  # Units of one flop, or a synchronizer's two stages
  set pairs [synchronizer_pairs $flops]
  set seconds [dict values $pairs]

  set channel [open $report w]
  set sinks {}
  dict for {clock chains} $domains {
    set items {}
    foreach flop [dict get $members $clock] {
      if {$flop in $seconds} {
        continue
      }
      set unit [list $flop]
      if {[dict exists $pairs $flop]} {
        lappend unit [dict get $pairs $flop]
      }
      lassign [inst_centre $flop] x y
      lappend items [list $unit $x $y]
    }
    set units [serpentine $items $stripe_dbu]
    set total [llength [concat {*}$units]]

    # Cut the order into chains of equal length, each ending nearer the
    # south edge, where the scan pins are
    set chain_count [llength $chains]
    set index 0
    set taken 0
    set next 0
    foreach chain $chains {
      set goal [expr {($total * ($index + 1)) / $chain_count}]
      set order {}
      while {$next < [llength $units] && $taken < $goal} {
        set unit [lindex $units $next]
        incr next
        lappend order {*}$unit
        incr taken [llength $unit]
      }
      set first_y [lindex [inst_centre [lindex $order 0]] 1]
      set last_y [lindex [inst_centre [lindex $order end]] 1]
      if {$last_y > $first_y} {
        set reversed {}
        foreach unit [lreverse [chain_units $order $pairs]] {
          lappend reversed {*}$unit
        }
        set order $reversed
      }
      set order [end_on_reset_flop $order $pairs]
      stitch_chain $block $chain $order
      puts $channel "chain $chain clock $clock length [llength $order]"
      foreach flop $order {
        puts $channel "  [$flop getName]"
        lappend sinks [$flop findITerm SE]
      }
      puts [format "scan_stitch: chain %2d on %s, %d flops" $chain $clock [llength $order]]
      incr index
    }
  }
  close $channel

  # scan_en tree over the flops and the loads it already has
  set scan_en [port_net $block scan_en]
  foreach iterm [$scan_en getITerms] {
    lappend sinks $iterm
  }
  set levels [buffer_tree $scan_en $sinks 24 [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_en_tree $stripe_dbu]
  puts "scan_stitch: scan_en reaches [llength $sinks] pins through $levels buffer levels"
}

# Splits a chain back into its units, keeping synchronizer pairs whole
proc chain_units {order pairs} {
  set units {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set flop [lindex $order $index]
    if {[dict exists $pairs $flop]} {
      lappend units [list $flop [lindex $order [incr index]]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

# Moves the reset register nearest the chain's end to the end, so that
# scan_out is known once the reset has been applied. Synthesis names each
# register after its kind, and $_SDFF marks a synchronous reset.
proc end_on_reset_flop {order pairs} {
  set units [chain_units $order $pairs]
  for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
    set unit [lindex $units $index]
    if {[llength $unit] == 1 && [string match {*$_SDFF*} [[lindex $unit 0] getName]]} {
      set units [concat [lreplace $units $index $index] [list $unit]]
      return [concat {*}$units]
    }
  }
  error "scan_stitch: a chain of [llength $order] flops holds no register with a reset"
}

proc stitch_chain {block chain order} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input connect $previous
    set previous [driven_net [$flop findITerm QN]]
  }

  # The RTL ties scan_out low; the tie and its buffers go
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    sweep_dead $old
  }
  $port connect $previous
}
