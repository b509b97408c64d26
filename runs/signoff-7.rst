Sign-off of release 1.1
=======================

Run signoff-7 is ``signoff run signoff/kloof_kvp_eco.toml --record -j 8`` on
the layout that commit d152747 builds: release 1.0's routed database (the
same DEF as run signoff-6), changed by the zero-length ECO stage of run
eco-1, with the patched bench. It took about 17 minutes and ended SIGNOFF
PASS with 29 checks passed and 5 not applicable, and wrote the kloof_kvp_eco
rows of runs/signoff.csv.

A first whole run on an earlier trial of the layout (run eco-1, trial 2),
before the bench patch, failed only the bench and gatesim, on release 1.0's table case: its zero-length lookup below
the region's start got success on the RTL and on both netlists, where the old
bench expected status 5.

.. code-block:: text

   fail run/test=table: lane 0: response 9259cb10 (tag 9259cb1 status 0), expected 9259cb15 (tag 9259cb1 status 5), accepted in cycle 542

With the bench patch every run passes on the patched RTL and on both
netlists, ``test=zero_length`` included.

.. code-block:: text

   PASS  frozen       ports, pins, pin_order, outline, placement, clock_tree: 0 changes
                      (clock_tree: frozen.except allows 10 changes, the new registers)
   PASS  slack        setup/func/SS 0.034613 ns, g_rep[2].u_lane.request_end5[1]$_DFF_P_/QN to g_rep[2].u_lane.g_candidate[2].u_check.bounds_ok$_DFF_P_/D
                      hold/func/FF  0.008808 ns, mnt_cmd_data[88] to cmd_landed_data[88]$_DFF_P_/D
   PASS  equiv        15711 of 15711 registers' next states proved equal to the synthesised netlist
   PASS  rtl          15711 of 15711 registers' next states proved equal to the RTL
   PASS  gatesim      final/test=zero_length passes from seed1, seed2, seed3, ones
   PASS  clocks       port_skew/func/SS/clk 0.018924 ns (at most 0.037035)
   PASS  ir           drop/VDD 2.4646 %, drop/VSS 2.4894 % (at most 3)
   PASS  mutants      30 of 30 caught; control 19 of 20 caught, survivor 110 at kloof_engine.sv:563
   PASS  goals        cells_added 81 (at most 90), cells_removed 0, cells_resized 0, cells_moved 0,
                      nets_rerouted 399 (at most 450)
   SIGNOFF PASS kloof_kvp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ==============  ==============
Figure                          signoff-6       signoff-7
                                (release 1.0)   (release 1.1)
==============================  ==============  ==============
Synthesized cells (sign-off)    47,207          47,263
Placed cells                    60,202          60,283
Hold cells                      6,792           6,792
Setup at SS                     +54.1 ps        +34.6 ps
Hold at FF                      +9.2 ps         +8.8 ps
Port skew, clk, SS              19.0 ps         18.9 ps
Clock skew (sign-off)           42.2 ps         42.4 ps
IR drop VDD / VSS               2.46% / 2.49%   2.46% / 2.49%
Power at TT on the workload     193.2 mW        193.2 mW
Wire length                     686,457 um      688,024 um
==============================  ==============  ==============

The worst setup path is the same bounds compare in both releases. In release
1.1 it ends in the new OR gate, which takes 19.5 ps of it. The workload's power
is the same to 0.01%, since the SRAMs take three quarters of it and the
lookups still read both ways whatever their length.

Not judged here: the DRC deck judged 105 of the 525 windows, as in every run;
run drc-1 draws others.
