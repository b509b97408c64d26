# Spare cells for metal-only fixes
#
# The set is derived in the specification, section "Spare cells". A cluster
# stands at the median place of its own registers, inside the floorplan
# region that holds them, and a share beside the result registers of one
# check unit. Both are made of groups. A group holds the cells of one small
# fix, such as release 1.1's zero-length change in one lane: two scan flops
# and gates for a compare, a select and the logic around them. The kit has no
# mux cell; an AO22 with a spare inverter on its select serves as one. Every
# input is tied low, and nothing reads an output.

# Cells of one group, as master, kind and count
set spare_group {
  SDFHx1_ASAP7_75t_L  flop  2
  INVx2_ASAP7_75t_L   inv   4
  NAND2x1_ASAP7_75t_L nand2 2
  NOR2x1_ASAP7_75t_L  nor2  2
  AO21x1_ASAP7_75t_L  ao21  1
  OA21x2_ASAP7_75t_L  oa21  1
  XOR2x1_ASAP7_75t_L  xor2  1
  AO22x1_ASAP7_75t_L  mux   2
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_ties_per_group 2

# Clusters, as name, region, units whose registers anchor it, and groups
set spare_clusters {
  stash      band       {u_stash}                     6
  engine     east_area  {u_engine}                    10
  ring       east_area  {u_ring}                      6
  west_north west_strip {lane0/ingress lane1/ingress} 3
  west_south west_strip {lane3/ingress lane4/ingress} 3
}

# Shares, one beside each check unit, in the band or the split way's piece
# of it, so that none takes room in the channels
set spare_share_groups 2
set spare_share_regions {split_way band}

# Median place of the registers of the given units, in dbu
proc unit_anchor {patterns} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register [$inst getMaster]]} {
      continue
    }
    set unit [unit_of [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no register of units {$patterns}"
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# The point of a region nearest to an anchor, kept a margin inside its box
proc clamp_to_region {boxes anchor margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $anchor x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set best ""
  set best_distance 1e30
  foreach box $boxes {
    lassign $box left bottom right top
    set margin_x [expr {min($margin, ($right - $left) / 2.0)}]
    set margin_y [expr {min($margin, ($top - $bottom) / 2.0)}]
    set cx [expr {min(max($x, $left + $margin_x), $right - $margin_x)}]
    set cy [expr {min(max($y, $bottom + $margin_y), $top - $margin_y)}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $cx $cy]
    }
  }
  return [list [expr {round([lindex $best 0] * $dbu)}] [expr {round([lindex $best 1] * $dbu)}]]
}

# Masters of a group by kind, and the group's width in dbu with its ties
proc group_masters {} {
  global spare_group spare_tie_master spare_ties_per_group
  set db [ord::get_db]
  set tie [$db findMaster $spare_tie_master]
  if {$tie eq "NULL"} {
    error "spares: no master $spare_tie_master"
  }
  set masters [dict create tie $tie]
  set width [expr {$spare_ties_per_group * [$tie getWidth]}]
  foreach {master_name kind count} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    dict set masters $kind $master
    incr width [expr {$count * [$master getWidth]}]
  }
  return [list $masters $width]
}

# Rows of a cluster, about twice its width over its height at half density,
# as row count, row width in dbu and the margin in um that keeps the
# cluster inside its region
proc cluster_shape {groups} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set cluster_width [expr {$groups * [lindex [group_masters] 1]}]
  set rows [expr {max(1, int(ceil(sqrt($cluster_width / (4.0 * $row_height)))))}]
  set row_width [expr {int(ceil(2.0 * $cluster_width / $rows))}]
  set margin [expr {max($row_width, 2 * $rows * $row_height) / 2.0 / $dbu + 1.0}]
  return [list $rows $row_width $margin]
}

proc region_boxes {regions names} {
  return [concat {*}[lmap name $names {dict get $regions $name}]]
}

proc boxes_overlap {first second} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  return [expr {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top}]
}

# Plan of the clusters after global placement, each as name, region,
# groups, centre and box in dbu: the fixed clusters at the median of their
# units' registers, then each share at the midpoint of its check unit's
# rights_ok and bounds_ok registers, inside the band or the split way's
# piece of it. A cluster whose rows would cover another's moves by whole
# widths or heights of its own, the least distance first, up to three each
# way, since the shares of one lane's checks often meet at one point.
proc plan_spares {halo} {
  global spare_clusters spare_share_groups spare_share_regions check_candidates
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set regions [floorplan_regions $halo]
  set wanted {}
  foreach {cluster region units groups} $spare_clusters {
    if {![dict exists $regions $region]} {
      error "spares: the floorplan has no region $region for cluster $cluster"
    }
    lappend wanted [list $cluster $region $groups [unit_anchor $units]]
  }
  set results [check_result_registers]
  for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    foreach candidate $check_candidates {
      if {![dict exists $results $lane/$candidate rights_ok] || ![dict exists $results $lane/$candidate bounds_ok]} {
        error "spares: check unit $lane/$candidate lacks its rights_ok or bounds_ok register"
      }
      lassign [[dict get $results $lane/$candidate rights_ok] getLocation] rights_x rights_y
      lassign [[dict get $results $lane/$candidate bounds_ok] getLocation] bounds_x bounds_y
      set middle [list [expr {($rights_x + $bounds_x) / 2}] [expr {($rights_y + $bounds_y) / 2}]]
      lappend wanted [list lane${lane}_check$candidate $spare_share_regions $spare_share_groups $middle]
    }
  }

  set plan {}
  set taken {}
  foreach item $wanted {
    lassign $item cluster names groups anchor
    set boxes [region_boxes $regions $names]
    lassign [cluster_shape $groups] rows row_width margin
    set step_x [expr {$row_width + 2 * $row_height}]
    set step_y [expr {2 * ($rows + 1) * $row_height}]
    set shifts {}
    for {set dx -3} {$dx <= 3} {incr dx} {
      for {set dy -3} {$dy <= 3} {incr dy} {
        lappend shifts [list [expr {abs($dx) * $step_x + abs($dy) * $step_y}] $dx $dy]
      }
    }
    lassign [clamp_to_region $boxes $anchor $margin] base_x base_y
    foreach shift [lsort -integer -index 0 $shifts] {
      lassign $shift -> dx dy
      set shifted [list [expr {$base_x + $dx * $step_x}] [expr {$base_y + $dy * $step_y}]]
      set centre [clamp_to_region $boxes $shifted $margin]
      lassign $centre cx cy
      set box [list [expr {$cx - $row_width / 2}] [expr {$cy - $rows * $row_height}] \
        [expr {$cx - $row_width / 2 + $row_width}] [expr {$cy + $rows * $row_height}]]
      set clear 1
      foreach other $taken {
        if {[boxes_overlap $box $other]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
    }
    if {!$clear} {
      puts "spares: $cluster overlaps another cluster"
    }
    lappend taken $box
    set region [region_at $regions $names [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    lappend plan [list $cluster $region $groups $centre $box]
  }
  return $plan
}

# Check results at their share
# Timed global placement pulls a check unit's rights_ok and bounds_ok
# registers apart, rights_ok toward the access register that the lane's
# three checks share, up to 84 um apart and 38 um deep into a channel, where
# no share can stand within reach of both. Both go to the centre of the
# unit's share in the band, and are fixed there with the spares, since later
# placement passes pull them back. Their paths keep over 100 ps of setup
# slack at SS with the longer wires.
proc check_results_to_shares {plan} {
  global check_result_names
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set results [check_result_registers]
  set moved_registers {}
  foreach item $plan {
    lassign $item cluster region groups centre
    if {![regexp {^lane(\d+)_check(\d+)$} $cluster -> lane candidate]} {
      continue
    }
    set moved {}
    foreach result $check_result_names {
      set register [dict get $results $lane/$candidate $result]
      lassign [$register getLocation] x y
      lappend moved [expr {(abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) / double($dbu)}]
      $register setLocation {*}$centre
      lappend moved_registers $register
    }
    puts [format "place: check %s rights_ok and bounds_ok moved %.1f and %.1f um to their share" \
      $lane/$candidate {*}$moved]
  }
  return $moved_registers
}

# Inserts every cluster of the plan. Cells are laid out in rows around the
# centre, at about half density, for the legalizer to settle.
proc insert_spares {plan} {
  global spare_group spare_ties_per_group
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set masters [lindex [group_masters] 0]
  set spares {}

  foreach item $plan {
    lassign $item cluster region groups centre box
    lassign [cluster_shape $groups] rows row_width
    lassign $box x0 y0
    set x $x0
    set y $y0
    set placed {}

    for {set group 0} {$group < $groups} {incr group} {
      set prefix [format "spare_%s_g%02d" $cluster $group]
      set nets {}
      for {set index 0} {$index < $spare_ties_per_group} {incr index} {
        set inst [odb::dbInst_create $block [dict get $masters tie] ${prefix}_tie$index]
        set net [odb::dbNet_create $block ${prefix}_lo$index]
        [$inst findITerm L] connect $net
        lappend nets $net
        lappend placed $inst
      }
      set pin 0
      foreach {master_name kind count} $spare_group {
        for {set index 0} {$index < $count} {incr index} {
          set inst [odb::dbInst_create $block [dict get $masters $kind] ${prefix}_$kind$index]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect [lindex $nets [expr {$pin % $spare_ties_per_group}]]
              incr pin
            }
          }
          lappend placed $inst
        }
      }
      foreach net $nets {
        $net setDoNotTouch 1
      }
    }

    # Rows around the anchor, every other site left free
    foreach inst $placed {
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $x0 + $row_width} {
        set x $x0
        incr y [expr {2 * $row_height}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr x [expr {2 * $width}]
      lappend spares $inst
    }
    puts [format "spares: %-12s %2d groups in %s at %.1f %.1f um" $cluster $groups $region \
      [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
  }
  global_connect
  return $spares
}

# Fixed once legal, so that later placement, repair and the tree leave them
proc fix_in_place {insts what} {
  foreach inst $insts {
    $inst setPlacementStatus FIRM
  }
  puts "spares: [llength $insts] $what fixed in place"
}

# Clock leaves of the shares
# A spare flop that a fix uses is clocked from a leaf of its own check unit
# that is ungated and clocks no SRAM, clock gate or port register. The tree
# clusters sinks by place alone, and in the band beside lane 0's shares every
# leaf of a unit also clocked request or response registers of other lanes,
# and the nearest clean one was 24 to 45 um away. A unit left without such a
# leaf within reach of its share gets a leaf of its own: a buffer at the
# share, beside the driver of its rights_ok register's leaf on the tree,
# clocking its rights_ok and bounds_ok registers, which stand at the centre
# of the share.
proc leaf_sinks {net ports} {
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {[$master isBlock] || ![is_plain_register $sink] || [dict exists $ports $sink]
        || [[$iterm getMTerm] getName] ne "CLK"} {
      return ""
    }
    lappend sinks $sink
  }
  if {![ungated_clock_net $net]} {
    return ""
  }
  return $sinks
}

proc inst_distance {first second} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {(abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) \
    + abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax]))) / 2.0 / $dbu}]
}

proc nearest_sink {sinks insts} {
  set best 1e30
  foreach sink $sinks {
    foreach inst $insts {
      set best [expr {min($best, [inst_distance $sink $inst])}]
    }
  }
  return $best
}

proc share_leaves {reach buffer_name} {
  global check_candidates check_result_names
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  set ports [port_path_registers]
  set results [check_result_registers]

  set unit_nets {}
  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_lane(\d+)_check(\d+)_g\d+_flop} $name -> lane candidate]} {
      dict lappend flops $lane/$candidate $inst
      continue
    }
    set unit [check_unit_of $name]
    if {$unit ne "" && [is_plain_register $inst]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL"} {
        dict set unit_nets $unit [$net getName] $net
      }
    }
  }

  set added 0
  for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    foreach candidate $check_candidates {
      set unit $lane/$candidate
      if {![dict exists $flops $unit] || ![dict exists $unit_nets $unit]} {
        error "spares: check unit $unit has no share flops or no registers"
      }
      set best 1e30
      dict for {name net} [dict get $unit_nets $unit] {
        set sinks [leaf_sinks $net $ports]
        if {[llength $sinks] > 0} {
          set best [expr {min($best, [nearest_sink $sinks [dict get $flops $unit]])}]
        }
      }
      if {$best <= $reach} {
        continue
      }

      # A result register at the end of a scan chain is a port register, and
      # stays on its leaf
      set registers {}
      foreach result $check_result_names {
        set register [dict get $results $unit $result]
        if {![dict exists $ports $register]} {
          lappend registers $register
        }
      }
      if {[llength $registers] == 0} {
        error "spares: the result registers of check unit $unit are port registers"
      }
      set first [lindex $registers 0]
      set old_leaf [[$first findITerm CLK] getNet]
      set driver [net_driver $old_leaf]
      if {$driver eq "" || ![ungated_clock_net $old_leaf] || ![is_repeater_master [[$driver getInst] getMaster]]} {
        error "spares: the leaf of [$first getName] is not an ungated branch of the tree"
      }
      set parent [[repeater_input [$driver getInst]] getNet]
      lassign [$first getLocation] x y
      set name lane${lane}_check$candidate
      set leaf [place_clock_buffer $buffer_master clkbuf_share_$name clknet_share_$name $parent $x $y]
      foreach register $registers {
        set iterm [$register findITerm CLK]
        $iterm disconnect
        $iterm connect $leaf
      }
      puts [format "spares: check %s had its nearest clean leaf %.1f um from its share, and %s get a leaf of their own on %s" \
        $unit $best [join [lmap register $registers {core_name [$register getName]}] { and }] [$parent getName]]
      incr added
    }
  }
  return $added
}

# A derivative block sets its own clusters
if {$::env(BLOCK_FLOW_DIR) ne ""} {
  source [file join $::env(BLOCK_FLOW_DIR) spares.tcl]
}
