# A spare flop's clock pin moved from its tie cell onto a register's clock net
set expected_failure spares/clock
set spare [$block findInst spare_lane0_check0_g00_flop0]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    break
  }
}
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $clock
