# Kloof-KVP floorplan stage

source [file join [file dirname [info script]] setup.tcl]
read_libraries
source [file join [file dirname [info script]] scan.tcl]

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

# Macro pairs
# A pair is one way of one replica, bank 0 west and bank 1 east, pin edges
# facing the channel between them. rd_out is the lower part of the pin edge,
# so the north row keeps it down (MY, R0) and the south row flips it up
# (R180, MX), both toward the band.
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
if {[array size macro] != 16} {
  error "floorplan: [array size macro] macros found, the rows hold 16"
}

set channel $::env(MACRO_CHANNEL)
set footprint_width [expr {$macro_width + 2 * $halo}]
set footprint_height [expr {$macro_height + 2 * $halo}]
set band_height [expr {$core_height - 2 * $footprint_height}]
if {$band_height < $::env(MIN_BAND_HEIGHT)} {
  error [format "floorplan: the band between the rows is %.2f um, under %s um" $band_height $::env(MIN_BAND_HEIGHT)]
}

# Row extents
# The south row ends at the core's east edge and the north row at the
# keep-out. Channels narrow only when the west strip would be too narrow.
proc row_layout {channel} {
  global footprint_width core_right keepout_left
  set pair_width [expr {2 * $footprint_width + $channel}]
  return [list $pair_width [expr {$core_right - 4 * $pair_width}] [expr {$keepout_left - 4 * $pair_width}]]
}

lassign [row_layout $channel] pair_width south_west north_west
while {$north_west - $core_left < $::env(MIN_WEST_STRIP) && $channel > $::env(MIN_MACRO_CHANNEL)} {
  set channel [expr {max($channel - 0.1, $::env(MIN_MACRO_CHANNEL))}]
  lassign [row_layout $channel] pair_width south_west north_west
}
if {$north_west - $core_left < $::env(MIN_WEST_STRIP)} {
  error [format "floorplan: the west strip is %.2f um with %.2f um channels" [expr {$north_west - $core_left}] $channel]
}

# Macro rows on M4 tracks
# The SRAM pins are on M4, so each row's y is moved inward until its pins sit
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
set north_order {{0 0} {0 1} {1 0} {1 1}}
set south_order {{3 0} {3 1} {2 0} {2 1}}
foreach {row y origin order west_orient east_orient} [list \
    north $north_y $north_west $north_order MY R0 \
    south $south_y $south_west $south_order R180 MX] {
  set pair_left $origin
  foreach lane_way $order {
    lassign $lane_way lane way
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
# is centred on the south row's channels.
set m5_width 0.216
set m5_spacing 0.072
set m5_set_width [expr {2 * $m5_width + $m5_spacing}]
set strap_pitch [expr {$channel - $m5_set_width - 0.1}]
set channel_centre [expr {$south_west + $footprint_width + $channel / 2.0}]

puts [format "floorplan: channels %.2f um, west strip %.2f um, band %.2f um, strap pitch %.4f um" \
  $channel [expr {$north_west - $core_left}] $band_height $strap_pitch]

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
