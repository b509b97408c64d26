# Floorplan regions and their cell density, from the placed macros and the keep-out

proc box_area {box} {
  lassign $box left bottom right top
  return [expr {max(0.0, $right - $left) * max(0.0, $top - $bottom)}]
}

proc box_overlap {first second} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  return [box_area [list [expr {max($left, $other_left)}] [expr {max($bottom, $other_bottom)}] \
    [expr {min($right, $other_right)}] [expr {min($top, $other_top)}]]]
}

proc dbu_box {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Macro footprints with their halos, as {north|south x-ordered boxes}
proc macro_rows {halo} {
  set block [ord::get_db_block]
  set core [dbu_box [$block getCoreArea]]
  set middle [expr {([lindex $core 1] + [lindex $core 3]) / 2.0}]
  set north {}
  set south {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [dbu_box [$inst getBBox]] left bottom right top
    set footprint [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
    if {$bottom > $middle} {
      lappend north $footprint
    } else {
      lappend south $footprint
    }
  }
  return [list [lsort -real -index 0 $north] [lsort -real -index 0 $south]]
}

proc placement_blockages {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    lappend boxes [dbu_box [$blockage getBBox]]
  }
  return $boxes
}

# Regions: west strip, band, south-west corner, the strip east of the north
# row under the keep-out, and each pair's channel between halos
proc floorplan_regions {halo} {
  set block [ord::get_db_block]
  lassign [dbu_box [$block getCoreArea]] core_left core_bottom core_right core_top
  lassign [macro_rows $halo] north south
  set north_bottom [lindex $north 0 1]
  set south_top [lindex $south 0 3]
  set keepout_bottom $core_top
  foreach box [placement_blockages] {
    set keepout_bottom [expr {min($keepout_bottom, [lindex $box 1])}]
  }
  set regions [dict create \
    west_strip [list $core_left $north_bottom [lindex $north 0 0] $core_top] \
    band [list $core_left $south_top $core_right $north_bottom] \
    south_west [list $core_left $core_bottom [lindex $south 0 0] $south_top] \
    east_strip [list [lindex $north end 2] $north_bottom $core_right $keepout_bottom]]
  foreach row {north south} {
    set boxes [set $row]
    for {set pair 0} {$pair < [llength $boxes] / 2} {incr pair} {
      set west [lindex $boxes [expr {2 * $pair}]]
      set east [lindex $boxes [expr {2 * $pair + 1}]]
      dict set regions ${row}_channel_$pair [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
    }
  }
  return $regions
}

# Placed cell boxes in um, without macros and fillers
proc placed_cell_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
      continue
    }
    lappend boxes [dbu_box [$inst getBBox]]
  }
  return $boxes
}

# Cell area over the free area of each region; macros, halos and blockages
# are not free. Boxes default to the placed cells of the design.
proc region_densities {halo {boxes ""}} {
  if {$boxes eq ""} {
    set boxes [placed_cell_boxes]
  }
  set regions [floorplan_regions $halo]
  set footprints [concat {*}[macro_rows $halo] [placement_blockages]]
  dict for {name region} $regions {
    set taken 0.0
    foreach footprint $footprints {
      set taken [expr {$taken + [box_overlap $region $footprint]}]
    }
    dict set free $name [expr {[box_area $region] - $taken}]
    dict set cells $name 0.0
  }
  foreach box $boxes {
    dict for {name region} $regions {
      set overlap [box_overlap $region $box]
      if {$overlap > 0.0} {
        dict set cells $name [expr {[dict get $cells $name] + $overlap}]
      }
    }
  }
  set result {}
  dict for {name region} $regions {
    set area [dict get $free $name]
    set used [dict get $cells $name]
    lappend result $name [list $used $area [expr {$area > 0 ? 100.0 * $used / $area : 0.0}]]
  }
  return $result
}

proc report_region_densities {halo limit} {
  set worst 0.0
  foreach {name figures} [region_densities $halo] {
    lassign $figures cells free density
    puts [format "region %-16s %8.1f um2 of cells in %8.1f um2 free, density %5.1f%%" $name $cells $free $density]
    set worst [expr {max($worst, $density)}]
  }
  puts [format "region density worst %.1f%%, limit %s%%" $worst $limit]
  return $worst
}
