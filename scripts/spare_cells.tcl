# Spare cells of a layout against the specification's set
# Sourced by the floorplan check and the spare report, after flow/regions.tcl
# and with a verdict procedure defined.

# The specification's set: cells of one group by kind, and clusters as
# name, regions that may hold it and groups, with a share of two groups
# beside each check unit
set spare_plan_group {flop 2 inv 4 nand2 2 nor2 2 ao21 1 oa21 1 xor2 1 mux 2}
set spare_plan_ties 2
set spare_plan_clusters {
  stash band 6  engine east_area 10  ring east_area 6
  west_north west_strip 3  west_south west_strip 3
}
set spare_plan_share_groups 2
set spare_plan_share_distance 20.0

# Each check unit has a leaf that a used spare flop may take (ungated, with
# no SRAM, clock gate or port register) within this distance of its share
set spare_plan_leaf_distance 20.0
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  foreach candidate $check_candidates {
    lappend spare_plan_clusters lane${lane}_check$candidate {split_way band} $spare_plan_share_groups
  }
}
set spare_plan_area_share {1.0 2.0}

# A derivative block places some clusters and shares elsewhere
set block_spare_plan [file join [file dirname [info script]] spare_plan_$::env(DESIGN_NAME).tcl]
if {[file exists $block_spare_plan]} {
  source $block_spare_plan
}
set spare_plan_masters {
  flop SDFHx1_ASAP7_75t_L inv INVx2_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  ao21 AO21x1_ASAP7_75t_L oa21 OA21x2_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L mux AO22x1_ASAP7_75t_L
  tie TIELOx1_ASAP7_75t_L
}

# Spares that a metal fix uses, from its stage's list (cluster, instance,
# master and role a line). Every other spare must stay unused.
set spare_used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set file [open $::env(SPARES_USED)]
  foreach line [split [read $file] \n] {
    if {[llength $line] >= 3} {
      dict set spare_used [lindex $line 1] [lrange $line 3 end]
    }
  }
  close $file
}

proc spare_kind {master_name} {
  foreach {pattern kind} {
    ^SDF flop ^INV inv ^NAND2 nand2 ^NOR2 nor2 ^AO21x ao21 ^OA21x oa21 ^XOR2 xor2 ^AO22x mux ^TIE tie
  } {
    if {[regexp $pattern $master_name]} {
      return $kind
    }
  }
  return other
}

proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_clock_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# Spare cells by cluster, from names spare_CLUSTER_gNN_KIND
proc spare_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\w+?)_g(\d+)_} [$inst getName] -> cluster group]} {
      dict lappend found $cluster $inst
    }
  }
  return $found
}

# Area of the placed logic: standard cells without taps, fill and spares
proc logic_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match spare_* [$inst getName]]} {
      continue
    }
    set area [expr {$area + [cell_area $master]}]
  }
  return $area
}

# Farthest distance in um, along x plus y between cell centres, from any
# cell of a share to each of its check unit's result registers, as a dict
# from the register's name to the distance
proc share_distances {insts registers} {
  set distances {}
  dict for {result register} $registers {
    lassign [dbu_box [$register getBBox]] left bottom right top
    set x [expr {($left + $right) / 2.0}]
    set y [expr {($bottom + $top) / 2.0}]
    set farthest 0.0
    foreach inst $insts {
      lassign [dbu_box [$inst getBBox]] left bottom right top
      set farthest [expr {max($farthest, abs(($left + $right) / 2.0 - $x) + abs(($bottom + $top) / 2.0 - $y))}]
    }
    dict set distances $result $farthest
  }
  return $distances
}

# Verdicts on the spare set; returns a table of cluster, region, kind,
# count and area for the report
proc check_spares {halo} {
  global spare_plan_group spare_plan_ties spare_plan_clusters spare_plan_area_share spare_plan_masters spare_used
  global spare_plan_share_distance check_candidates check_result_names
  set regions [floorplan_regions $halo]
  set free [region_free_areas $halo]
  set found [spare_insts]
  set table {}

  # Clusters and counts by kind
  set spare_area 0.0
  set region_area {}
  foreach {cluster allowed groups} $spare_plan_clusters {
    set want {}
    foreach {kind count} $spare_plan_group {
      dict set want $kind [expr {$count * $groups}]
    }
    dict set want tie [expr {$spare_plan_ties * $groups}]
    set have {}
    set taken {}
    set area {}
    set outside {}
    set held {}
    set insts [expr {[dict exists $found $cluster] ? [dict get $found $cluster] : {}}]
    foreach inst $insts {
      set kind [spare_kind [[$inst getMaster] getName]]
      dict incr have $kind
      if {[dict exists $spare_used [$inst getName]]} {
        dict incr taken $kind
      }
      lassign [dbu_box [$inst getBBox]] left bottom right top
      set region [region_at $regions [dict keys $regions] [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
      if {$region ni $allowed} {
        lappend outside [$inst getName]
      } elseif {$region ni $held} {
        lappend held $region
      }
      set cell [cell_area [$inst getMaster]]
      dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + $cell}]
      if {$kind ne "tie"} {
        set spare_area [expr {$spare_area + $cell}]
      }
      if {$kind ne "tie" && $region ne ""} {
        dict set region_area $region [expr {([dict exists $region_area $region] ? [dict get $region_area $region] : 0.0) + $cell}]
      }
    }
    set faults {}
    foreach kind [lsort -unique [concat [dict keys $want] [dict keys $have]]] {
      set wanted [expr {[dict exists $want $kind] ? [dict get $want $kind] : 0}]
      set had [expr {[dict exists $have $kind] ? [dict get $have $kind] : 0}]
      if {$wanted != $had} {
        lappend faults "$kind $had of $wanted"
      }
      if {$had > 0} {
        set used [expr {[dict exists $taken $kind] ? [dict get $taken $kind] : 0}]
        lappend table [list $cluster [join $held +] $kind $had [dict get $area $kind] $used]
      }
    }
    verdict [expr {[llength $faults] == 0}] spares/$cluster \
      [expr {[llength $faults] ? [join $faults {, }] : "$groups groups, [llength $insts] cells"}]
    verdict [expr {[llength $outside] == 0 && [llength $insts] > 0}] spares/$cluster/region \
      [expr {[llength $outside] ? "[llength $outside] cells outside the [join $allowed { or }], such as [lindex $outside 0]" : "in the [join $held { and }]"}]
    dict unset found $cluster
  }
  verdict [expr {[dict size $found] == 0}] spares/clusters \
    [expr {[dict size $found] ? "cells of unplanned clusters [dict keys $found]" : "no spare outside the planned clusters"}]

  # Each share beside its check unit's result registers
  set results [check_result_registers]
  set clusters [spare_insts]
  for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    foreach candidate $check_candidates {
      set cluster lane${lane}_check$candidate
      set insts [expr {[dict exists $clusters $cluster] ? [dict get $clusters $cluster] : {}}]
      set registers [expr {[dict exists $results $lane/$candidate] ? [dict get $results $lane/$candidate] : {}}]
      if {[llength $insts] == 0 || [dict size $registers] != [llength $check_result_names]} {
        verdict 0 spares/$cluster/distance "no share or no [join $check_result_names { and }] registers of check unit $lane/$candidate"
        continue
      }
      set distances [share_distances $insts $registers]
      set far [tcl::mathfunc::max {*}[dict values $distances]]
      verdict [expr {$far <= $spare_plan_share_distance}] spares/$cluster/distance \
        [format "farthest cell %.1f um from rights_ok and %.1f um from bounds_ok, limit %.0f" \
          [dict get $distances rights_ok] [dict get $distances bounds_ok] $spare_plan_share_distance]
    }
  }

  # Share of the logic's area, and of each region's free area
  set logic [logic_cell_area]
  set share [expr {100.0 * $spare_area / $logic}]
  lassign $spare_plan_area_share low high
  verdict [expr {$share >= $low && $share <= $high}] spares/area \
    [format "%.1f um2 of spare cells, %.2f%% of %.1f um2 of logic, target %s to %s%%" $spare_area $share $logic $low $high]
  dict for {region area} $region_area {
    puts [format "INFO spares in %-10s %6.1f um2, %.2f%% of its %.1f um2 free" $region $area \
      [expr {100.0 * $area / [dict get $free $region]}] [dict get $free $region]]
  }

  # Masters: neither sized nor swapped since insertion
  set resized {}
  foreach inst [concat {*}[dict values [spare_insts]]] {
    set master [[$inst getMaster] getName]
    set kind [spare_kind $master]
    if {![dict exists $spare_plan_masters $kind] || [dict get $spare_plan_masters $kind] ne $master} {
      lappend resized "[$inst getName] ($master)"
    }
  }
  verdict [expr {[llength $resized] == 0}] spares/masters \
    [expr {[llength $resized] ? "[llength $resized] cells not of the planned master, such as [lindex $resized 0]" : "every cell of its planned master"}]

  # Ties, outputs, scan and clock
  # A spare that the fix names may leave its ties, drive a net and take a
  # clock, but stays off the chains. One that it names must be in use.
  set idle {}
  foreach name [dict keys $spare_used] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      lappend idle $name
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]) || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} {
        set busy 1
      }
    }
    if {!$busy} {
      lappend idle $name
    }
  }
  set untied {}
  set loaded {}
  set shared {}
  set clocked {}
  set scan {}
  set loose {}
  foreach inst [concat {*}[dict values [spare_insts]]] {
    if {![$inst isFixed]} {
      lappend loose [$inst getName]
    }
    if {[spare_kind [[$inst getMaster] getName]] eq "tie"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && ![string match spare_* [[$load getInst] getName]]} {
              lappend shared "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
          }
        }
      }
      continue
    }
    set named [dict exists $spare_used [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$named && $pin ni {SI SE}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {![is_tie_net $net]} {
          lappend untied "[$inst getName]/$pin"
        }
        if {[is_clock_net $net] || ($pin eq "CLK" && ![is_tie_net $net])} {
          lappend clocked "[$inst getName]/$pin"
        }
        if {$pin in {SI SE} && ![is_tie_net $net]} {
          lappend scan "[$inst getName]/$pin"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loaded "[$inst getName]/$pin"
            if {[[$load getMTerm] getName] eq "SI"} {
              lappend scan "[$inst getName]/$pin"
            }
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend loaded "[$inst getName]/$pin"
        }
      }
    }
  }
  verdict [expr {[llength $idle] == 0}] spares/used \
    [expr {[llength $idle] ? "[llength $idle] cells named as used but idle or missing, such as [lindex $idle 0]" : "[dict size $spare_used] cells named as used, each in use"}]
  verdict [expr {[llength $untied] == 0}] spares/tied \
    [expr {[llength $untied] ? "[llength $untied] inputs not on a tie cell, such as [lindex $untied 0]" : "every input on a tie cell"}]
  verdict [expr {[llength $shared] == 0}] spares/ties \
    [expr {[llength $shared] ? "[llength $shared] logic inputs on spare ties, such as [lindex $shared 0]" : "spare ties drive spares alone"}]
  verdict [expr {[llength $loaded] == 0}] spares/outputs \
    [expr {[llength $loaded] ? "[llength $loaded] outputs read, such as [lindex $loaded 0]" : "no output read"}]
  verdict [expr {[llength $scan] == 0}] spares/scan \
    [expr {[llength $scan] ? "[llength $scan] pins on a chain, such as [lindex $scan 0]" : "none on a scan chain"}]
  verdict [expr {[llength $clocked] == 0}] spares/clock \
    [expr {[llength $clocked] ? "[llength $clocked] pins on a clock, such as [lindex $clocked 0]" : "no clock pin on a clock net"}]
  verdict [expr {[llength $loose] == 0}] spares/fixed \
    [expr {[llength $loose] ? "[llength $loose] cells not fixed, such as [lindex $loose 0]" : "all fixed"}]
  return $table
}
