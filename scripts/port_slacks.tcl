# Worst port slack of each port group, at the slow and fast corners of one mode

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

proc read_parasitics {slow fast} {
  read_spef -corner slow $slow
  read_spef -corner fast $fast
}

# Design and constraints
# The layout comes as its DEF with an extraction of it and the committed
# constraints, the views as netlist, SPEF and standalone constraints. The
# committed constraints pick their reference register from the extracted
# clock trees, and a load set after the parasitics is timed wrongly until
# they are read again, so the layout reads them before and after. LAYOUT_SPEF
# serves both corners, unless LAYOUT_SPEF_SLOW or LAYOUT_SPEF_FAST gives a
# corner its own, such as sign-off's SS and FF extractions.
set source $::env(PORT_SLACK_SOURCE)
switch $source {
  layout {
    foreach corner {SLOW FAST} {
      set layout_spef($corner) $::env(LAYOUT_SPEF)
      if {[info exists ::env(LAYOUT_SPEF_$corner)]} {
        set layout_spef($corner) $::env(LAYOUT_SPEF_$corner)
      }
    }
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_def $::env(LAYOUT_DEF)
    read_parasitics $layout_spef(SLOW) $layout_spef(FAST)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_MODE)
    read_parasitics $layout_spef(SLOW) $layout_spef(FAST)
  }
  views {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_verilog $::env(VIEWS_NETLIST)
    link_design $::env(DESIGN_NAME)
    read_sdc $::env(SDC_MODE)
    read_parasitics $::env(VIEWS_SPEF_SLOW) $::env(VIEWS_SPEF_FAST)
  }
  default {
    error "port_slacks: PORT_SLACK_SOURCE is $source, not layout or views"
  }
}

# Port groups
set groups {
  lane_requests in  {lane_req_valid* lane_req_data*}
  lane_requests out {lane_slot_open*}
  responses     out {lane_rsp_valid* lane_rsp_data*}
  maintenance   in  {mnt_cmd_valid mnt_cmd_data*}
  maintenance   out {mnt_cmd_ready mnt_cpl_valid mnt_cpl_data*}
  ring          in  {ring_in_valid ring_in_data*}
  ring          out {ring_out_valid ring_out_data*}
  scan          in  {scan_en scan_in*}
  scan          out {scan_out*}
  resets        in  {rst_n ring_rst_n}
}

proc worst_port_slack {direction ports corner delay} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst none
  foreach path_end [find_timing_paths $side [get_ports $ports] -path_delay $delay -corner $corner \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Table
set mode $::env(PORT_SLACK_MODE)
set channel [open $::env(PORT_SLACKS) w]
puts $channel "# port slacks in ps, $source, from $::env(SDC_MODE)"
foreach corner {slow fast} {
  foreach {group direction ports} $groups {
    foreach delay {max min} {
      set slack [worst_port_slack $direction $ports $corner $delay]
      if {$slack ne "none"} {
        set slack [format %.3f $slack]
      }
      puts $channel "$mode $corner $group/$direction $delay $slack"
    }
  }
}

# Nets without parasitics, which both sources must leave alike
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "port_slacks: no count of unannotated drivers in: $annotation"
}
puts $channel "$mode all parasitics/unannotated drivers $unannotated"
close $channel
puts "port_slacks: $::env(PORT_SLACKS)"
