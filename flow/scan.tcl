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
# clock port to chain numbers, resets one from reset port to its asserted
# level.
proc scan_stitch {domains resets stripe report} {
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
  set known [reset_known_flops $flops $resets]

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
    set orders {}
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
      dict set orders $chain $order
      incr index
    }

    set orders [end_on_settled_flops $clock $orders $pairs $known]
    dict for {chain order} $orders {
      stitch_chain $block $chain $order
      puts $channel "chain $chain clock $clock length [llength $order]"
      foreach flop $order {
        puts $channel "  [$flop getName]"
        lappend sinks [$flop findITerm SE]
      }
      puts [format "scan_stitch: chain %2d on %s, %d flops, ends on %s" $chain $clock [llength $order] \
        [[lindex $order end] getName]]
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

# Registers in the logic before a register's data input, or "" where that
# logic is too large to follow
proc data_cone_flops {flop} {
  set nets [list [[$flop findITerm D] getNet]]
  set seen {}
  set flops {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 500} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    if {[is_flop [$driver getMaster]]} {
      dict set flops $driver 1
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [list [dict keys $flops]]
}

proc timer_pin {inst name} {
  set pin [sta::find_pin "[$inst getName]/$name"]
  if {$pin eq "NULL"} {
    error "scan_stitch: the timer has no pin [$inst getName]/$name"
  }
  return $pin
}

# Whether a register's clock runs in the present state of the logic
# simulation: every clock gate on its way from the port is enabled
proc clock_runs {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set enable [sta::pin_sim_logic_value [timer_pin $driver ENA]]
      set test_enable [sta::pin_sim_logic_value [timer_pin $driver SE]]
      if {$enable ne "1" && $test_enable ne "1"} {
        return 0
      }
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set iterm [$driver findITerm A]
    } else {
      return 0
    }
  }
  return 0
}

# Registers known once the resets have acted
# Synthesis folds most synchronous resets into the data logic and names only
# a few registers after one, so the registers that a reset sets are found by
# the timer's logic simulation instead. The reset ports are held at their
# asserted levels, every other input is unknown, and each round is one clock
# edge, at which a register whose clock runs and whose data input is constant
# takes that value. Three edges pass the two synchronizer stages and load the
# registers that the synchronized reset sets, as the power-up check expects.
proc reset_known_flops {flops resets} {
  dict for {port level} $resets {
    set_case_analysis $level [get_ports $port]
  }
  set known {}
  set outputs {}
  for {set edge 1} {$edge <= 3} {incr edge} {
    set loads {}
    foreach flop $flops {
      if {[dict exists $known $flop] || ![clock_runs $flop]} {
        continue
      }
      set value [sta::pin_sim_logic_value [timer_pin $flop D]]
      if {$value in {0 1}} {
        lappend loads $flop $value
      }
    }
    foreach {flop value} $loads {
      set output [timer_pin $flop QN]
      set_case_analysis [expr {1 - $value}] $output
      lappend outputs $output
      dict set known $flop 1
    }
  }
  foreach output $outputs {
    unset_case_analysis $output
  }
  dict for {port level} $resets {
    unset_case_analysis [get_ports $port]
  }
  return $known
}

# Whether a register drives an output port, through buffers and inverters
proc drives_output {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Whether a register is known once the reset has been applied: the reset
# sets it, or within a few stages it is fed only from ports, constants and
# registers that the reset sets, as a reset synchronizer is
proc grounded {flop depth known} {
  if {[dict exists $known $flop]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  set cone [data_cone_flops $flop]
  if {$cone eq ""} {
    return 0
  }
  foreach source [lindex $cone 0] {
    if {$source ne $flop && ![grounded $source [expr {$depth - 1}] $known]} {
      return 0
    }
  }
  return 1
}

# Whether a register holds a known value from its reset on: the reset sets
# it, and every register before its data input is grounded
proc settles_after_reset {flop known} {
  if {![dict exists $known $flop]} {
    return 0
  }
  set cone [data_cone_flops $flop]
  if {$cone eq ""} {
    return 0
  }
  foreach source [lindex $cone 0] {
    if {![grounded $source 2 $known]} {
      return 0
    }
  }
  return 1
}

# Ends every chain of a domain on a register that settles after reset, so
# that scan_out is known once the reset has been applied. A chain that ends
# otherwise takes the nearest such register that no chain ends on, from
# whichever chain holds it. orders is a dict from chain to its flops. A
# register that drives an output port is never an end, because the wire to
# the scan pins would load a port path.
proc end_on_settled_flops {clock orders pairs known} {
  set seconds {}
  foreach second [dict values $pairs] {
    dict set seconds $second 1
  }
  set candidates {}
  set reserved {}
  dict for {chain order} $orders {
    foreach flop $order {
      if {![dict exists $pairs $flop] && ![dict exists $seconds $flop] && ![drives_output $flop]
          && [settles_after_reset $flop $known]} {
        dict set candidates $flop $chain
      }
    }
    if {[dict exists $candidates [lindex $order end]]} {
      dict set reserved [lindex $order end] 1
    }
  }
  set flops [concat {*}[dict values $orders]]
  set set_by_reset 0
  foreach flop $flops {
    if {[dict exists $known $flop]} {
      incr set_by_reset
    }
  }
  puts "scan_stitch: $set_by_reset of [llength $flops] $clock flops are known after the reset, [dict size $candidates] can end a chain"
  foreach chain [dict keys $orders] {
    set last [lindex [dict get $orders $chain] end]
    if {[dict exists $reserved $last]} {
      continue
    }
    lassign [inst_centre $last] x y
    set best ""
    dict for {flop holder} $candidates {
      if {[dict exists $reserved $flop]} {
        continue
      }
      lassign [inst_centre $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "scan_stitch: no register that settles after reset is left for chain $chain"
    }
    set holder [dict get $candidates $best]
    set holder_order [dict get $orders $holder]
    set position [lsearch -exact $holder_order $best]
    dict set orders $holder [lreplace $holder_order $position $position]
    dict lappend orders $chain $best
    dict set candidates $best $chain
    dict set reserved $best 1
  }
  return $orders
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

# Reordering by clock leaf
# Chains are stitched before the clock tree exists, and a link between flops
# on different leaves of the tree needs hold buffers, since the two leaves'
# arrivals can differ by more than the clock-to-output delay. On the signed-off
# layout 4,085 of 5,906 links across leaves had them and none of 6,807 links
# within one leaf. After the tree each chain is therefore reordered so that
# the flops of one leaf follow each other. A chain keeps its flops, its last
# flop and its synchronizer pairs.

# The next scan input reached from a net, through buffers and inverter pairs
# that repair may have put on the link. Repair can bury a link deep in the
# inverter tree of a flop's functional fanout (more than 12 stages seen).
proc next_scan_input {net} {
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item current parity
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
          if {$parity} {
            error "scan_reorder: [$inst getName]/SI is reached through an odd number of inverters"
          }
          return $iterm
        }
        if {[regexp {^(BUF|HB)} $master_name]} {
          lappend next [list [driven_net [$inst findITerm Y]] $parity]
        } elseif {[regexp {^(INV|CKINV)} $master_name]} {
          lappend next [list [driven_net [$inst findITerm Y]] [expr {!$parity}]]
        }
      }
    }
    set frontier $next
  }
  return ""
}

proc reaches_port {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend next [driven_net [$inst findITerm Y]]
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc trace_chain {block chain} {
  set net [port_net $block "scan_in\[$chain\]"]
  set order {}
  while {[set scan_input [next_scan_input $net]] ne ""} {
    set flop [$scan_input getInst]
    if {[llength $order] > 0 && $flop eq [lindex $order 0]} {
      error "scan_reorder: chain $chain loops back to [$flop getName]"
    }
    lappend order $flop
    set net [driven_net [$flop findITerm QN]]
  }
  if {[llength $order] == 0 || ![reaches_port $net "scan_out\[$chain\]"]} {
    error "scan_reorder: chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  return $order
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Index of the item whose place lies nearest a point
proc nearest_place {places point} {
  set best 0
  set best_distance ""
  set index 0
  foreach place $places {
    set gap [manhattan $place $point]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
    incr index
  }
  return $best
}

proc leaf_order {order pairs} {
  set units [chain_units $order $pairs]
  set last [lindex $units end]
  set units [lrange $units 0 end-1]
  set last_leaf [[[lindex $last 0] findITerm CLK] getNet]

  # Units by the leaf net that clocks their first flop
  set groups {}
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend groups $leaf $unit
  }

  # Leaves nearest first from the chain's start, the last flop's leaf last
  set position [inst_centre [lindex $order 0]]
  set leaves [lsearch -all -inline -not -exact [dict keys $groups] $last_leaf]
  set tour {}
  while {[llength $leaves] > 0} {
    set places {}
    foreach leaf $leaves {
      set x 0
      set y 0
      set members [dict get $groups $leaf]
      foreach unit $members {
        lassign [inst_centre [lindex $unit 0]] unit_x unit_y
        incr x $unit_x
        incr y $unit_y
      }
      lappend places [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set index [nearest_place $places $position]
    lappend tour [lindex $leaves $index]
    set position [lindex $places $index]
    set leaves [lreplace $leaves $index $index]
  }
  if {[dict exists $groups $last_leaf]} {
    lappend tour $last_leaf
  }

  # Within a leaf, nearest neighbour from where the chain stands
  set result {}
  set position [inst_centre [lindex $order 0]]
  foreach leaf $tour {
    set members [dict get $groups $leaf]
    while {[llength $members] > 0} {
      set places [lmap unit $members {inst_centre [lindex $unit end]}]
      set index [nearest_place $places $position]
      set unit [lindex $members $index]
      lappend result {*}$unit
      set position [inst_centre [lindex $unit end]]
      set members [lreplace $members $index $index]
    }
  }
  lappend result {*}$last
  return $result
}

proc scan_reorder_by_leaf {domains report} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set pairs [synchronizer_pairs $flops]

  set channel [open $report w]
  set across_before 0
  set across_after 0
  dict for {clock chains} $domains {
    foreach chain $chains {
      set order [trace_chain $block $chain]
      set reordered [leaf_order $order $pairs]
      if {[lsort $reordered] ne [lsort $order] || [lindex $reordered end] ne [lindex $order end]} {
        error "scan_reorder: chain $chain lost or moved a flop"
      }
      foreach {name list} [list before $order after $reordered] {
        set count 0
        for {set index 1} {$index < [llength $list]} {incr index} {
          if {[[[lindex $list $index] findITerm CLK] getNet] ne [[[lindex $list [expr {$index - 1}]] findITerm CLK] getNet]} {
            incr count
          }
        }
        incr across_$name $count
      }

      # Restitch from the net that fed the chain's first scan input
      set head [[[lindex $order 0] findITerm SI] getNet]
      set old_nets {}
      foreach flop $order {
        set scan_input [$flop findITerm SI]
        lappend old_nets [[$scan_input getNet] getName]
        $scan_input disconnect
      }
      set previous $head
      foreach flop $reordered {
        [$flop findITerm SI] connect $previous
        set previous [driven_net [$flop findITerm QN]]
      }
      # Buffers that only fed a scan input go; a name is looked up again
      # because sweeping one net can remove another
      foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && $name ne [$head getName]} {
          sweep_dead $net
        }
      }
      if {[trace_chain $block $chain] ne $reordered} {
        error "scan_reorder: chain $chain does not trace back as reordered"
      }

      puts $channel "chain $chain clock $clock length [llength $reordered]"
      foreach flop $reordered {
        puts $channel "  [$flop getName]"
      }
    }
  }
  close $channel
  puts "scan_reorder: links across clock leaves $across_before before, $across_after after"
}
