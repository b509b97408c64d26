# Floorplan regions, their cell budget and their density, from the placed macros and the keep-out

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

# Replica and way of an SRAM from its name, as "R/W"
proc macro_way {name} {
  if {[regexp {g_rep\\?\[(\d+)\\?\][./]u_way(\d+)[./]} $name -> lane way]} {
    return $lane/$way
  }
  return ""
}

# Macro footprints with their halos, west to east in each tier, as
# {north south}, each a list of {box way}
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
    set item [list $footprint [macro_way [$inst getName]]]
    if {$bottom > $middle} {
      lappend north $item
    } else {
      lappend south $item
    }
  }
  set by_x {{first second} {expr {[lindex $first 0 0] < [lindex $second 0 0] ? -1 : 1}}}
  return [list [lsort -command [list apply $by_x] $north] [lsort -command [list apply $by_x] $south]]
}

# The keep-out is the hard placement blockage in the die's north-east corner
proc keepout_box {} {
  set block [ord::get_db_block]
  lassign [dbu_box [$block getDieArea]] die_left die_bottom die_right die_top
  foreach blockage [$block getBlockages] {
    set box [dbu_box [$blockage getBBox]]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 \
        && abs([lindex $box 2] - $die_right) < 1e-3 && abs([lindex $box 3] - $die_top) < 1e-3} {
      return $box
    }
  }
  error "regions: no keep-out blockage in the north-east corner"
}

proc hard_blockages {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend boxes [dbu_box [$blockage getBBox]]
    }
  }
  return $boxes
}

# Regions, each a list of boxes: the west strip over the full height, the
# split way's piece of the band between its two single banks, the band, the
# east area (the band's east end and the free area under the keep-out, with
# the strip east of the south tier), and each pair's channel between halos,
# named by replica and way
proc floorplan_regions {halo} {
  set block [ord::get_db_block]
  lassign [dbu_box [$block getCoreArea]] core_left core_bottom core_right core_top
  lassign [macro_rows $halo] north south
  lassign [keepout_box] keepout_left keepout_bottom
  set north_bottom [lindex $north 0 0 1]
  set south_top [lindex $south 0 0 3]
  set tier_west [lindex $north 0 0 0]
  set single_east [lindex $north 0 0 2]
  set north_east [lindex $north end 0 2]
  set south_east [lindex $south end 0 2]
  if {[split_way $halo] eq ""} {
    set single_east $tier_west
  }
  set regions [dict create \
    west_strip [list [list $core_left $core_bottom $tier_west $core_top]] \
    split_way [list [list $tier_west $south_top $single_east $north_bottom]] \
    band [list [list $single_east $south_top $north_east $north_bottom]] \
    east_area [list [list $north_east $south_top $core_right $keepout_bottom] \
      [list $south_east $core_bottom $core_right $south_top]]]
  if {[split_way $halo] eq ""} {
    dict unset regions split_way
  }
  foreach tier {north south} {
    set items [set $tier]
    for {set index 1} {$index < [llength $items]} {incr index} {
      set west [lindex $items [expr {$index - 1}] 0]
      set east [lindex $items $index 0]
      if {[lindex $east 0] - [lindex $west 2] > 0.01} {
        dict set regions channel_[lindex $items [expr {$index - 1}] 1] \
          [list [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]]
      }
    }
  }
  return $regions
}

# Replica and way whose banks stand alone at the west end of the tiers, or
# "" where every way is a pair
proc split_way {halo} {
  lassign [macro_rows $halo] north
  if {[lindex $north 0 1] eq [lindex $north 1 1]} {
    return ""
  }
  return [lindex $north 0 1]
}

# Name of the region that holds a point in um, among the given names
proc region_at {regions names x y} {
  foreach name $names {
    foreach box [dict get $regions $name] {
      lassign $box left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        return $name
      }
    }
  }
  return ""
}

# Free area of each region: macros, halos and hard blockages are not free
proc region_free_areas {halo} {
  set footprints [hard_blockages]
  foreach tier [macro_rows $halo] {
    foreach item $tier {
      lappend footprints [lindex $item 0]
    }
  }
  set free {}
  dict for {name boxes} [floorplan_regions $halo] {
    set area 0.0
    foreach box $boxes {
      set area [expr {$area + [box_area $box]}]
      foreach footprint $footprints {
        set area [expr {$area - [box_overlap $box $footprint]}]
      }
    }
    dict set free $name $area
  }
  return $free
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

# Cell area over the free area of each region. Boxes default to the placed
# cells of the design.
proc region_densities {halo {boxes ""}} {
  if {$boxes eq ""} {
    set boxes [placed_cell_boxes]
  }
  set regions [floorplan_regions $halo]
  set free [region_free_areas $halo]
  dict for {name region} $regions {
    dict set cells $name 0.0
  }
  foreach box $boxes {
    dict for {name region} $regions {
      foreach part $region {
        set overlap [box_overlap $part $box]
        if {$overlap > 0.0} {
          dict set cells $name [expr {[dict get $cells $name] + $overlap}]
        }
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

# Instance name inside the five-lane core, where a derivative's wrapper
# holds the core as u_kvp
proc core_name {name} {
  return [regsub {^u_kvp\.} [string map {\\ {}} $name] {}]
}

# Units
# Synthesis keeps the hierarchy in register and clock gate names only. A
# unit is a module instance, and a lane is cut into its ingress (cycles 1 and
# 2), its band logic, its two way checks and its response registers, since
# the plan puts those in different regions. Inputs of the maintenance and
# ring ports are landing registers, whatever module holds them.
proc unit_of {name} {
  set name [core_name $name]
  if {[string match *landed* $name]} {
    return landing
  }
  set parts [split [regsub {\$.*$} $name {}] .]
  set base [regsub -all {\[\d+\]} [lindex $parts end] {}]
  set path [lrange $parts 0 end-1]
  if {[regexp {^g_rep\[(\d+)\]$} [lindex $path 0] -> lane]} {
    set module [lindex $path 1]
    if {$module eq "u_lane"} {
      if {[regexp {^g_candidate\[(\d+)\]$} [lindex $path 2] -> candidate]} {
        return lane$lane/check$candidate
      }
      if {$base in {request lk_bucket0 lk_bucket1 stage1} || [lindex $path 2] in {u_request_gate u_hash0 u_hash1}} {
        return lane$lane/ingress
      }
      if {$base in {response_tag response_code}} {
        return lane$lane/response
      }
      return lane$lane/band
    }
    return $lane/[string range $module 2 end]
  }
  if {[llength $path] == 0} {
    return top
  }
  return [lindex $path 0]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
}

# Check units
# Candidate 0 is the way-0 check of a lane, 1 the way-1 check and 2 the
# stash check. Each unit's rights_ok and bounds_ok registers, as a dict
# from "lane/candidate" to a dict from the register's name to its instance.
set check_candidates {0 1 2}
set check_result_names {rights_ok bounds_ok}

proc check_result_registers {} {
  global check_result_names
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [core_name [$inst getName]]
    if {[regexp {^g_rep\[(\d+)\]\.u_lane\.g_candidate\[(\d+)\]\.u_check\.(\w+?)(\$|$)} $name -> lane candidate result]
        && $result in $check_result_names} {
      if {[dict exists $found $lane/$candidate $result]} {
        error "regions: check unit $lane/$candidate has two $result registers"
      }
      dict set found $lane/$candidate $result $inst
    }
  }
  return $found
}

proc check_unit_of {name} {
  set name [core_name $name]
  if {[regexp {^g_rep\[(\d+)\]\.u_lane\.g_candidate\[(\d+)\]\.u_check\.} $name -> lane candidate]} {
    return $lane/$candidate
  }
  return ""
}

proc is_plain_register {inst} {
  set master [$inst getMaster]
  return [expr {[is_register $master] && ![string match ICG* [$master getName]]}]
}

# Registers on a port's path: those whose data input an input port reaches,
# or whose output reaches an output port, through logic alone. Clock ports
# are not followed.
proc port_path_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk ring_clk}} {
      continue
    }
    lappend nets [list [$bterm getNet] [$bterm getIoType]]
  }
  while {[llength $nets] > 0} {
    lassign [lindex $nets end] net direction
    set nets [lreplace $nets end end]
    if {[dict exists $seen $net,$direction]} {
      continue
    }
    dict set seen $net,$direction 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        set pin [[$iterm getMTerm] getName]
        if {[is_plain_register $inst]} {
          if {$pin eq "D"} {
            dict set found $inst 1
          }
        } elseif {![$master isBlock] && ![is_register $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [list [$output getNet] INPUT]
            }
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[is_plain_register $inst]} {
          dict set found $inst 1
        } elseif {![$master isBlock] && ![is_register $master]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend nets [list [$input getNet] OUTPUT]
            }
          }
        }
      }
    }
  }
  return $found
}

proc cell_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Standard-cell area of each unit: its registers and clock gates, and the
# logic in their input cones, a cell shared by several units split evenly.
# Logic in no register's cone (output inverters, ties) goes to the unit of
# the first register behind it. Clock, scan and scan enable inputs are not
# followed, since they would join every unit. area_of maps a master name to
# the area that it is counted at.
proc unit_areas {{area_of ""}} {
  set block [ord::get_db_block]
  set seeds {}
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[is_register $master]} {
      dict lappend seeds [unit_of [$inst getName]] $inst
    } else {
      lappend logic $inst
    }
  }

  set skip {CLK SE SI}
  dict for {unit insts} $seeds {
    set nets {}
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $skip && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    set seen {}
    while {[llength $nets] > 0} {
      set net [lindex $nets end]
      set nets [lreplace $nets end end]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[is_register [$driver getMaster]] || [info exists owners($driver,$unit)]} {
          continue
        }
        set owners($driver,$unit) 1
        lappend members($driver) $unit
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }

  set areas {}
  dict for {unit insts} $seeds {
    dict set areas $unit 0.0
    foreach inst $insts {
      dict set areas $unit [expr {[dict get $areas $unit] + [counted_area $inst $area_of]}]
    }
  }
  foreach inst $logic {
    set area [counted_area $inst $area_of]
    if {![info exists members($inst)]} {
      set members($inst) [list [driving_unit $inst]]
    }
    set share [expr {$area / [llength $members($inst)]}]
    foreach unit $members($inst) {
      dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $share}]
    }
  }
  return $areas
}

proc counted_area {inst area_of} {
  set master [$inst getMaster]
  if {$area_of ne "" && [dict exists $area_of [$master getName]]} {
    return [dict get $area_of [$master getName]]
  }
  return [cell_area $master]
}

# Unit of the nearest register behind a cell, or "top" where only ports and
# ties lie behind it
proc driving_unit {inst} {
  set insts [list $inst]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $insts] > 0} {incr depth} {
    set next {}
    foreach current $insts {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          if {[is_register [$source getMaster]]} {
            return [unit_of [$source getName]]
          }
          if {![dict exists $seen $source]} {
            dict set seen $source 1
            lappend next $source
          }
        }
      }
    }
    set insts $next
  }
  return top
}

# Region budget
# Each unit is planned into one region by the patterns below, the first that
# matches. Each way's registers and bank mux stay in its own channel, with
# the way's candidate check at the band end of it; the way whose banks stand
# alone at the west end of the tiers keeps both in its piece of the band. The engine reads replica 2 and sits beside it in
# the east area with the ring node, the counters, the crossings, the landing
# registers and the responses. Ingress stays in the west strip. The east
# area cannot hold the snapshot crossing as well (73% planned at global
# placement with it), so that crossing is shed to the band's east end.
set region_plan {
  lane*/check2 band
  lane*/check* channel
  */way* channel
  lane*/ingress west_strip
  lane*/response east_area
  {u_engine u_ring u_counters u_commit_xing u_ring_rst_sync landing} east_area
  * band
}

# Growth from global placement to the routed layout in the last layout of
# each kind of region (signoff-4 layout, route stage over global placement):
# port buffers and hold cells on the request inputs, repair and hold cells
# at the SRAM pins, and repair in the logic regions
set region_growth {
  west_strip 1.36
  split_way 1.14
  channel_* 1.14
  band 1.08
  east_area 1.06
}

proc planned_region {unit split_way} {
  global region_plan
  foreach {patterns region} $region_plan {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        if {$region eq "channel"} {
          regexp {(\d+)/(?:check|way)(\d+)} [string map {lane {}} $unit] -> lane way
          return [expr {"$lane/$way" eq $split_way ? "split_way" : "channel_$lane/$way"}]
        }
        return $region
      }
    }
  }
}

proc growth_of {region} {
  global region_growth
  foreach {pattern factor} $region_growth {
    if {[string match $pattern $region]} {
      return $factor
    }
  }
  return 1.0
}

# Prints each region's free area, the units planned into it and their area,
# and the density they give at global placement and with the growth of the
# last layout. Returns the worst density at global placement.
proc report_region_budget {halo limit {area_of ""}} {
  set areas [unit_areas $area_of]
  set free [region_free_areas $halo]
  set split_way [split_way $halo]
  set planned {}
  set units {}
  dict for {name area} $free {
    dict set planned $name 0.0
    dict set units $name {}
  }
  set total 0.0
  foreach unit [lsort -dictionary [dict keys $areas]] {
    set area [dict get $areas $unit]
    set region [planned_region $unit $split_way]
    if {![dict exists $planned $region]} {
      error "regions: unit $unit is planned into $region, which the floorplan does not have"
    }
    dict set planned $region [expr {[dict get $planned $region] + $area}]
    dict lappend units $region [format "%s %.1f" $unit $area]
    set total [expr {$total + $area}]
    puts [format "budget unit %-20s %8.1f um2 -> %s" $unit $area $region]
  }
  set worst 0.0
  dict for {region area} $planned {
    set room [dict get $free $region]
    set density [expr {100.0 * $area / $room}]
    set grown [expr {$density * [growth_of $region]}]
    set worst [expr {max($worst, $density)}]
    puts [format "budget region %-16s %8.1f um2 free, %8.1f um2 planned, %5.1f%% at global placement, %5.1f%% with repair and hold (x%.2f)%s" \
      $region $room $area $density $grown [growth_of $region] [expr {$density >= $limit ? ", over budget" : ""}]]
  }
  puts [format "budget total %.1f um2 of cells, worst region %.1f%% at global placement, limit %s%%" $total $worst $limit]
  return $worst
}

# Maintenance and ring port cells above the south tier
# These pins lie under replica 2's SRAMs, where no cell can stand, and the
# legalizer would push each port's buffer and landing register into the south
# ends of replica 2's channels, which then overflow. The cells on each port's
# net go to the tier's north edge right above the pin instead, so the net
# crosses the tier straight north on M5 or M7.
proc lift_south_port_cells {halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tier_top [lindex [dict get [floorplan_regions $halo] band] 0 1]
  set lifted 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(mnt_|ring_in_|ring_out_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
        continue
      }
      $inst setLocation $x [expr {round($tier_top * $dbu) + ($lifted % 4) * $row_height}]
      incr lifted
    }
  }
  puts "place: $lifted cells of the maintenance and ring ports moved above the south tier"
}

# Clock gates at their registers
# Global placement leaves a clock gate where its enable and test nets pull
# it, which put lane 1's request gate 85 um from the registers it clocks.
# Each gate goes to the median place of its registers instead, ahead of
# legalization. On the five-lane layout that gave 642 fewer cells after the
# ECO and 16 ps more setup slack at SS than the same flow without the move.
proc gates_to_registers {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        if {$load ne $inst} {
          lassign [$load getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    incr moved
  }
  puts "place: $moved clock gates moved to the median place of their registers"
}

# A derivative block plans its own regions
if {$::env(BLOCK_FLOW_DIR) ne ""} {
  source [file join $::env(BLOCK_FLOW_DIR) regions.tcl]
}
