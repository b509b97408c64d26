# Chain 0 runs on into the first ring_clk flop of chain 14
set expected_failure scan/chain0
set ring_start [[$block findBTerm {scan_in[14]}] getNet]
set out_net [[$block findBTerm {scan_out[0]}] getNet]
foreach iterm [$ring_start getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $out_net
    break
  }
}
[$block findBTerm {scan_out[0]}] disconnect
