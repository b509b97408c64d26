# Kloof-KVP floorplan stage

source [file join [file dirname [info script]] setup.tcl]
read_libraries
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] regions.tcl]

# The constraints are read from the placement on, after the scan flops have
# replaced the plain ones, so no exception is bound to a flop that goes.
load_netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Cell and macro areas
set halo $::env(MACRO_HALO_UM)
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]

# Die size
# The core is solved so that the cells fill exactly CORE_UTILIZATION of what
# the macros, their halos and the keep-out leave. With no core margin this is
# (A_cells / 0.58 + A_macros) / 0.95 for a 0.2 x 0.25 keep-out.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set keepout_x_share $::env(KEEP_OUT_WIDTH_SHARE)
set keepout_y_share $::env(KEEP_OUT_HEIGHT_SHARE)

proc free_core_area {die_width} {
  global aspect margin keepout_x_share keepout_y_share macro_area
  set die_height [expr {$die_width / $aspect}]
  set core [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
  set keepout [expr {($keepout_x_share * $die_width - $margin) * ($keepout_y_share * $die_height - $margin)}]
  return [expr {$core - $keepout - $macro_area}]
}

set needed [expr {$cell_area / $utilization}]
set low 1.0
set high 10000.0
while {$high - $low > 0.001} {
  set middle [expr {($low + $high) / 2.0}]
  if {[free_core_area $middle] < $needed} {
    set low $middle
  } else {
    set high $middle
  }
}
set core_width [snap_up [expr {$high - 2 * $margin}] $site_width]
set core_height [snap_up [expr {$high / $aspect - 2 * $margin}] $row_height]
puts [format "floorplan: the utilization rule gives a core of %.3f x %.3f um" $core_width $core_height]

# A given outline takes the place of the solved one
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  set core_width [snap_down [expr {$::env(DIE_WIDTH) - 2 * $margin}] $site_width]
  set core_height [snap_down [expr {$::env(DIE_HEIGHT) - 2 * $margin}] $row_height]
  if {abs($core_width + 2 * $margin - $::env(DIE_WIDTH)) > 1e-6 || abs($core_height + 2 * $margin - $::env(DIE_HEIGHT)) > 1e-6} {
    error "floorplan: the die $::env(DIE_WIDTH) x $::env(DIE_HEIGHT) um is not a whole number of sites and rows inside the margin"
  }
  set free [free_core_area [expr {$core_width + 2 * $margin}]]
  puts [format "floorplan: outline given, the cells fill %.1f%% of the free core area" [expr {100.0 * $cell_area / $free}]]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(MAKE_TRACKS)
set_layers

puts [format "floorplan: cells %.1f um2 (scan flops counted), macros with halos %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Keep-out
set keepout_left [snap_down [expr {(1.0 - $keepout_x_share) * $die_width}] $site_width]
set keepout_bottom [snap_down [expr {(1.0 - $keepout_y_share) * $die_height}] $row_height]
set keepout [list $keepout_left $keepout_bottom $die_width $die_height]
create_blockage -region $keepout
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[$db getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# Macro tiers
# A pair is one way of one replica, bank 0 west and bank 1 east, pin edges
# facing the channel between them. rd_out is the lower part of the pin edge,
# so the north tier keeps it down (MY, R0) and the south tier flips it up
# (R180, MX), both toward the band. Five lanes make ten ways, and the north
# tier has room for four pairs west of the keep-out, so replica 4's way 1 is
# split: its banks stand alone in one column at the west end of both tiers,
# pin edges facing the west strip.
foreach inst $macros {
  if {[$inst getMaster] ne $macro_master} {
    error "floorplan: block [$inst getName] is not [$macro_master getName]"
  }
  # Names may keep the generate block's brackets escaped
  if {![regexp {g_rep\\?\[(\d+)\\?\][./]u_way(\d+)[./]u_bank(\d+)[./]} [$inst getName] -> lane way bank]} {
    error "floorplan: cannot tell lane, way and bank of [$inst getName]"
  }
  set macro($lane,$way,$bank) $inst
}

# Tier contents, west to east: a single bank {replica way bank orientation},
# then pairs {replica way}
set tiers {
  north {single {4 1 0 R0} pairs {{0 0} {0 1} {1 0} {1 1}} orient {MY R0}}
  south {single {4 1 1 MX} pairs {{4 0} {3 0} {3 1} {2 0} {2 1}} orient {R180 MX}}
}

# A derivative block draws its own tiers
if {$::env(BLOCK_FLOW_DIR) ne ""} {
  source [file join $::env(BLOCK_FLOW_DIR) floorplan.tcl]
}
set planned {}
dict for {tier plan} $tiers {
  if {[dict exists $plan single]} {
    lappend planned [lrange [dict get $plan single] 0 2]
  }
  foreach pair [dict get $plan pairs] {
    lappend planned [concat $pair 0] [concat $pair 1]
  }
}
if {[info exists ::env(LANES)] && [array size macro] != 4 * $::env(LANES)} {
  error "floorplan: [array size macro] macros found, LANES = $::env(LANES) needs [expr {4 * $::env(LANES)}]"
}
if {[lsort [lmap entry $planned {join $entry ,}]] ne [lsort [array names macro]]} {
  error "floorplan: the tiers are drawn for replicas/ways/banks {[lsort [lmap entry $planned {join $entry /}]]}, the netlist has {[lsort [lmap key [array names macro] {string map {, /} $key}]]}"
}

set channel $::env(MACRO_CHANNEL)
set footprint_width [expr {$macro_width + 2 * $halo}]
set footprint_height [expr {$macro_height + 2 * $halo}]
set band_height [expr {$core_height - 2 * $footprint_height}]
if {$band_height < $::env(MIN_BAND_HEIGHT)} {
  error [format "floorplan: the band between the tiers is %.2f um, under %s um" $band_height $::env(MIN_BAND_HEIGHT)]
}

# Tier extents
# The north tier ends at the keep-out and fixes the west strip. The south
# tier starts flush with the strip and has one pair more. Channels narrow
# only when the west strip would be too narrow.
set north_pairs [llength [dict get $tiers north pairs]]
set south_pairs [llength [dict get $tiers south pairs]]
set single_width [expr {[dict exists $tiers north single] ? $footprint_width : 0.0}]

proc tier_layout {channel} {
  global footprint_width single_width core_left keepout_left north_pairs south_pairs
  set pair_width [expr {2 * $footprint_width + $channel}]
  set west [expr {$keepout_left - $north_pairs * $pair_width - $single_width}]
  set south_east [expr {$west + $single_width + $south_pairs * $pair_width}]
  return [list $pair_width $west $south_east]
}

lassign [tier_layout $channel] pair_width tier_west south_east
while {$tier_west - $core_left < $::env(MIN_WEST_STRIP) && $channel > $::env(MIN_MACRO_CHANNEL)} {
  set channel [expr {max($channel - 0.1, $::env(MIN_MACRO_CHANNEL))}]
  lassign [tier_layout $channel] pair_width tier_west south_east
}
set west_strip [expr {$tier_west - $core_left}]
if {$west_strip < $::env(MIN_WEST_STRIP)} {
  error [format "floorplan: the west strip is %.2f um with %.2f um channels" $west_strip $channel]
}
if {$south_east > $core_right + 1e-6} {
  error [format "floorplan: the south tier ends at %.2f um, past the core's east edge at %.2f um" $south_east $core_right]
}
set north_west $tier_west
set south_west $tier_west

# Tiers on M4 tracks
# The SRAM pins are on M4, so each tier's y is moved inward until its pins sit
# on M4 tracks.
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
lassign [$m4_grid getGridY] m4_first m4_second
set m4_origin [expr {$m4_first / double($dbu)}]
set m4_pitch [expr {($m4_second - $m4_first) / double($dbu)}]
set first_pin [lindex [[$macro_master findMTerm {rd_out[0]}] getMPins] 0]
set first_pin_box [lindex [$first_pin getGeometry] 0]
set pin_offset [expr {([$first_pin_box yMin] + [$first_pin_box yMax]) / 2.0 / $dbu}]

proc on_track {y pin_y direction} {
  global m4_pitch m4_origin
  set tracks [expr {($y + $pin_y - $m4_origin) / $m4_pitch}]
  set tracks [expr {$direction eq "down" ? floor($tracks + 1e-6) : ceil($tracks - 1e-6)}]
  return [format %.3f [expr {$m4_origin + $tracks * $m4_pitch - $pin_y}]]
}

set north_y [on_track [expr {$core_top - $halo - $macro_height}] $pin_offset down]
set south_y [on_track [expr {$core_bottom + $halo}] [expr {$macro_height - $pin_offset}] up]
set band_bottom [expr {$south_y + $macro_height + $halo}]
set band_top [expr {$north_y - $halo}]
set band_height [expr {$band_top - $band_bottom}]

foreach {tier y} [list north $north_y south $south_y] {
  if {[dict exists $tiers $tier single]} {
    lassign [dict get $tiers $tier single] lane way bank orient
    set x [format %.3f [expr {$tier_west + $halo}]]
    place_macro -macro_name [$macro($lane,$way,$bank) getName] -location [list $x $y] -orientation $orient -exact
  }
  lassign [dict get $tiers $tier orient] west_orient east_orient
  set pair_left [expr {$tier_west + $single_width}]
  foreach pair [dict get $tiers $tier pairs] {
    lassign $pair lane way
    set west_x [format %.3f [expr {$pair_left + $halo}]]
    set east_x [format %.3f [expr {$pair_left + $footprint_width + $channel + $halo}]]
    place_macro -macro_name [$macro($lane,$way,0) getName] -location [list $west_x $y] -orientation $west_orient -exact
    place_macro -macro_name [$macro($lane,$way,1) getName] -location [list $east_x $y] -orientation $east_orient -exact
    set pair_left [expr {$pair_left + $pair_width}]
  }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# M5 strap sets
# A VDD and VSS pair repeats at the channel width less one pair and 0.1 um,
# so every channel row holds a whole pair wherever the comb falls. The comb
# is centred on the channels, which line up in both tiers.
set m5_width 0.216
set m5_spacing 0.072
set m5_set_width [expr {2 * $m5_width + $m5_spacing}]
set strap_pitch [expr {$channel - $m5_set_width - 0.1}]
set channel_centre [expr {$tier_west + $single_width + $footprint_width + $channel / 2.0}]

puts [format "floorplan: channels %.2f um, west strip %.2f um, band %.2f um (y %.3f to %.3f), strap pitch %.4f um" \
  $channel $west_strip $band_height $band_bottom $band_top $strap_pitch]
puts [format "floorplan: north tier x %.3f to %.3f, south tier x %.3f to %.3f, east strip %.2f um" \
  $tier_west [expr {$tier_west + $single_width + $north_pairs * $pair_width}] $tier_west $south_east \
  [expr {$core_right - $south_east}]]

# Rows and taps
cut_rows -halo_width_x $halo -halo_width_y $halo
source [file join [file dirname [info script]] taps.tcl]

# Pins and grid
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] grid.tcl]

# Scan flops
scan_swap

save_stage 1_floorplan
report_design_area
