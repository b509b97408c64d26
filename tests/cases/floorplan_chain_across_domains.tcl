# Chain 0 ends on the first ring_clk flop of chain 14, and chain 14 closes up
# behind it
set expected_failure scan/chain0

# Scan input fed from a net, through the buffers and inverters that repair put
# on the link
proc next_scan_input {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  error "case: no scan input behind [$net getName]"
}

set ring_input [next_scan_input [[$block findBTerm {scan_in[14]}] getNet]]
set ring_flop [$ring_input getInst]
set ring_head [$ring_input getNet]
set ring_next [next_scan_input [[$ring_flop findITerm QN] getNet]]
set port [$block findBTerm {scan_out[0]}]
set tail [$port getNet]

$port disconnect
$ring_input disconnect
$ring_input connect $tail
$ring_next disconnect
$ring_next connect $ring_head
$port connect [[$ring_flop findITerm QN] getNet]
