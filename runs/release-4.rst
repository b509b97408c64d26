Release 2.0
===========

Run release-4 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean
clone of commit d0a43df with an empty build/ and an empty HOME. It built the
layout from the RTL through the timing ECO, the GDS and the views, ran the
floorplan check and its 24 bad cases, the spare report, every own check and
its 18 bad inputs, and the sign-off command with the release bars. It took
36 minutes beside the four DRC draws of run drc-2.

The routed DEF was byte for byte that of the recording run signoff-8
(sha256 81fa112a...). The floorplan check, the spare report and every own
check passed, the equivalence proof of the layout's netlist to the RTL and
the scan shift through all 16 chains included, and each of the 42 bad
inputs failed on the item that it names or passed where it must.

.. code-block:: text

   check_floorplan: 0 failed
   PASS spares/share: 131.9 um2 of spare cells, 1.42% of 9311.8 um2 of logic, target 1.0 to 2.0%
   report_spares: 6_eco.def, 0 failed
   PASS spares/share: 131.9 um2 of spare cells, 1.31% of 10054.4 um2 of logic, target 1.0 to 2.0%
   SCAN PASS: 16 chains, 15716 scan flops, 0 failures
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kloof_kvp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first release run of the same commit in a clone outside the project's
folder (36 minutes, beside a CI run) built the same DEF and passed the same
checks, but its lock check found no reference copy of the limits to compare
and stood as not applicable. This run, in a clone beside the checkout,
compared it and passed.

Drop-in for release 1.1
-----------------------

Release 1.1 was rebuilt from its commit d152747 (``make eco-views`` in a
clean clone) to the same routed DEF as its recording run signoff-7 (sha256
469c5c0c...) and the same abstract as run release-3. After run release-4:

.. code-block:: text

   $ make compare-abstract PREVIOUS_LEF=<release 1.1's kloof_kvp.lef>
   ok   previous/size: 245.646 x 204.93 um in both
   ok   previous/pins: 1243 pins with the same names, directions and uses
   ok   previous/shapes: 1411 pin shapes on the same layers and places
   ABSTRACT PASS: 0 failures in build/views/kloof_kvp.lef
   $ make test-compare-abstract
   previous_pin_moved: fails as it must: FAIL previous/shapes: mnt_cmd_ready has 1 shapes that differ from the earlier 1

The two routed DEFs have the same DIEAREA, the same PINS section, the same
SPECIALNETS section (the power grid and its straps, so the feed points too)
and the same places and orientations of the 20 SRAMs (each compared as text
after sorting).

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are those of run release-3. Hold cells come from ``make
report-hold-cells`` and spares from ``make report-spares`` on each layout.

==============================  ==================  ==========================
Figure                          Release 1.1         Release 2.0
==============================  ==================  ==========================
Setup at SS                     +34.6 ps            +59.7 ps
Hold at FF                      +8.8 ps             +11.3 ps
Port skew, clk, SS              18.9 ps             34.4 ps (limit 37.0)
Clock skew (sign-off)           42.4 ps             60.9 ps
Clock skew (own check, SS/FF)   42.1 / 27.1 ps      56.9 / 42.6 ps
IR drop VDD / VSS               2.46% / 2.49%       2.56% / 2.43%
Power at TT on the workload     193.2 mW            192.9 mW
Synthesized cells (sign-off)    47,263              47,857
Placed cells                    60,283              62,551
Hold cells                      6,792 (456.6 um2)   7,859 (535.8 um2)
Spare cells                     none                1,020 and 136 ties
Spare cell area                 0                   131.9 um2, 1.31% of logic
Utilization after routing       76.7%               77.1%
SLVT share                      7.8%                5.4%
DRC windows judged (of 525)     105; 249 with       105; 246 with drc-2
                                drc-1
==============================  ==================  ==========================

Setup at SS ends on lane 4's region end adder behind way 1's read data, the
compare's neighbour; the bounds compare itself no longer limits. Hold at FF
ends at an SRAM address pin of lane 1's way 1, which rests on the SRAM's
typical-only view. Port skew has 2.6 ps left under its limit (README, Known
weaknesses).

Not checked here: the DRC deck judged 105 of the 525 windows (run drc-2 has
four further draws), and SRAM timing, power and IR rest on the typical-only
SRAM view.
