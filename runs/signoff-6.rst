Sign-off of the frozen five-lane RTL
====================================

Run signoff-6 is ``signoff run signoff/kloof_kvp.toml --record -j 8`` on the
layout that commit 8bb6909 builds from the RTL frozen at ed4af61. It took
about 20 minutes and ended SIGNOFF PASS with 28 checks passed and 6 not
applicable, and wrote the figures that runs/signoff.csv holds. Three changes
since run signoff-5 led to it.

Cause and fix
-------------

The request gate. On the signoff-5 layout 1,489 of the 8,176 hold cells sat
on one link, from each lane's request register to stage1. The request
register had a clock gate, on ``lane_slot_open`` since run route-4, and that
gate's own tree clocked the register apart from stage1. The gate saved one
cycle in sixteen, so commit ed4af61 took it out. The same flow then gave
61,058 cells and 6,941 hold cells, with +31.8 ps of setup at SS.

The budgets' reference register. A first sign-off of that layout failed hold
at FF by 4.5 ps on 64 request inputs, where the flow had read +9.8 ps:

.. code-block:: text

   fail hold/func/FF: -0.004518 ns (at least 0), lane_req_data[115] to g_rep[0].u_lane.request[115]$_DFF_P_/D; 64 of 34211 endpoints miss

The constraints pick the register nearest the mean clock arrival when they
are read, and every stage read them before its parasitics. Read again on the
extracted layout, the same path showed -2.15 ps in the flow, against +14.71 ps
as loaded, so the reference had been 17 ps late at FF. Each stage now reads
the constraints again once its parasitics are in place.

The scan enable tree. The same sign-off failed slew at SS on 23 pins of the
``scan_en`` tree (worst 348.8 ps against 320 ps at an ICG's SE pin). Case
analysis holds ``scan_en`` constant in both modes, and the flow's timer then
reported a slew of 96 ps on that pin and repaired nothing. The flow now
repairs the tree with ``scan_en`` free. The views check also moved to
OpenROAD with the LEFs read, since without them the sign-off helper counted
the SRAM clock pins among the registers and picked an SRAM pin as the
budgets' reference, 4.3 ps away from the layout's on a hold budget.

Result
------

.. code-block:: text

   PASS  slack        setup/func/SS 0.054088 ns, g_rep[2].u_lane.request_end5[1]$_DFF_P_/QN to g_rep[2].u_lane.g_candidate[2].u_check.bounds_ok$_DFF_P_/D
                      hold/func/FF  0.009239 ns, mnt_cmd_data[88] to cmd_landed_data[88]$_DFF_P_/D
   PASS  electrical   13 of 13 items passed
   PASS  clocks       port_skew/func/SS/clk 0.019018 ns (at most 0.037035); slew/func/TT 23.828 ps (at most 60)
   PASS  ir           drop/VDD 2.4649 %, drop/VSS 2.4884 % (at most 3)
   PASS  goals        bench_checks_per_kcycle 4687.5, bench_max_latency_cycles 10, die_area_um2 50340
   SIGNOFF PASS kloof_kvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============  ==============
Figure                          signoff-5       signoff-6
==============================  ==============  ==============
Synthesized cells               47,310          47,207
Placed cells                    61,623          60,202
Hold cells                      8,176           6,792
Setup, func SS                  54.6 ps         54.1 ps
Hold, func FF                   11.9 ps         9.2 ps
Clock skew, latency at SS       53.7, 360.9 ps  42.2, 349.4 ps
Port skew at SS                 34.6 ps         19.0 ps
Static drop, VDD / VSS          2.49% / 2.43%   2.46% / 2.49%
Power at TT, workload           193.6 mW        193.2 mW
==============================  ==============  ==============

Synthesized cells are sign-off's count without the SRAMs. The hold slack at
FF fell under 10 ps because the reference register is now the right one; the
flow's own extraction reads 10.8 ps there. Every own check and its bad inputs
passed on this layout, after the feed-point bad case was moved by half a
strap group, since the old one-micron shift landed on the group's next
strap.
