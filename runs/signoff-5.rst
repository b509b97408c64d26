First five-lane sign-off
========================

Run signoff-5 is ``signoff run signoff/kloof_kvp.toml --record -j 8`` on the
five-lane layout that commit 2f24bb3 builds (run route-4 and its ECO), with
the request gate's enable on ``lane_slot_open``. It took 23 minutes, most of
it in the constraint audit of the two modes at SS, and ended SIGNOFF PASS
with 28 checks passed and 6 not applicable. It renewed runs/signoff.csv.

.. image:: signoff-5.png
   :alt: Routed five-lane layout of run signoff-5 with the clock nets drawn
   :width: 480

The picture was drawn afterwards from a rebuild of commit 2f24bb3, whose DEF
matched the judged one byte for byte.

.. code-block:: text

   PASS  slack        setup/func/SS  0.054599 ns, mnt_cmd_data[133] to cmd_landed_data[133]$_DFF_P_/D
                      hold/func/FF   0.011947 ns, g_rep[4].u_way0.write_data[49]$_DFF_P_/QN to g_rep[4].u_way0.u_bank0.u_macro/wd_in[49]
   PASS  clocks       port_skew/func/SS/clk 0.03459 ns (at most 0.037035), g_rep[0].u_way1.write_data[70]$_DFF_P_/CLK at 0.3955, mean 0.3609
   PASS  ir           drop/VDD 2.493 %, drop/VSS 2.4289 % (at most 3)
   PASS  drc          ran 258 rules; the deck ran on 105 of the die's 525 windows
   PASS  mutants      30 of 30 caught; control 19 of 20 caught
   PASS  goals        bench_checks_per_kcycle 4687.5, bench_max_latency_cycles 10, die_area_um2 50362 (at most 51000)
   SIGNOFF PASS kloof_kvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ===========================
Figure                        signoff-5
============================  ===========================
Die                           245.754 x 204.930 um, 50,362 um2
Placed cells                  61,623 (8,176 hold cells)
Setup, func SS / TT / FF      54.6 / 146.5 / 193.6 ps
Hold, func FF / SS            11.9 / 22.1 ps
Setup, shift SS               4,684.2 ps
Clock skew, latency at SS     53.7 ps, 360.9 ps
Port skew at SS               34.6 ps (limit 37.0)
Clock slew at TT              25.7 ps (limit 60)
Static drop, VDD / VSS        2.49% / 2.43%
Power at TT, workload         193.6 mW (145.4 mW in the SRAMs)
Router and deck markers       0 and 0
Coverage, lines / branches    99.7% / 99.0%
============================  ===========================

The port skew left only 2.4 ps to its limit. The latest port register was a
way's write data register, which sits behind the way's write gate at the end
of the tree. This run also showed where the hold cells went (``make
report-hold-cells``): 2,830 on the lane request inputs, whose minimum input
delay of 0 at the mean arrival they must cover, and 1,489 on the link from
each lane's request register, which had a gate and a tree of its own, to
stage1. Commit ed4af61 took the gate out, and the release run judged that
layout.
