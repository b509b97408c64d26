# Floorplan and scan check of a placed layout DEF against the block's targets

source [file join [file dirname [info script]] .. flow regions.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

# Targets
# The die is sized for 58% before placement. Repair buffers come on top, so
# the placed design may sit up to five points above it.
set target_utilization 58.0
set utilization_tolerance 5.0
set target_aspect 1.2
set keepout_width_share 0.20
set keepout_height_share 0.25
set min_channel 3.8
set min_west_strip 5.4
set min_request_span 120.0
set density_limit 65.0
set routed_density_limit 75.0
set routing_layers {M2 M3 M4 M5 M6 M7}
set top_layer M7
set chain_count 16
set macro_name fakeram_256x128
set halo 1.0

# Tiers, west to east: a single bank {replica way bank orientation}, then
# pairs {replica way} with the west and east bank's orientation
set tiers {
  north {single {4 1 0 R0} pairs {{0 0} {0 1} {1 0} {1 1}} orient {MY R0}}
  south {single {4 1 1 MX} pairs {{4 0} {3 0} {3 1} {2 0} {2 1}} orient {R180 MX}}
}

# A derivative block has targets of its own
set block_targets [file join [file dirname [info script]] floorplan_targets_$::env(DESIGN_NAME).tcl]
if {[file exists $block_targets]} {
  source $block_targets
}

set failures 0
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
lassign [dbu_box [$block getDieArea]] die_left die_bottom die_right die_top
lassign [dbu_box [$block getCoreArea]] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]

# Flow settings
verdict [expr {$::env(CORE_UTILIZATION) == $target_utilization}] settings/utilization \
  "CORE_UTILIZATION $::env(CORE_UTILIZATION), target $target_utilization"
verdict [expr {$::env(CORE_ASPECT_RATIO) == $target_aspect}] settings/aspect \
  "CORE_ASPECT_RATIO $::env(CORE_ASPECT_RATIO), target $target_aspect"
verdict [expr {$::env(KEEP_OUT_WIDTH_SHARE) == $keepout_width_share && $::env(KEEP_OUT_HEIGHT_SHARE) == $keepout_height_share}] \
  settings/keep-out "$::env(KEEP_OUT_WIDTH_SHARE) x $::env(KEEP_OUT_HEIGHT_SHARE), target $keepout_width_share x $keepout_height_share"
verdict [expr {$::env(MIN_MACRO_CHANNEL) >= $min_channel}] settings/channel \
  "MIN_MACRO_CHANNEL $::env(MIN_MACRO_CHANNEL), target at least $min_channel"
verdict [expr {$::env(REGION_DENSITY_LIMIT) <= $density_limit}] settings/density \
  "REGION_DENSITY_LIMIT $::env(REGION_DENSITY_LIMIT), target at most $density_limit"
verdict [expr {$::env(ROUTED_DENSITY_LIMIT) <= $routed_density_limit}] settings/routed-density \
  "ROUTED_DENSITY_LIMIT $::env(ROUTED_DENSITY_LIMIT), target at most $routed_density_limit"
set layer_range "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
verdict [expr {$layer_range eq "[lindex $routing_layers 0]-[lindex $routing_layers end]"}] settings/routing-layers \
  "signal layers $layer_range, target [lindex $routing_layers 0]-[lindex $routing_layers end]"
set chain_settings [concat $::env(SCAN_CHAINS_CLK) $::env(SCAN_CHAINS_RING_CLK)]
set all_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend all_chains $chain
}
verdict [expr {[lsort -integer $chain_settings] eq $all_chains}] settings/chains \
  "clk chains {$::env(SCAN_CHAINS_CLK)}, ring_clk chains {$::env(SCAN_CHAINS_RING_CLK)}"

# Metal stack
set metals {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend metals [$layer getName]
  }
}
verdict [expr {[lindex $metals end] eq $top_layer}] stack "routing layers $metals"

# Outline
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - $target_aspect) < 0.01}] outline \
  [format "die %.3f x %.3f um, width over height %.4f" $die_width $die_height $aspect]

# Keep-out
set keepout [list [expr {$die_right - $keepout_width_share * $die_width}] \
  [expr {$die_top - $keepout_height_share * $die_height}] $die_right $die_top]
set keepout_area [box_area $keepout]

proc covers {outer inner} {
  lassign $outer left bottom right top
  lassign $inner inner_left inner_bottom inner_right inner_top
  return [expr {$left <= $inner_left + 1e-6 && $bottom <= $inner_bottom + 1e-6 \
    && $right >= $inner_right - 1e-6 && $top >= $inner_top - 1e-6}]
}

set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [dbu_box [$blockage getBBox]] $keepout]} {
    set hard 1
  }
}
verdict $hard keep-out/placement [format "hard blockage over %.3f %.3f %.3f %.3f" {*}$keepout]

foreach metal [lrange $metals 0 end] {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $metal && [covers [dbu_box $box] $keepout]} {
      set blocked 1
    }
  }
  verdict $blocked keep-out/$metal "routing obstruction over the keep-out"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [box_overlap [dbu_box [$inst getBBox]] $keepout] > 0} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] keep-out/instances \
  "[llength $intruders] instances inside [join [lrange $intruders 0 2] {, }]"

set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[box_overlap [dbu_box $box] $keepout] > 0} {
        incr wires
      }
    }
  }
}
verdict [expr {$wires == 0}] keep-out/grid "$wires grid shapes inside"

set rows 0
foreach row [$block getRows] {
  if {[box_overlap [dbu_box [$row getBBox]] $keepout] > 0} {
    incr rows
  }
}
verdict [expr {$rows == 0}] keep-out/rows "$rows rows inside"

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
set lanes [llength [lsearch -all -regexp $port_names {^lane_req_valid\[}]]
verdict [expr {[llength $macros] == 4 * $::env(LANES) && $lanes == $::env(LANES)}] macros/count \
  "[llength $macros] macros and $lanes lanes of ports, LANES = $::env(LANES) wants [expr {4 * $::env(LANES)}] and $::env(LANES)"

set master [$db findMaster $macro_name]
foreach metal {M1 M2 M3 M4} {
  set covered 0
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq $metal \
        && [$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 \
        && [$obstruction xMax] >= [$master getWidth] && [$obstruction yMax] >= [$master getHeight]} {
      set covered 1
    }
  }
  verdict $covered macros/$metal "$metal blocked over the whole SRAM"
}

# Side of the die's macro that its pins face, from the placed pin shapes
proc pin_edge {inst} {
  lassign [dbu_box [$inst getBBox]] left bottom right top
  set pins [dbu_box [[$inst findITerm {rd_out[0]}] getBBox]]
  return [expr {([lindex $pins 0] + [lindex $pins 2]) / 2.0 < ($left + $right) / 2.0 ? "west" : "east"}]
}

set die_middle [expr {($die_bottom + $die_top) / 2.0}]
set core_box [list $core_left $core_bottom $core_right $core_top]
set placement_faults {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getMaster] ne $master} {
    lappend placement_faults "$name is not $macro_name"
    continue
  }
  if {![regexp {g_rep\\?\[(\d+)\\?\][./]u_way(\d+)[./]u_bank(\d+)[./]} $name -> lane way bank]} {
    lappend placement_faults "$name has no lane, way and bank"
    continue
  }
  set box [dbu_box [$inst getBBox]]
  set footprint [list [expr {[lindex $box 0] - $halo}] [expr {[lindex $box 1] - $halo}] \
    [expr {[lindex $box 2] + $halo}] [expr {[lindex $box 3] + $halo}]]
  set tier [expr {[lindex $box 1] > $die_middle ? "north" : "south"}]
  set unit($lane,$way,$bank) [list $inst $box $footprint $tier [$inst getOrient]]
  if {![covers $core_box $footprint]} {
    lappend placement_faults "$name with its halo leaves the core"
  }
  if {[box_overlap $footprint $keepout] > 0} {
    lappend placement_faults "$name with its halo enters the keep-out"
  }
  foreach other $macros {
    if {$other ne $inst && [box_overlap $footprint [dbu_box [$other getBBox]]] > 0} {
      lappend placement_faults "$name with its halo overlaps [$other getName]"
    }
  }
}
verdict [expr {[llength $placement_faults] == 0}] macros/overlap [expr {[llength $placement_faults] ? [join $placement_faults {; }] : "inside the core, clear of each other and of the keep-out"}]

# Tiers, orientation and channels
# Each tier is walked west to east: the single bank, then the pairs. Every
# macro must stand where the table puts it, in its orientation, with its pin
# edge toward the channel (pairs) or the west strip (single banks).
set order_faults {}
set listed {}
dict for {tier plan} $tiers {
  set previous_right -1e9
  set sequence {}
  if {[dict exists $plan single]} {
    lassign [dict get $plan single] lane way bank orient
    lappend sequence [list $lane $way $bank $orient west]
  }
  lassign [dict get $plan orient] west_orient east_orient
  foreach pair [dict get $plan pairs] {
    lassign $pair lane way
    lappend sequence [list $lane $way 0 $west_orient east] [list $lane $way 1 $east_orient west]
  }
  foreach entry $sequence {
    lassign $entry lane way bank orient facing
    lappend listed $lane,$way,$bank
    if {![info exists unit($lane,$way,$bank)]} {
      lappend order_faults "$lane/$way/$bank is missing"
      continue
    }
    lassign $unit($lane,$way,$bank) inst box footprint placed_tier placed_orient
    if {$placed_tier ne $tier} {
      lappend order_faults "$lane/$way/$bank is in the $placed_tier tier, not the $tier tier"
    }
    if {$placed_orient ne $orient} {
      lappend order_faults "$lane/$way/$bank is $placed_orient, the $tier tier wants $orient"
    }
    if {[pin_edge $inst] ne $facing} {
      lappend order_faults "$lane/$way/$bank faces [pin_edge $inst], not $facing"
    }
    if {[lindex $box 0] < $previous_right} {
      lappend order_faults "$lane/$way/$bank is out of order in the $tier tier"
    }
    set previous_right [lindex $box 2]
  }
  foreach pair [dict get $plan pairs] {
    lassign $pair lane way
    if {[info exists unit($lane,$way,0)] && [info exists unit($lane,$way,1)]} {
      set channel [expr {[lindex $unit($lane,$way,1) 2 0] - [lindex $unit($lane,$way,0) 2 2]}]
      verdict [expr {$channel >= $min_channel - 1e-6}] channel/$lane/$way \
        [format "%.3f um between halos in the %s tier, least %.1f" $channel $tier $min_channel]
    }
  }
}
foreach name [array names unit] {
  if {$name ni $listed} {
    lappend order_faults "[string map {, /} $name] has no place in the tiers"
  }
}
proc tier_text {plan} {
  set items {}
  if {[dict exists $plan single]} {
    lappend items [join [lrange [dict get $plan single] 0 2] /]
  }
  foreach pair [dict get $plan pairs] {
    lappend items [join $pair /]
  }
  return [join $items {, }]
}
verdict [expr {[llength $order_faults] == 0}] macros/tiers \
  [expr {[llength $order_faults] ? [join $order_faults {; }] : "north [tier_text [dict get $tiers north]] and south [tier_text [dict get $tiers south]], west to east, in their orientations"}]

# Split way, strips and band
# The single banks stand in one column at the west end of both tiers, so
# the west strip is as wide in both.
# Without a split way, the west banks of the first pairs line up instead.
if {![dict exists $tiers north single]} {
  set first_north [join [concat [lindex [dict get $tiers north pairs] 0] 0] ,]
  set first_south [join [concat [lindex [dict get $tiers south pairs] 0] 0] ,]
  if {[info exists unit($first_north)] && [info exists unit($first_south)]} {
    set strip_north [expr {[lindex $unit($first_north) 2 0] - $core_left}]
    set strip_south [expr {[lindex $unit($first_south) 2 0] - $core_left}]
    verdict [expr {min($strip_north, $strip_south) >= $min_west_strip && abs($strip_north - $strip_south) < 1e-3}] west-strip \
      [format "%.3f um beside the north tier, %.3f um beside the south tier, least %.1f" $strip_north $strip_south $min_west_strip]
  }
}
set split [expr {[dict exists $tiers north single] ? [lrange [dict get $tiers north single] 0 1] : {}}]
set single_north [expr {[dict exists $tiers north single] ? [join [lrange [dict get $tiers north single] 0 2] ,] : ""}]
set single_south [expr {[dict exists $tiers south single] ? [join [lrange [dict get $tiers south single] 0 2] ,] : ""}]
if {[info exists unit($single_north)] && [info exists unit($single_south)]} {
  set north_left [lindex $unit($single_north) 1 0]
  set south_left [lindex $unit($single_south) 1 0]
  verdict [expr {abs($north_left - $south_left) < 1e-3}] macros/split-column \
    [format "way %s banks at x %.3f and %.3f um" [join $split /] $north_left $south_left]
  set strip_north [expr {[lindex $unit($single_north) 2 0] - $core_left}]
  set strip_south [expr {[lindex $unit($single_south) 2 0] - $core_left}]
  verdict [expr {min($strip_north, $strip_south) >= $min_west_strip && abs($strip_north - $strip_south) < 1e-3}] west-strip \
    [format "%.3f um beside the north tier, %.3f um beside the south tier, least %.1f" $strip_north $strip_south $min_west_strip]
}

set tier_edges {}
foreach name [array names unit] {
  lassign $unit($name) inst box footprint tier
  dict lappend tier_edges $tier [lindex $footprint 2]
  dict lappend tier_tops $tier [lindex $footprint 3]
  dict lappend tier_bottoms $tier [lindex $footprint 1]
}
if {[dict exists $tier_edges north] && [dict exists $tier_edges south]} {
  set north_east [tcl::mathfunc::max {*}[dict get $tier_edges north]]
  set south_east [tcl::mathfunc::max {*}[dict get $tier_edges south]]
  set band_bottom [tcl::mathfunc::max {*}[dict get $tier_tops south]]
  set band_top [tcl::mathfunc::min {*}[dict get $tier_bottoms north]]
  verdict [expr {$north_east <= [lindex $keepout 0] + 1e-6 && [lindex $keepout 0] - $north_east < 0.1}] macros/north-end \
    [format "north tier ends at %.3f um, keep-out begins at %.3f um" $north_east [lindex $keepout 0]]
  verdict [expr {$south_east <= $core_right + 1e-6}] macros/south-end \
    [format "south tier ends at %.3f um, core at %.3f um, east strip %.3f um" $south_east $core_right [expr {$core_right - $south_east}]]
  puts [format "INFO band: y %.3f to %.3f um, %.3f um high" $band_bottom $band_top [expr {$band_top - $band_bottom}]]
}

# Utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  if {[$inst_master isBlock] || [$inst_master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$inst_master getWidth]] * [um [$inst_master getHeight]]}]
}
set free [box_area $core_box]
foreach name [array names unit] {
  set free [expr {$free - [box_overlap $core_box [lindex $unit($name) 2]]}]
}
set free [expr {$free - [box_overlap $core_box $keepout]}]
set utilization [expr {100.0 * $cell_area / $free}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.1f um2 of cells in %.1f um2 free, %.1f%%, target %.0f%% within %.0f points" \
    $cell_area $free $utilization $target_utilization $utilization_tolerance]

# Region densities
# The floorplan holds them under 65% after global placement, ahead of the
# cells that repair, the clock tree and hold fixing add, and the west strip
# and every channel under 75% on the final layout. They are judged on the
# global placement's DEF and on the final DEF, and the placed layout's
# figures are printed beside them. Fixed cells (taps and spares) count, fill
# does not.
proc def_cell_boxes {path} {
  set db [ord::get_db]
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    error "check_floorplan: $path has no UNITS line"
  }
  set section [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
  set boxes {}
  foreach {line name master x y} [regexp -all -inline -line {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $section] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      error "check_floorplan: $path places $master, which no LEF defines"
    }
    if {[$cell isBlock] || [$cell getType] eq "CORE_SPACER"} {
      continue
    }
    set left [expr {$x / double($units)}]
    set bottom [expr {$y / double($units)}]
    lappend boxes [list $left $bottom [expr {$left + [um [$cell getWidth]]}] [expr {$bottom + [um [$cell getHeight]]}]]
  }
  return $boxes
}

if {![info exists ::env(GLOBAL_DEF)] || ![file exists $::env(GLOBAL_DEF)]} {
  verdict 0 density/global "no global placement DEF to judge the region densities on"
} else {
  set global_boxes [def_cell_boxes $::env(GLOBAL_DEF)]
  verdict [expr {[llength $global_boxes] > 0}] density/global \
    "[llength $global_boxes] placed cells in [file tail $::env(GLOBAL_DEF)]"
  set placed [region_densities $halo]
  foreach {name figures} [region_densities $halo $global_boxes] {
    lassign $figures cells area density
    set placed_density [lindex [dict get $placed $name] 2]
    verdict [expr {$density < $density_limit}] density/$name \
      [format "%.1f%% of %.1f um2 after global placement, %.1f%% placed" $density $area $placed_density]
  }
}

if {![info exists ::env(ROUTED_DEF)] || ![file exists $::env(ROUTED_DEF)]} {
  verdict 0 density/routed "no final DEF to judge the routed region densities on"
} else {
  set routed_boxes [def_cell_boxes $::env(ROUTED_DEF)]
  verdict [expr {[llength $routed_boxes] > 0}] density/routed \
    "[llength $routed_boxes] placed cells in [file tail $::env(ROUTED_DEF)]"
  foreach {name figures} [region_densities $halo $routed_boxes] {
    lassign $figures cells area density
    set detail [format "%.1f%% of %.1f um2 after routing" $density $area]
    if {$name eq "west_strip" || [string match channel_* $name]} {
      verdict [expr {$density < $routed_density_limit}] density/routed/$name "$detail, limit $routed_density_limit%"
    } else {
      puts "INFO density/routed/$name: $detail"
    }
  }
}

# Pins
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [concat [[$box getTechLayer] getName] [dbu_box $box]]
    }
  }
  return {}
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[pin_box [$bterm getName]] eq {}} {
    lappend unplaced [$bterm getName]
  }
}
verdict [expr {[llength $unplaced] == 0}] pins/placed "[llength $unplaced] pins without a shape"

proc edge_of {box} {
  global die_left die_bottom die_right die_top
  lassign $box layer left bottom right top
  if {abs($left - $die_left) < 1e-6} {return west}
  if {abs($right - $die_right) < 1e-6} {return east}
  if {abs($bottom - $die_bottom) < 1e-6} {return south}
  if {abs($top - $die_top) < 1e-6} {return north}
  return inside
}

set request_width [expr {[llength [lsearch -all -regexp $port_names {^lane_req_data\[}]] / $lanes}]
set response_width [expr {[llength [lsearch -all -regexp $port_names {^lane_rsp_data\[}]] / $lanes}]

proc lane_of {name width} {
  regexp {\[(\d+)\]$} $name -> index
  return [expr {[string match *_data* $name] ? $index / $width : $index}]
}

# South spans: the channels of the south tier and the strip east of it take
# the clock, reset and scan enable pins; the maintenance and ring pins lie
# under the east end of the south tier, the replica of its last pair
set south_channels {}
foreach pair [dict get $tiers south pairs] {
  lassign $pair lane way
  if {[info exists unit($lane,$way,0)] && [info exists unit($lane,$way,1)]} {
    lappend south_channels [list [lindex $unit($lane,$way,0) 2 2] [lindex $unit($lane,$way,1) 2 0]]
  }
}
lappend south_channels [list $south_east $core_right]
set east_replica [lindex [dict get $tiers south pairs] end 0]
set east_end_left $core_right
foreach name [array names unit] {
  lassign $unit($name) inst box footprint tier
  if {$tier eq "south" && [lindex [split $name ,] 0] == $east_replica} {
    set east_end_left [expr {min($east_end_left, [lindex $footprint 0])}]
  }
}

set side_faults {}
set lane_span {}
set request_ys {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {$box eq {}} {
    continue
  }
  set layer [lindex $box 0]
  set edge [edge_of $box]
  set x [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  set y [expr {([lindex $box 2] + [lindex $box 4]) / 2.0}]
  set lane ""
  set y_span {}
  set x_spans {}
  if {[regexp {^(lane_req_valid|lane_req_data|lane_slot_open)} $name]} {
    set want west
    set layers {M4 M6}
    set lane [lane_of $name $request_width]
    lappend request_ys $y
  } elseif {[regexp {^(lane_rsp_valid|lane_rsp_data)} $name]} {
    set want east
    set layers {M4 M6}
    set y_span [list $band_bottom [lindex $keepout 1]]
    set lane [lane_of $name $response_width]
  } elseif {[regexp {^(mnt_|ring_in_|ring_out_)} $name]} {
    set want south
    set layers {M5 M7}
    set x_spans [list [list $east_end_left $core_right]]
  } elseif {$name in {clk rst_n ring_clk ring_rst_n scan_en}} {
    set want south
    set layers {M5 M7}
    set x_spans $south_channels
  } else {
    set want south
    set layers {M5 M7}
  }
  if {$edge ne $want || $layer ni $layers} {
    lappend side_faults "$name on the $edge edge on $layer"
    continue
  }
  if {$y_span ne {} && ($y < [lindex $y_span 0] || $y > [lindex $y_span 1])} {
    lappend side_faults [format "%s at y %.3f outside %.3f to %.3f" $name $y {*}$y_span]
  }
  if {$x_spans ne {}} {
    set inside 0
    foreach span $x_spans {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend side_faults [format "%s at x %.3f outside {%s}" $name $x [join [lmap span $x_spans {format "%.3f to %.3f" {*}$span}] {, }]]
    }
  }
  if {$lane ne ""} {
    dict lappend lane_span $want,$lane $y
  }
}
verdict [expr {[llength $side_faults] == 0}] pins/sides \
  [expr {[llength $side_faults] ? "[llength $side_faults] faults, such as [join [lrange $side_faults 0 2] {; }]" : "requests west and responses east on M4 and M6, maintenance and ring under the south tier's east end, clock, reset and scan enable pins at a channel's or the east strip's south end, on M5 and M7"}]

if {[llength $request_ys] > 0} {
  set request_span [expr {[tcl::mathfunc::max {*}$request_ys] - [tcl::mathfunc::min {*}$request_ys]}]
  verdict [expr {$request_span >= $min_request_span}] pins/west-span \
    [format "requests over %.3f um of the west edge, least %.0f" $request_span $min_request_span]
}

foreach edge {west east} {
  set ordered 1
  for {set lane 1} {$lane < $lanes} {incr lane} {
    if {![dict exists $lane_span $edge,[expr {$lane - 1}]] || ![dict exists $lane_span $edge,$lane]} {
      set ordered 0
      continue
    }
    set above [dict get $lane_span $edge,[expr {$lane - 1}]]
    set below [dict get $lane_span $edge,$lane]
    if {[tcl::mathfunc::min {*}$above] <= [tcl::mathfunc::max {*}$below]} {
      set ordered 0
    }
  }
  verdict $ordered pins/$edge-order "lanes 0 to [expr {$lanes - 1}] from north to south"
}

# Scan chains
proc is_repeater {cell} {
  return [regexp {^(BUF|HB|INV|CKINV)} $cell]
}

proc net_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Scan inputs and ports reached from a net through buffers and inverters
proc scan_reach {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set cell [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Whether a net reaches a register's data input through buffers and inverters
proc feeds_data {net register} {
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {$inst eq $register && [[$iterm getMTerm] getName] eq "D"} {
          return 1
        }
        if {[is_repeater [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return 0
}

proc register_clock {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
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
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set iterm [$driver findITerm CLK]
    } elseif {[is_repeater $cell]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set chain_domain {}
foreach chain $::env(SCAN_CHAINS_CLK) {
  dict set chain_domain $chain clk
}
foreach chain $::env(SCAN_CHAINS_RING_CLK) {
  dict set chain_domain $chain ring_clk
}

# Spare flops stay out of the chains, and the spare check judges them
set plain {}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match DFF* $cell]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $cell] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDF* $cell]} {
    incr scan_flops
  }
}
verdict [expr {[llength $plain] == 0 && $scan_flops > 0}] scan/flops \
  "$scan_flops scan flops and $spare_flops spare flops, [llength $plain] plain flops [join [lrange $plain 0 1] {, }]"

set stitched 0
set chains_found 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 scan/chain$chain "scan_in\[$chain\] drives nothing"
    continue
  }
  set reached [scan_reach [$bterm getNet]]
  set domains {}
  set length 0
  set fault ""
  set previous ""
  while {$fault eq ""} {
    if {[llength $reached] != 1} {
      set fault "[llength $reached] scan inputs or ports after [expr {$previous eq {} ? {scan_in} : [$previous getName]}]"
      break
    }
    set next [lindex $reached 0]
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$chain\]"} {
        set fault "ends on $next"
      }
      if {$previous ne "" && [regexp {(^|[./])meta(\\?\[\d+\\?\])?(\$|$)} [$previous getName]]} {
        set fault "ends on synchronizer stage [$previous getName]"
      }
      break
    }
    if {$previous ne "" && [regexp {(^|[./])meta(\\?\[\d+\\?\])?(\$|$)} [$previous getName]]} {
      if {![feeds_data [[$previous findITerm QN] getNet] $next]} {
        set fault "synchronizer stage [$previous getName] is followed by [$next getName]"
        break
      }
    }
    dict incr domains [register_clock $next]
    incr length
    if {$length > 1000000} {
      set fault "loops"
      break
    }
    set previous $next
    set reached [scan_reach [[$next findITerm QN] getNet]]
  }
  set domain_names [dict keys $domains]
  set want [expr {[dict exists $chain_domain $chain] ? [dict get $chain_domain $chain] : "none"}]
  if {$fault eq "" && $domain_names ne [list $want]} {
    set fault "clocked by {$domain_names}, the settings give $want"
  }
  verdict [expr {$fault eq ""}] scan/chain$chain \
    [expr {$fault eq "" ? "$length flops on $want" : $fault}]
  incr stitched $length
  incr chains_found
}
verdict [expr {$stitched == $scan_flops}] scan/coverage "$stitched of $scan_flops scan flops in chains"

# Every scan enable follows scan_en through buffers and an even number of inverters
set enable_faults {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_repeater [set cell [[[$iterm getInst] getMaster] getName]]]} {
        set input [[$iterm getInst] findITerm A]
        incr inversions [regexp {^(INV|CKINV)} $cell]
      }
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  if {$net eq "NULL" || [lmap bterm [$net getBTerms] {$bterm getName}] ne "scan_en" || $inversions % 2} {
    lappend enable_faults [$inst getName]
  }
}
verdict [expr {[llength $enable_faults] == 0}] scan/enable \
  "[llength $enable_faults] scan enables not driven from scan_en through buffers [join [lrange $enable_faults 0 1] {, }]"

# Spare cells
check_spares $halo

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
