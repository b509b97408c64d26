# Release 1.1 ECO on release 1.0's routed layout: a request of zero length
# passes the bounds check

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir clocks.tcl]
read_libraries slow fast
set ::clock_tree_built 1
read_db $::env(ECO_START_ODB)
read_timing_setup
set_layers

set block [ord::get_db_block]
set db [ord::get_db]
set lanes $::env(LANES)
set length_bits 32
set checks 3

# Names as the database keeps them, brackets escaped
proc lane_name {lane name} {
  return "g_rep\\\[$lane\\\].u_lane.$name"
}

proc register_name {lane name} {
  return "[lane_name $lane $name]\$_DFF_P_"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "zero_length: no instance $name"
  }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "zero_length: net $name exists already"
  }
  return $net
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "zero_length: instance $name exists already"
  }
  lappend ::added_cells $inst
  return $inst
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
  lappend ::touched_nets [$net getName]
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# New registers must be exactly the ones that synthesis of the patched RTL
# adds to release 1.0's registers
proc added_registers {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set added {}
  foreach {match name} [regexp -all -inline {\n\s*DFF\w+\s+\\(\S+)\s+\(} $text] {
    set db_name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
    if {[[ord::get_db_block] findInst $db_name] eq "NULL"} {
      lappend added $db_name
    }
  }
  return [lsort $added]
}

set planned {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend planned [register_name $lane zero_length4] [register_name $lane zero_length5]
}
set synthesized [added_registers $::env(ECO_SYNTH_NETLIST)]
if {$synthesized ne [lsort $planned]} {
  error "zero_length: synthesis of the patched RTL adds the registers {$synthesized}, the ECO adds {[lsort $planned]}"
}
puts "zero_length: [llength $planned] new registers, as synthesis of the patched RTL gives"

# Free sites
# The routed layout is filled, so a new cell takes the place of filler cells
# in one row, as near its target as the row allows. The part of a filler
# that the cell leaves free gets one-site fillers again.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set fill_master [$db findMaster FILLERxp5_ASAP7_75t_L]
set fill_count 0
set removed_fillers {}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
dict for {y fillers} $rows {
  dict set rows $y [lsort -integer -index 0 $fillers]
}

# Runs of abutting fillers in a row, as {start end fillers}
proc filler_runs {fillers} {
  set runs {}
  set start ""
  foreach filler $fillers {
    lassign $filler x width
    if {$start ne "" && $x == $end} {
      set end [expr {$x + $width}]
      lappend members $filler
      continue
    }
    if {$start ne ""} {
      lappend runs [list $start $end $members]
    }
    set start $x
    set end [expr {$x + $width}]
    set members [list $filler]
  }
  if {$start ne ""} {
    lappend runs [list $start $end $members]
  }
  return $runs
}

proc place_in_fill {inst target} {
  global rows row_height site_width fill_master fill_count removed_fillers block
  set width [[$inst getMaster] getWidth]
  lassign $target target_x target_y
  set want_x [expr {$target_x - $width / 2}]
  set best ""
  set best_cost ""
  set by_gap [lsort -integer -index 1 [lmap y [dict keys $rows] {list $y [expr {abs($y + $row_height / 2 - $target_y)}]}]]
  foreach item $by_gap {
    lassign $item y row_gap
    if {$best_cost ne "" && $row_gap >= $best_cost} {
      break
    }
    foreach run [filler_runs [dict get $rows $y]] {
      lassign $run start end
      if {$end - $start < $width} {
        continue
      }
      set x [expr {min(max($want_x, $start), $end - $width)}]
      set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
      set cost [expr {$row_gap + abs($x - $want_x)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $y $x $run]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "zero_length: no free sites for [$inst getName]"
  }

  # Fillers under the cell go; their uncovered sites are filled again
  lassign $best y x run
  set orient [[lindex [lindex $run 2] 0 2] getOrient]
  set kept {}
  set refill {}
  foreach filler [dict get $rows $y] {
    lassign $filler filler_x filler_width filler_inst
    set filler_end [expr {$filler_x + $filler_width}]
    if {$filler_end <= $x || $filler_x >= $x + $width} {
      lappend kept $filler
      continue
    }
    lappend removed_fillers [$filler_inst getName]
    odb::dbInst_destroy $filler_inst
    for {set site $filler_x} {$site < $filler_end} {incr site $site_width} {
      if {$site < $x || $site >= $x + $width} {
        lappend refill $site
      }
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach site $refill {
    set filler [odb::dbInst_create $block $fill_master "zero_length_fill_[incr fill_count]"]
    $filler setOrient $orient
    $filler setLocation $site $y
    $filler setPlacementStatus PLACED
    lappend kept [list $site $site_width $filler]
  }
  dict set rows $y [lsort -integer -index 0 $kept]
}

# Scan and clock
# A new register joins the chain link between two flops of one clock leaf
# that lies nearest to it, and takes that leaf's clock and that link's scan
# enable, so that the link needs no hold buffer.
set chain_report $::env(START_SCAN_CHAINS)
set chain_clocks {}
set channel [open $chain_report]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length} $line -> chain clock]} {
    dict set chain_clocks $chain $clock
  }
}
close $channel

set links {}
dict for {chain clock} $chain_clocks {
  if {$clock ne "clk"} {
    continue
  }
  set order [trace_chain $block $chain]
  for {set index 0} {$index + 1 < [llength $order]} {incr index} {
    set from [lindex $order $index]
    set to [lindex $order [expr {$index + 1}]]
    set leaf [[$from findITerm CLK] getNet]
    if {$leaf eq [[$to findITerm CLK] getNet] && [ungated_clock_net $leaf]} {
      lappend links [list $from $to]
    }
  }
}
puts "zero_length: [llength $links] chain links within one ungated clock leaf"

proc join_chain {flop} {
  global links
  set place [inst_centre $flop]
  set best ""
  set best_gap ""
  set index 0
  foreach link $links {
    set gap [manhattan [inst_centre [lindex $link 0]] $place]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $index
      set best_gap $gap
    }
    incr index
  }
  lassign [lindex $links $best] from to
  set links [lreplace $links $best $best [list $flop $to]]

  # from -> flop -> to
  set scan_input [$to findITerm SI]
  set link_net [$scan_input getNet]
  $scan_input disconnect
  lappend ::touched_nets [$link_net getName]
  connect_pin $flop SI $link_net
  connect_pin $to SI [[$flop findITerm QN] getNet]
  connect_pin $flop CLK [[$from findITerm CLK] getNet]
  connect_pin $flop SE [[$from findITerm SE] getNet]
  lappend ::changed_endpoints [list $flop SI] [list $to SI]
  puts [format "zero_length: %s joins the chain after %s, %.1f um away" [$flop getName] [$from getName] \
    [expr {$best_gap / double([$::block getDbUnitsPerMicron])}]]
}

# Lane edits
# Synthesis keeps every register's true value behind a QN-only flop, so a
# zero length is all length bits' QN high. The AND tree has the patched
# netlist's shape: an AND4 and an AND5 on each eight bits, and an AND4 on
# the four eights.
set ::added_cells {}
set ::touched_nets {}
set new_registers {}
set ::changed_endpoints {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix "zero_length_$lane"

  # Length bits by place, so that each gate takes neighbours
  set items {}
  for {set bit 0} {$bit < $length_bits} {incr bit} {
    set flop [find_inst [register_name $lane "stage3\\\[$bit\\\]"]]
    lassign [inst_centre $flop] x y
    lappend items [list $flop $x $y]
  }
  set flops [serpentine $items [expr {10 * [$block getDbUnitsPerMicron]}]]

  set eights {}
  for {set group 0} {$group < 4} {incr group} {
    set members [lrange $flops [expr {8 * $group}] [expr {8 * $group + 7}]]
    set first [new_inst AND4x1_ASAP7_75t_L ${prefix}_and4_$group]
    set second [new_inst AND5x1_ASAP7_75t_L ${prefix}_and5_$group]
    set first_net [new_net ${prefix}_low_$group]
    set second_net [new_net ${prefix}_eight_$group]
    foreach pin {A B C D} flop [lrange $members 0 3] {
      connect_pin $first $pin [[$flop findITerm QN] getNet]
    }
    connect_pin $first Y $first_net
    connect_pin $second A $first_net
    foreach pin {B C D E} flop [lrange $members 4 7] {
      connect_pin $second $pin [[$flop findITerm QN] getNet]
    }
    connect_pin $second Y $second_net
    lappend eights $second $second_net
    dict set targets $first [centre_of [lrange $members 0 3]]
    lassign [centre_of [lrange $members 4 7]] x y
    lassign [dict get $targets $first] first_x first_y
    dict set targets $second [list [expr {(4 * $x + $first_x) / 5}] [expr {(4 * $y + $first_y) / 5}]]
  }
  set all [new_inst AND4x1_ASAP7_75t_L ${prefix}_and4_all]
  set zero_net [new_net ${prefix}_zero]
  foreach pin {A B C D} {gate net} $eights {
    connect_pin $all $pin $net
  }
  connect_pin $all Y $zero_net
  set x 0
  set y 0
  foreach {gate net} $eights {
    lassign [dict get $targets $gate] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  dict set targets $all [list [expr {$x / 4}] [expr {$y / 4}]]

  # zero_length4 and zero_length5, with their true values rebuilt by inverters
  set first_stage [new_inst SDFHx1_ASAP7_75t_L [register_name $lane zero_length4]]
  set second_stage [new_inst SDFHx1_ASAP7_75t_L [register_name $lane zero_length5]]
  set first_stage_n [new_net ${prefix}_stage4_n]
  set first_stage_q [new_net ${prefix}_stage4]
  set second_stage_n [new_net ${prefix}_stage5_n]
  set second_stage_q [new_net ${prefix}_stage5]
  set first_inverter [new_inst INVx2_ASAP7_75t_L ${prefix}_inv4]
  set second_inverter [new_inst INVx1_ASAP7_75t_L ${prefix}_inv5]
  connect_pin $first_stage D $zero_net
  connect_pin $first_stage QN $first_stage_n
  connect_pin $first_inverter A $first_stage_n
  connect_pin $first_inverter Y $first_stage_q
  connect_pin $second_stage D $first_stage_q
  connect_pin $second_stage QN $second_stage_n
  connect_pin $second_inverter A $second_stage_n
  connect_pin $second_inverter Y $second_stage_q

  # Each check's bounds register loads its old bounds result or a zero length.
  # The bounds compare is the block's slowest path, so the OR is SLVT.
  set bounds_flops {}
  for {set check 0} {$check < $checks} {incr check} {
    set flop [find_inst [register_name $lane "g_candidate\\\[$check\\\].u_check.bounds_ok"]]
    lappend bounds_flops $flop
    set data_pin [$flop findITerm D]
    set old_net [$data_pin getNet]
    set gate [new_inst OR2x2_ASAP7_75t_SL ${prefix}_or_$check]
    set new_data [new_net ${prefix}_bounds_$check]
    $data_pin disconnect
    lappend ::touched_nets [$old_net getName]
    connect_pin $gate A $old_net
    connect_pin $gate B $second_stage_q
    connect_pin $gate Y $new_data
    connect_pin $flop D $new_data
    dict set targets $gate [inst_centre $flop]
    lappend ::changed_endpoints [list $flop D]
  }
  dict set targets $first_stage [dict get $targets $all]
  dict set targets $first_inverter [dict get $targets $all]
  dict set targets $second_stage [centre_of $bounds_flops]
  dict set targets $second_inverter [centre_of $bounds_flops]
  lappend new_registers $first_stage $second_stage
  lappend ::changed_endpoints [list $first_stage D] [list $second_stage D]
}

# Placement in fill, nearest its target, the gates first
dict for {inst target} $targets {
  place_in_fill $inst $target
}
foreach flop $new_registers {
  join_chain $flop
}

# Repair of the changed nets
# Every standing cell and every net that the change leaves alone is held, so
# repair can only buffer the new and changed nets that break a slew, load or
# fanout limit. Its buffers go into fill like the cells above.
set standing {}
foreach inst [$block getInsts] {
  dict set standing [$inst getName] 1
}
set changed_nets [lsort -unique $::touched_nets]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [lmap inst $::added_cells {$inst getName}]]
unset_dont_touch [get_nets $changed_nets]
estimate_parasitics -placement
repair_design_with_scan_enable
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $standing [$inst getName]]} {
    lappend repair_cells $inst
    lappend ::added_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend ::touched_nets [$net getName]
      }
    }
  }
}
foreach inst $repair_cells {
  place_in_fill $inst [inst_centre $inst]
}

# A repair buffer splits one of the changed nets, so its input must lie on one
set changed [dict create {*}[concat {*}[lmap name $changed_nets {list $name 1}]]]
foreach inst $repair_cells {
  set on_changed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $changed [$net getName]]} {
      set on_changed 1
    }
  }
  if {!$on_changed} {
    error "zero_length: repair buffer [$inst getName] sits on a net that the change leaves alone"
  }
}
puts "zero_length: repair added [llength $repair_cells] buffers"

global_connect
puts "zero_length: [llength $::added_cells] cells added, [llength $removed_fillers] fillers replaced by them and $fill_count one-site fillers"
check_placement -verbose

# Routing of the touched nets alone
# Nets with new or lost pins lose their wires and are laid again; every other
# net keeps its wiring.
set touched [lsort -unique $::touched_nets]
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "zero_length: [llength $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc [report_path 7_zero_length_drc.rpt] -verbose 1

save_stage 7_zero_length

# Chains after the ECO, in the report format of the flow
set channel [open [report_path scan_chains.txt] w]
dict for {chain clock} $chain_clocks {
  set order [trace_chain $block $chain]
  puts $channel "chain $chain clock $clock length [llength $order]"
  foreach flop $order {
    puts $channel "  [$flop getName]"
  }
}
close $channel

# Routed timing after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [result_path 7_zero_length.spef]
read_constraints_on [list foreach corner {slow fast} "read_spef -corner \$corner [result_path 7_zero_length.spef]"]
report_stage 7_zero_length

# Endpoints of the change, setup at SS and hold at FF
set endpoints [lmap item $::changed_endpoints {
  lassign $item inst pin
  get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"
}]
foreach {corner delay} {slow max fast min} {
  set report [report_path 7_zero_length_${corner}_${delay}_changed.txt]
  report_checks -corner $corner -path_delay $delay -to [concat {*}$endpoints] -group_path_count [llength $endpoints] \
    -format end > $report
  set slacks {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      lappend slacks $slack
    }
  }
  close $channel
  if {[llength $slacks] != [llength $endpoints]} {
    error "zero_length: $report gives [llength $slacks] of [llength $endpoints] changed endpoints"
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  puts [format "zero_length: %s %s slack at the %d changed endpoints, worst %.1f ps" $corner $delay \
    [llength $slacks] $worst]
  dict set worst_slack $delay $worst
}

# The change needs no repair while its endpoints keep the flow's ECO margins
# and no net breaks a slew, load or fanout limit. Otherwise the stage stops
# here, since a repair must place its buffers in fill like the cells above.
unset_case_analysis [get_ports scan_en]
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "zero_length: $limit_faults slew, load or fanout faults"
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path 7_zero_length_limits_free.txt]
if {[dict get $worst_slack max] < $::env(ECO_SETUP_MARGIN) || [dict get $worst_slack min] < $::env(ECO_HOLD_MARGIN) \
    || $limit_faults > 0} {
  error "zero_length: the changed endpoints need repair"
}
puts "zero_length: no repair needed"
