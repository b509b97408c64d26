# Spare cells of a layout DEF by cluster, region and kind

source [file join [file dirname [info script]] .. flow regions.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set failures 0
proc verdict {ok item detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $item: $detail"
  if {!$ok} {
    incr failures
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set table [check_spares $::env(MACRO_HALO_UM)]

# Table
puts [format "SPARE %-12s %-10s %-6s %5s %8s %5s %5s" cluster region kind cells um2 used free]
set totals {}
set taken {}
foreach row $table {
  lassign $row cluster region kind count area used
  puts [format "SPARE %-12s %-10s %-6s %5d %8.2f %5d %5d" $cluster $region $kind $count $area $used [expr {$count - $used}]]
  dict incr totals $kind $count
  dict incr taken $kind $used
}
dict for {kind count} $totals {
  set used [dict get $taken $kind]
  puts [format "SPARE %-12s %-10s %-6s %5d %8s %5d %5d" all all $kind $count "" $used [expr {$count - $used}]]
}
dict for {name role} $spare_used {
  puts "USED $name $role"
}

# Clock leaves
# A spare flop of a share takes the clock from a leaf of its own check unit:
# a net driven by a clock buffer that already clocks a register of the unit,
# hangs from clk through buffers and inverters alone, and carries no SRAM
# clock pin, clock gate or port register. Of those, the leaf whose nearest
# register is nearest a flop of the share is named.
proc clock_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ungated_from_clk {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![clock_repeater $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc centre {inst} {
  lassign [dbu_box [$inst getBBox]] left bottom right top
  return [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
}

proc apart {first second} {
  lassign [centre $first] x y
  lassign [centre $second] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

set block [ord::get_db_block]
set ports [port_path_registers]
set unit_registers {}
foreach inst [$block getInsts] {
  set unit [check_unit_of [$inst getName]]
  if {$unit ne "" && [is_plain_register $inst]} {
    dict lappend unit_registers $unit $inst
  }
}
set results [check_result_registers]
set clusters [spare_insts]

puts [format "SHARE %-12s %9s %9s  %-24s %s" share rights_ok bounds_ok "clock leaf" "driver, sinks, branch"]
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  foreach candidate $check_candidates {
    set cluster lane${lane}_check$candidate
    if {![dict exists $clusters $cluster] || ![dict exists $unit_registers $lane/$candidate]} {
      verdict 0 spares/$cluster/leaf "no share or no registers of check unit $lane/$candidate"
      continue
    }
    set flops {}
    foreach inst [dict get $clusters $cluster] {
      if {[spare_kind [[$inst getMaster] getName]] eq "flop"} {
        lappend flops $inst
      }
    }

    set leaves {}
    foreach register [dict get $unit_registers $lane/$candidate] {
      set net [[$register findITerm CLK] getNet]
      if {$net ne "NULL"} {
        dict set leaves [$net getName] $net
      }
    }
    set best ""
    set best_branch 1e30
    dict for {name net} $leaves {
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
        continue
      }
      set fit 1
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[[$sink getMaster] isBlock] || ![is_plain_register $sink] || [dict exists $ports $sink]} {
          set fit 0
          break
        }
        lappend sinks $sink
      }
      if {!$fit || ![ungated_from_clk [[$driver findITerm A] getNet]]} {
        continue
      }
      set branch 1e30
      foreach flop $flops {
        foreach sink $sinks {
          set branch [expr {min($branch, [apart $flop $sink])}]
        }
      }
      if {$branch < $best_branch} {
        set best [list $name $driver [llength $sinks]]
        set best_branch $branch
      }
    }

    set distances [share_distances [dict get $clusters $cluster] [dict get $results $lane/$candidate]]
    if {$best eq ""} {
      verdict 0 spares/$cluster/leaf "none of the [dict size $leaves] leaves of check unit $lane/$candidate is ungated and free of SRAMs, clock gates and port registers"
      set leaf_text "none"
    } else {
      lassign $best name driver count
      verdict 1 spares/$cluster/leaf "$name"
      verdict [expr {$best_branch <= $spare_plan_leaf_distance}] spares/$cluster/leaf-distance \
        [format "%s reaches a share flop within %.1f um, limit %.0f" $name $best_branch $spare_plan_leaf_distance]
      set leaf_text [format "%-24s %s (%s), %d sinks, %.1f um" $name [$driver getName] [[$driver getMaster] getName] $count $best_branch]
    }
    puts [format "SHARE %-12s %6.1f um %6.1f um  %s" $cluster \
      [dict get $distances rights_ok] [dict get $distances bounds_ok] $leaf_text]
  }
}
puts "report_spares: [file tail $::env(CHECK_DEF)], $failures failed"
exit [expr {$failures > 0}]
