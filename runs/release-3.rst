Release 1.1
===========

Run release-3 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean
clone of commit d152747 with an empty build/ and an empty HOME. It built
release 1.0 from the frozen RTL through the timing ECO, the GDS and the
views, then release 1.1 from release 1.0's routed database through the
zero-length ECO, its GDS and views. It ran every own check and each of its
bad inputs on both layouts, and both sign-off configurations with the release
bars. It took 61 minutes beside the four DRC draws of run drc-1 and a CI run.

Both routed DEFs were byte for byte those of the recording runs: release
1.0's that of signoff-6 (sha256 b51d44ce...) and release 1.1's that of
signoff-7 (sha256 469c5c0c...). Every own check passed on both layouts, the
equivalence proofs of both layouts' netlists to their RTL included, and each
of the 36 bad inputs failed on the item that it names or passed where it
must.

.. code-block:: text

   SIGNOFF PASS kloof_kvp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       ports, pins, pin_order, outline, placement, clock_tree: 0 changes
   PASS  goals        cells_added 81 (at most 90), cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 399 (at most 450)
   PASS  record       18 of 18 items passed (both configurations)
   SIGNOFF PASS kloof_kvp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 against release 1.1, from this run (hold cells by ``make
report-hold-cells`` on each layout):

==============================  ==============  ==============
Figure                          Release 1.0     Release 1.1
==============================  ==============  ==============
Setup at SS                     +54.1 ps        +34.6 ps
Hold at FF                      +9.2 ps         +8.8 ps
Port skew, clk, SS              19.0 ps         18.9 ps
Clock skew (sign-off)           42.2 ps         42.4 ps
Clock skew (own check, SS/FF)   42.1 / 27.1 ps  42.1 / 27.1 ps
IR drop VDD / VSS               2.46% / 2.49%   2.46% / 2.49%
Power at TT on the workload     193.2 mW        193.2 mW
Synthesized cells (sign-off)    47,207          47,263
Placed cells                    60,202          60,283
Hold cells                      6,792           6,792
Cells added                     n/a             81 (goal 90)
Cells removed, resized, moved   n/a             0, 0, 0 (goals 0)
Nets rerouted                   n/a             399 (goal 450)
Frozen items kept               n/a             ports, pins, pin order,
                                                outline, placement, clock
                                                tree (10 new sinks listed)
==============================  ==============  ==============

Not checked here: the DRC deck judged 105 of the 525 windows in each
configuration (run drc-1 has four further draws of release 1.1), and SRAM
timing, power and IR rest on the typical-only SRAM view.
