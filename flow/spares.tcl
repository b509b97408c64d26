# Spare cells for metal-only fixes
#
# The set is derived in the specification, section "Spare cells". Each
# cluster stands at the median place of its own registers, inside the
# floorplan region that holds them, and is made of groups. A group holds the
# cells of one small fix, such as release 1.1's zero-length change in one
# lane: two scan flops and gates for a compare, a select and the logic around
# them. The kit has no mux cell; an AO22 with a spare inverter on its select
# serves as one. Every input is tied low, and nothing reads an output.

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

# Clusters, as name, region, units whose registers anchor it, a pattern
# that those registers' names must match, and groups. A lane's cluster
# follows its three candidate checks and its merge.
set spare_clusters {
  lane0      band       {lane0/check* lane0/band}     {g_candidate|merged_} 8
  lane1      band       {lane1/check* lane1/band}     {g_candidate|merged_} 8
  lane2      band       {lane2/check* lane2/band}     {g_candidate|merged_} 8
  lane3      band       {lane3/check* lane3/band}     {g_candidate|merged_} 8
  lane4      band       {lane4/check* lane4/band}     {g_candidate|merged_} 8
  stash      band       {u_stash}                     {}                    6
  engine     east_area  {u_engine}                    {}                    10
  ring       east_area  {u_ring}                      {}                    6
  west_north west_strip {lane0/ingress lane1/ingress} {}                    3
  west_south west_strip {lane3/ingress lane4/ingress} {}                    3
}

# Median place of the registers of the given units, in dbu, where their
# names match the pattern
proc unit_anchor {patterns {names {}}} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register [$inst getMaster]] || ($names ne {} && ![regexp $names [$inst getName]])} {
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
    error "spares: no register of units {$patterns} named like {$names}"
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

# Inserts every cluster after global placement. Cells are laid out in rows
# around the anchor, at about half density, for the legalizer to settle.
proc insert_spares {halo} {
  global spare_group spare_tie_master spare_ties_per_group spare_clusters
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set regions [floorplan_regions $halo]
  set tie [$db findMaster $spare_tie_master]
  if {$tie eq "NULL"} {
    error "spares: no master $spare_tie_master"
  }

  set group_width 0
  foreach {master_name kind count} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set masters($kind) $master
    incr group_width [expr {$count * [$master getWidth]}]
  }
  incr group_width [expr {$spare_ties_per_group * [$tie getWidth]}]

  set spares {}
  foreach {cluster region units names groups} $spare_clusters {
    if {![dict exists $regions $region]} {
      error "spares: the floorplan has no region $region for cluster $cluster"
    }
    # Rows of about twice the cluster's width over its height
    set cluster_width [expr {$groups * $group_width}]
    set rows [expr {max(1, int(ceil(sqrt($cluster_width / (4.0 * $row_height)))))}]
    set row_width [expr {int(ceil(2.0 * $cluster_width / $rows))}]
    set margin [expr {max($row_width, 2 * $rows * $row_height) / 2.0 / $dbu + 1.0}]
    lassign [clamp_to_region [dict get $regions $region] [unit_anchor $units $names] $margin] cx cy
    set x0 [expr {$cx - $row_width / 2}]
    set y0 [expr {$cy - $rows * $row_height}]
    set x $x0
    set y $y0
    set placed {}

    for {set group 0} {$group < $groups} {incr group} {
      set prefix [format "spare_%s_g%02d" $cluster $group]
      set nets {}
      for {set index 0} {$index < $spare_ties_per_group} {incr index} {
        set inst [odb::dbInst_create $block $tie ${prefix}_tie$index]
        set net [odb::dbNet_create $block ${prefix}_lo$index]
        [$inst findITerm L] connect $net
        lappend nets $net
        lappend placed $inst
      }
      set pin 0
      foreach {master_name kind count} $spare_group {
        for {set index 0} {$index < $count} {incr index} {
          set inst [odb::dbInst_create $block $masters($kind) ${prefix}_$kind$index]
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
    puts [format "spares: %-10s %2d groups in %s at %.1f %.1f um" $cluster $groups $region \
      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  }
  global_connect
  return $spares
}

# Fixed once legal, so that later placement, repair and the tree leave them
proc fix_spares {spares} {
  foreach inst $spares {
    $inst setPlacementStatus FIRM
  }
  puts "spares: [llength $spares] cells fixed in place"
}
