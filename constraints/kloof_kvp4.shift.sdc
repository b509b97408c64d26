# Kloof-KVP four-lane derivative, scan shift mode, both clocks at 100 MHz
set kvp_mode shift
set kvp_clk_period 10000.0
set kvp_ring_clk_period 10000.0
set kvp_core u_kvp.

source [file join [file dirname [info script]] kloof_kvp.common.sdc]
