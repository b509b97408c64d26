# Power grid on M1 to M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps
# The comb set up with the rows, with a pair in every channel. Over the
# macros the straps cross the SRAMs' M4 supply bars. Offsets give the first
# strap's centre line from the core's west edge.
set m5_offset [expr {fmod($channel_centre - ($m5_set_width - $m5_width) / 2.0 - $core_left, $strap_pitch)}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $strap_pitch -offset $m5_offset

# M6 straps
# At five lanes the grid carries about 260 mW of TT power over 50,350 um2,
# with the SRAMs at 3.5 mW on top of their own power, and the feed pattern
# leaves a rail up to 38 um from its nearest feed column at one edge of the
# die. The straps below were sized on the placed layout with the power grid
# analysis, from the four-lane grid (2.93% at sign-off), for about 2.7% on
# either rail. Straps keep to the widths that the kit's M6 and M7 allow
# (0.544 um at most), so metal is added by width up to that limit and then
# by more straps.
set m6_width 0.544
set m6_pitch 5.4
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 2.0}]

# M7 straps and feed points
# The chip feeds each rail on M7 at a 40 um pitch in x and y, VSS 10 um east
# of VDD. The pattern is centred on the die, so that both rails reach all four
# edges alike: the pair centres fall on the die's centre lines or 20 um off
# them, whichever leaves the outermost feed points nearer the edges. Straps
# alternate every 10 um, VDD and VSS, so each feed point lands on the centre
# line of a strap of its net. Points in the keep-out have no strap.
proc feed_origin {centre length pitch} {
  set best {}
  foreach shift [list 0.0 [expr {$pitch / 2.0}]] {
    set first [expr {fmod($centre + $shift, $pitch)}]
    set last [expr {$first + $pitch * floor(($length - $first) / $pitch)}]
    set gap [expr {max($first, $length - $last)}]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $first $gap]
    }
  }
  return [lindex $best 0]
}

set feed_pitch 40.0
set feed_pair_x [feed_origin [expr {$die_width / 2.0}] $die_width $feed_pitch]
set feed_y [feed_origin [expr {$die_height / 2.0}] $die_height $feed_pitch]
set vdd_feed_x [expr {$feed_pair_x - 5.0}]
set vss_feed_x [expr {$feed_pair_x + 5.0}]
puts [format "grid: VDD fed at (%.3f + 40i, %.3f + 40j) um, VSS at (%.3f + 40i, %.3f + 40j) um" \
  $vdd_feed_x $feed_y $vss_feed_x $feed_y]

# Each feed column carries a group of seven straps of its net, 1.2 um apart,
# which leaves 0.66 um (ten M7 tracks) between straps for signals crossing.
set m7_width 0.544
set m7_pitch 20.0
set m7_bundle 7
set m7_step 1.2
foreach {net feed_x} [list VDD $vdd_feed_x VSS $vss_feed_x] {
  for {set strap 0} {$strap < $m7_bundle} {incr strap} {
    set shift [expr {($strap - ($m7_bundle - 1) / 2.0) * $m7_step}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -nets $net \
      -offset [expr {fmod($feed_x + $shift - $core_left + 10 * $m7_pitch, $m7_pitch)}]
  }
}

# Edge straps on M6
# Where a rail's outermost feed column lies more than half a feed pitch from
# the die edge, that rail gets a second M6 strap between each two grid straps
# from the edge to one feed pitch inside that column. These straps are drawn
# as supply wires before the grid is built and joined to it as an existing
# grid. They stop at the keep-out.
# An edge strap ends in the gap after the M7 strap on the feed column's
# centre line. Ending on that strap leaves a cut array that reaches only part
# of it, whose cuts fall 4 nm from those of the full array beside them and
# break V6 spacing.
proc edge_strap_boxes {first_x last_x} {
  global feed_pitch core_left core_right core_bottom core_top keepout_left keepout_bottom m7_step
  set boxes {}
  if {$first_x > $feed_pitch / 2.0} {
    set right [expr {$first_x + $feed_pitch + $m7_step / 2.0}]
    lappend boxes [list $core_left $core_bottom [expr {min($right, $core_right)}] $keepout_bottom] \
      [list $core_left $keepout_bottom [expr {min($right, $keepout_left)}] $core_top]
  }
  if {$core_right - $last_x > $feed_pitch / 2.0} {
    set left [expr {$last_x - $feed_pitch - $m7_step / 2.0}]
    lappend boxes [list $left $core_bottom $core_right $keepout_bottom]
    if {$left < $keepout_left} {
      lappend boxes [list $left $keepout_bottom $keepout_left $core_top]
    }
  }
  return $boxes
}

set m6_layer [[$db getTech] findLayer M6]
set edge_straps 0
foreach {net first_x} [list VDD $vdd_feed_x VSS $vss_feed_x] {
  set first_x [expr {$first_x - $feed_pitch * floor(($first_x - $core_left) / $feed_pitch)}]
  set last_x [expr {$first_x + $feed_pitch * floor(($core_right - $first_x) / $feed_pitch)}]
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach box [edge_strap_boxes $first_x $last_x] {
    lassign $box left bottom right top
    puts [format "grid: %s edge straps over x %.3f to %.3f, y %.3f to %.3f" $net $left $right $bottom $top]
    for {set y [expr {$core_bottom + $m6_pitch / 4.0}]} {$y + $m6_width < $top} {set y [expr {$y + $m6_pitch / 2.0}]} {
      if {$y - $m6_width / 2.0 < $bottom} {
        continue
      }
      odb::dbSBox_create $swire $m6_layer [expr {round($left * $dbu)}] [expr {round(($y - $m6_width / 2.0) * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round(($y + $m6_width / 2.0) * $dbu)}] STRIPE
      incr edge_straps
    }
  }
}
define_pdn_grid -name edges -existing
add_pdn_connect -grid edges -layers {M5 M6}
add_pdn_connect -grid edges -layers {M6 M7} -cut_pitch {0.08 0.08}
puts "grid: $edge_straps edge straps on M6"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at 80 nm pitch leave 48 nm between cuts. The tool's default of 34 nm
# breaks the deck's 45 nm V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Feed points on the M7 straps
# Every point of the pattern that lands on an M7 strap of its own net is a
# feed point. The list is the sign-off configuration's power sources.
proc strap_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
        lappend boxes [dbu_box $wire]
      }
    }
  }
  return $boxes
}

foreach {net first_x} [list VDD $vdd_feed_x VSS $vss_feed_x] {
  set boxes [strap_boxes $net M7]
  set points 0
  for {set x [expr {$first_x - $feed_pitch * floor($first_x / $feed_pitch)}]} {$x < $die_width} {set x [expr {$x + $feed_pitch}]} {
    for {set y $feed_y} {$y < $die_height} {set y [expr {$y + $feed_pitch}]} {
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          puts [format "grid: feed %s M7 %.3f %.3f" $net $x $y]
          incr points
          break
        }
      }
    }
  }
  puts "grid: $net has $points feed points"
}
