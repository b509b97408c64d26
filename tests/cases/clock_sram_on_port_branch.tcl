# Copy of a layout in which the clock gate of one SRAM hangs on the clock net
# of a port register: the register behind lane_req_data[0]. The make settings
# name the SRAM.

set sram_name [string map {[ {\[} ] {\]}} $::env(CASE_SRAM)]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set block [ord::get_db_block]
set sram [$block findInst $sram_name]
if {$sram eq "NULL"} {
  error "no SRAM $sram_name"
}
set gate [driver_of [[$sram findITerm clk] getNet]]
set input [$gate findITerm CLK]

# The first register behind the port, through its buffers
set port [$block findBTerm {lane_req_data[0]}]
if {$port eq "NULL"} {
  error "no port lane_req_data\[0\]"
}
set register ""
set nets [list [$port getNet]]
while {$register eq "" && [llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set register $inst
      break
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {$register eq ""} {
  error "no register behind lane_req_data\[0\]"
}
set net [[$register findITerm CLK] getNet]

$input disconnect
$input connect $net
write_def $::env(CASE_DEF)
puts "clock_sram_on_port_branch: [$gate getName] of $sram_name on [$net getName], the clock of [$register getName]"
