Sign-off of release 3.0 at both grades
======================================

Run signoff-11 ran the sign-off command with ``--record -j 8`` on both
configurations, one after the other, on the layout that the committed flow
builds from the frozen RTL with the spare shares (run spares-2), the two
``ring_clk`` chains (run scan-1) and the SRAM clock rule (run clock-2):
signoff/kloof_kvp_1g5.toml in 18 minutes and signoff/kloof_kvp.toml in
21 minutes. Both ended SIGNOFF PASS with 28 checks passed, and the record
check wrote each configuration's 16 figures to runs/signoff.csv. The routed
DEF was the same byte for byte when the layout was built again at four
threads (sha256 48887291...).

::

  SIGNOFF PASS kloof_kvp_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kloof_kvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: signoff-11.png
   :alt: Release 3.0's routed layout with only the SRAMs, the spare cells and
         the clock nets drawn: the spare shares in the band beside the check
         units, the engine, ring and stash clusters and the keep-out
   :width: 480

===================================  =====================================  =====================================
Figure (sign-off)                    1.5 GHz (kloof_kvp_1g5)                1.35 GHz (kloof_kvp)
===================================  =====================================  =====================================
Setup at SS                          +66.4 ps, lane 2's fault counter       +107.8 ps, ``mnt_cmd_data[63]`` into
                                                                            its landing register
Hold at FF                           +8.4 ps, lane 2 way 0's SRAM address   +8.4 ps, the same
Port skew, ``clk``, SS / TT / FF     8.5 / 9.8 / 10.4 ps of 33.3            the same, of 37.0
Clock skew                           23.0 ps                                23.0 ps
Clock slew at TT                     23.2 ps of 60                          23.2 ps
Static IR drop, VDD and VSS          2.59%, 2.57%                           2.41%, 2.39%
Power at TT on the workload          204.9 mW                               191.8 mW
Synthesized and placed cells         45,728 and 59,916                      the same
Coverage, lines and branches         99.7%, 99.0%                           99.7%, 99.0%
Mutants, all and control             30 of 30, 19 of 20                     30 of 30, 19 of 20
DRC                                  0 judged markers in 105 windows        0 judged markers in 105 windows
===================================  =====================================  =====================================

The hold slack of +8.4 ps at FF is into an SRAM address pin and rests on the
SRAM's typical-only view. The 1.5 GHz grade's worst setup path is the increment of
lane 2's fault counter (count 12), bit 0 to bit 28; the 1.35 GHz grade's is
a maintenance input's port budget. The one control mutant that survives is
release 2.x's (``rtl/kloof_engine.sv`` line 563).

The n+2 transport from the west strip to lane 2's way-1 channel, the
pre-read path that the plan held most at risk (DR-25), ends at that way's
``address`` and ``chip_enable`` registers with at least +181.9 ps of setup
slack at SS at 1.5 GHz (sign-off's slack by endpoint), so the address
register stays where it was.

The project's own checks and their bad inputs passed on the same layout
(``make checks test-checks check-floorplan test-check-floorplan
report-spares compare-abstract test-compare-abstract``): 6,946 hold cells
(477.1 um2), 5.26% SLVT, every region's routed density under its limit (the
west strip at 73.6% of 75%), and the abstract equal in size, pins and pin
shapes to release 2.1's, built from release 2.1's commit.
