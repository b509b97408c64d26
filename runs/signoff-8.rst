Sign-off of release 2.0
=======================

Run signoff-8 is ``signoff run signoff/kloof_kvp.toml --record -j 8`` on the
layout that commit 7007861 and every later commit build (layout C of run
spares-1, DEF sha256 81fa112a...), with the bench of commit 3c8380f (run
bench-1). It took 24 minutes and ended
SIGNOFF PASS with 28 checks passed and 6 not applicable (frozen, antenna,
rebuilt, levels, faults, and record on the recording run), and rewrote the
kloof_kvp rows of runs/signoff.csv. The rows of release 1.1's configuration,
which left main with its ECO stage, were taken out of the file.

A whole run on the same layout with the bench before bench-1 had passed 28
checks and failed only record, since runs/signoff.csv still held release
1.0's figures (cell area 10,192 um2 against 9,988.8 recorded). The new bench
moved the workload's power from 192.86 to 192.95 mW.

.. code-block:: text

   PASS  slack        setup/func/SS 0.059707 ns, g_rep[4].u_way1.way_data[27]$_DFF_P_/QN to g_rep[4].u_lane.g_candidate[1].u_check.region_end[46]$_DFF_P_/D
                      hold/func/FF  0.011338 ns, g_rep[1].u_way1.address[6]$_DFF_P_/QN to g_rep[1].u_way1.u_bank1.u_macro/addr_in[6]
   PASS  clocks       port_skew/func/SS/clk 0.034354 ns (at most 0.037035), g_rep[1].u_lane.request[144]$_DFF_P_/CLK at 0.3513, mean 0.3169
   PASS  ir           drop/VDD 2.5649 %, drop/VSS 2.4283 % (at most 3)
   PASS  power        192.9 mW on the run test=workload, mode func, corner TT
   PASS  equiv        15716 of 15716 registers' next states proved equal to the synthesised netlist
   PASS  rtl          15716 of 15716 registers' next states proved equal to the RTL
   PASS  mutants      30 of 30 caught; control 19 of 20 caught, survivor 110 at kloof_engine.sv:563
   PASS  placement    check_placement: clean; taps 12.204 um (at most 30)
   SIGNOFF PASS kloof_kvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 136 spare flops, 884 spare gates and 136 spare ties are in the final
netlist only. The
equiv and rtl checks proved all 15,716 registers of the synthesized netlist
and every output and macro input, and passed with the spares in place, since
nothing reads them; the structure, crossings and constrained checks passed
as well, and gatesim ran every bench run on the final netlist from three
random starts and from all ones.

==============================  ==============  ==============
Figure                          signoff-7       signoff-8
                                (release 1.1)   (release 2.0)
==============================  ==============  ==============
Synthesized cells (sign-off)    47,263          47,857
Placed cells                    60,283          62,551
Setup at SS                     +34.6 ps        +59.7 ps
Hold at FF                      +8.8 ps         +11.3 ps
Port skew, clk, SS              18.9 ps         34.4 ps
Clock skew (sign-off)           42.4 ps         60.9 ps
IR drop VDD / VSS               2.46% / 2.49%   2.56% / 2.43%
Power at TT on the workload     193.2 mW        192.9 mW
Cell area                       9,999 um2       10,192 um2
==============================  ==============  ==============
