# Kloof-KVP four-lane derivative, functional mode, 1.5 GHz grade
set kvp_mode func
set kvp_clk_period 666.7
set kvp_ring_clk_period 4000.0
set kvp_core u_kvp.

source [file join [file dirname [info script]] kloof_kvp.common.sdc]
