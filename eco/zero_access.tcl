# Release 2.1: a request with no access bit fails the rights check
#
# Metal-only change on release 2.0's routed layout. In each lane a spare flop
# registers the OR of the four access bits at n+5, beside rights_held, and a
# spare AND in front of each candidate's rights_ok register lets the rights
# pass only with some access asked for. Every cell comes from one spare group
# of the lane's own cluster; no cell is added, removed, resized or moved.
# This session changes the connections and clears the wires of the touched
# nets. The router lays those again in a session of its own, with every other
# wire held.

source [file join [file dirname [info script]] .. flow setup.tcl]
read_libraries slow fast
set ::clock_tree_built 1

# Release 2.0's routed DEF, from its recorded run release-4
set base_digest 81fa112a52c53ef3d8f06fd276b133e2ce60b1f4fdc2648cbf96459427dd80ed
set start_def $::env(ECO_START_DEF)
set digest [lindex [exec sha256sum $start_def] 0]
if {$digest ne $base_digest} {
  puts "zero_access: FAIL start: $start_def has sha256 $digest, not release 2.0's $base_digest"
  exit 1
}
puts "zero_access: start $start_def is release 2.0's routed DEF (sha256 $digest)"

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $start_def
read_timing_setup
set_layers
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "zero_access: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "zero_access: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] ox oy
  return [expr {abs($x - $ox) + abs($y - $oy)}]
}

# Nearest pin of a net to a cell, in database units
proc net_distance {net inst} {
  set best ""
  foreach iterm [$net getITerms] {
    set d [distance [$iterm getInst] $inst]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

proc is_repeater {inst} {
  return [regexp {^(INV|BUF|HB)[0-9x]} [[$inst getMaster] getName]]
}

# A spare is free while every input sits on one of its group's tie nets and
# no output drives a net
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_lo* [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set touched {}
set used {}

# An input leaves its tie net and joins the fix
proc wire_input {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_*_lo* [$tie getName]]} {
    error "zero_access: [$inst getName]/$pin is not on a tie net"
  }
  $iterm disconnect
  $iterm connect $net
  lappend touched [$tie getName] [$net getName]
}

proc drive_new_net {inst pin name} {
  global touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  [$inst findITerm $pin] connect $net
  lappend touched $name
  return $net
}

# The register's D input moves to the output of a gate, whose other inputs
# are set by the caller
proc take_d_input {flop gate pin} {
  global touched
  set d_iterm [$flop findITerm D]
  set old [$d_iterm getNet]
  lappend touched [$old getName]
  set net [drive_new_net $gate $pin "eco_[string map {\\ "" . _ \[ _ \] _ \$ _} [$flop getName]]_d"]
  $d_iterm disconnect
  $d_iterm connect $net
  return $old
}

# Access bit taps
# Every access bit reaches the checks through a tree of inverters and
# buffers. The tap is the net of that tree, of the bit's own polarity,
# that passes nearest the spare group, so that the new branch is short and
# the stage4 register, an x1 drive, gets no long load.
proc access_tap {flop group_cell} {
  set best ""
  set best_distance 0
  set queue [list [list [pin_net $flop QN] 1]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {!$inverted} {
      set d [net_distance $net $group_cell]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        set flip [string match INV* [[$inst getMaster] getName]]
        lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  if {$best eq ""} {
    error "zero_access: no tap of [$flop getName] in its bit's polarity"
  }
  return [list $best $best_distance]
}

# Clock leaf of the spare flop
# Names read from the DEF keep their escapes, which the patterns drop.
# The leaf must already clock the lane's band pipeline registers, carry no
# port register, SRAM or clock gate, and hang from clk through buffers alone.
proc is_port_register {flop} {
  foreach pin {D QN} {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      if {$pin eq "D"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_repeater $driver]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      } else {
        set next "NULL"
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [is_repeater [$load getInst]]} {
            set next [[[$load getInst] findITerm Y] getNet]
          }
        }
        set net $next
      }
    }
  }
  return 0
}

proc ungated_from_clk {net} {
  for {set step 0} {$step < 32} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc clock_leaf {lane flop} {
  set band "g_rep\\\[$lane\\\].u_lane.(stage\[1-4\]|tag\[56\]|zero_length\[456\]|request_end\[45\])\\\["
  set band_single "g_rep\\\[$lane\\\].u_lane.zero_length\[456\]\\\$"
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set band_sinks 0
    set fit 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        set fit 0
        break
      }
      if {![string match SDFH* $master] && ![string match DFFH* $master]} {
        set fit 0
        break
      }
      set name [string map {\\ ""} [$sink getName]]
      if {[regexp $band $name] || [regexp $band_single $name]} {
        incr band_sinks
      }
    }
    if {!$fit || $band_sinks == 0} {
      continue
    }
    set d [distance $driver $flop]
    if {$best ne "" && $d >= $best_distance} {
      continue
    }
    if {![ungated_from_clk [[$driver findITerm A] getNet]]} {
      continue
    }
    set ports 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_port_register [$iterm getInst]]} {
        set ports 1
        break
      }
    }
    if {$ports} {
      continue
    }
    set best $net
    set best_distance $d
  }
  if {$best eq ""} {
    error "zero_access: lane $lane has no ungated band leaf for its spare flop"
  }
  return $best
}

set roles {flop0 nor20 nor21 nand20 inv0 oa210 ao210 mux0}
set leaves {}
set registers {}

foreach lane {0 1 2 3 4} {
  set access_flops {}
  foreach bit {48 49 50 51} {
    lappend access_flops [find_inst "g_rep\[$lane\].u_lane.stage4\[$bit\]\$_DFF_P_"]
  }
  set rights_flops {}
  foreach candidate {0 1 2} {
    lappend rights_flops [find_inst "g_rep\[$lane\].u_lane.g_candidate\[$candidate\].u_check.rights_ok\$_DFF_P_"]
  }

  # Spare group: every cell of its roles free, nearest the sum of the access
  # taps' and the rights registers' distances
  set best ""
  set best_cost 0
  foreach group [lsort [lmap inst [$block getInsts] {
      if {![regexp "^spare_lane${lane}_g(\[0-9\]+)_flop0\$" [$inst getName] -> number]} { continue }
      set number
    }]] {
    set cells [lmap role $roles {find_inst "spare_lane${lane}_g${group}_$role"}]
    if {[lsearch [lmap cell $cells {spare_is_free $cell}] 0] >= 0} {
      continue
    }
    set cost 0
    foreach flop $access_flops {
      incr cost [lindex [access_tap $flop [lindex $cells 1]] 1]
    }
    foreach flop $rights_flops {
      incr cost [distance $flop [lindex $cells 5]]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $cells
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "zero_access: lane $lane has no free spare group with [join $roles {, }]"
  }
  lassign $best flop nor_low nor_high nand inv and_first and_second and_third

  # n+4: OR of the access bits, from taps of true polarity
  set taps {}
  set reach {}
  foreach access $access_flops {
    lassign [access_tap $access $nor_low] tap d
    lappend taps $tap
    lappend reach [format "%s %.1f um" [$tap getName] [expr {$d / 1000.0}]]
  }
  puts "zero_access: lane $lane access taps [join $reach {, }]"
  set low [drive_new_net $nor_low Y "eco_zero_access_lane${lane}_none_low"]
  set high [drive_new_net $nor_high Y "eco_zero_access_lane${lane}_none_high"]
  wire_input $nor_low A [lindex $taps 0]
  wire_input $nor_low B [lindex $taps 1]
  wire_input $nor_high A [lindex $taps 2]
  wire_input $nor_high B [lindex $taps 3]
  set given4 [drive_new_net $nand Y "eco_zero_access_lane${lane}_given4"]
  wire_input $nand A $low
  wire_input $nand B $high

  # n+5: the spare flop, on the leaf of the lane's band registers. Scan
  # enable and scan input stay tied low, so it loads D in both modes.
  set leaf [clock_leaf $lane $flop]
  lappend leaves [list $lane [$flop getName] [$leaf getName] [[driver_of $leaf] getName]]
  lappend registers [list [$flop getName] "g_rep\[$lane\].u_lane.access_given5\$_DFF_P_"]
  wire_input $flop CLK $leaf
  wire_input $flop D $given4
  set given5_inverted [drive_new_net $flop QN "eco_zero_access_lane${lane}_given5_n"]
  wire_input $inv A $given5_inverted
  set given5 [drive_new_net $inv Y "eco_zero_access_lane${lane}_given5"]

  # n+6: rights_ok takes rights_held and given5
  # OA21 (A1 | A2) & B with both A on given5; AO21 (A1 & A2) | B and
  # AO22 (A1 & A2) | (B1 & B2) with their B inputs left on the tie net.
  set rights [take_d_input [lindex $rights_flops 0] $and_first Y]
  wire_input $and_first A1 $given5
  wire_input $and_first A2 $given5
  wire_input $and_first B $rights
  set rights [take_d_input [lindex $rights_flops 1] $and_second Y]
  wire_input $and_second A1 $given5
  wire_input $and_second A2 $rights
  set rights [take_d_input [lindex $rights_flops 2] $and_third Y]
  wire_input $and_third A1 $given5
  wire_input $and_third A2 $rights

  foreach cell [list $nor_low $nor_high $nand $flop $inv $and_first $and_second $and_third] \
      role {"NOR of access bits 0 and 1" "NOR of access bits 2 and 3" "OR of the access bits" \
        "access_given5 register" "access_given5 inverter" "rights_ok AND, candidate 0" \
        "rights_ok AND, candidate 1" "rights_ok AND, candidate 2"} {
    lappend used [list $cell "lane$lane" $role]
  }
  puts [format "zero_access: lane %d takes group %s, flop on leaf %s" $lane \
    [lindex [split [$flop getName] _] 2] [$leaf getName]]
}

# Wires of the touched nets go; the routing session lays them again
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "zero_access: [llength $touched] nets touched, [llength $used] spare cells used"

set file [open [report_path zero_access_touched_nets.txt] w]
puts $file [join $touched \n]
close $file
set file [open [report_path zero_access_used_spares.txt] w]
foreach entry $used {
  lassign $entry inst cluster role
  puts $file [format "%s %s %s %s" $cluster [$inst getName] [[$inst getMaster] getName] $role]
}
close $file
# The RTL register that each used spare flop implements, for the
# equivalence proof's copy of the netlist
set file [open [report_path zero_access_register_names.txt] w]
foreach entry $registers {
  puts $file [join $entry " "]
}
close $file
set file [open [report_path zero_access_clock_leaves.txt] w]
foreach entry $leaves {
  puts $file [join $entry " "]
}
close $file

write_def [result_path 7_1_edit.def]
