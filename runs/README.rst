Runs
====

One row for each run that decided something. Synthesis times with its own
estimate of the layout at the slow corner, so its slack is an estimate and it
does not time hold. Areas include the SRAMs (1,375.9 um2 each), which have a
typical view only, so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - LANES
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - synthesis
     - 4
     - 40,214
     - -15 (estimate)
     - not given
     - not timed
     - n/a
     - n/a
     - 28,524.2
     - `First synthesis and lane count`_
   * - synth-1-lanes3
     - synthesis
     - 3
     - 33,224
     - -11 (estimate)
     - not given
     - not timed
     - n/a
     - n/a
     - 21,903.0
     - `First synthesis and lane count`_
   * - synth-1-lanes5
     - synthesis
     - 5
     - 47,478
     - -17 (estimate)
     - not given
     - not timed
     - n/a
     - n/a
     - 35,164.4
     - `First synthesis and lane count`_
   * - place-1
     - placement
     - 4
     - 45,010
     - 0.0
     - 0.0
     - not timed
     - not routed
     - not routed
     - 7,921 cells, 41,138 die
     - `Placement at 740.7 ps`_
   * - signoff-1
     - ECO, whole sign-off
     - 4
     - 40,198 synthesized
     - 21 (sign-off)
     - 0.0
     - 8 ps
     - 0 (routed)
     - 624 M4.S.2
     - 8,726 cells, 41,138 die
     - `First whole sign-off`_
   * - signoff-2
     - ECO, whole sign-off
     - 4
     - 40,198 synthesized, 57,663 placed
     - 11.3 (sign-off)
     - 0.0
     - 7.1 ps
     - 0 (routed)
     - 0
     - 8,873 cells, 41,138 die
     - `Second whole sign-off`_
   * - signoff-3
     - ECO, whole sign-off, recorded
     - 4
     - 40,198 synthesized, 57,663 placed
     - 11.3 (sign-off)
     - 0.0
     - 7.1 ps
     - 0 (routed)
     - 0
     - 8,873 cells, 41,138 die
     - `Signed-off run`_
   * - signoff-4
     - ECO, whole sign-off, recorded
     - 4
     - 40,198 synthesized, 52,853 placed
     - 11.4 (sign-off)
     - 0.0
     - 7.8 ps
     - 0 (routed)
     - 0
     - 8,585 cells, 41,138 die
     - `Scan chains by clock leaf`_
   * - synth-2
     - synthesis
     - 5
     - 47,252
     - +21.4 (ideal clocks)
     - 0.0
     - not timed
     - n/a
     - n/a
     - 35,157.8
     - `Five-lane synthesis`_
   * - place-2
     - placement
     - 5
     - 47,478 synthesized
     - 0.0
     - 0.0
     - not timed
     - 276 edges (global route alone)
     - not routed
     - 50,351 die
     - `Five-lane floorplan and placement`_
   * - route-1
     - routing
     - 5
     - 47,252 synthesized
     - +33.8 (routed)
     - 0.0
     - +1.2 ps at FF
     - 199 edges
     - 2,072 V6 (supply)
     - 50,362 die
     - `First five-lane routes`_
   * - route-2
     - global route
     - 5
     - 47,252 synthesized
     - -31.0
     - -31.0
     - +10.1 ps at FF
     - not reported
     - not routed
     - 50,362 die
     - `First five-lane routes`_
   * - route-3
     - global route
     - 5
     - 47,252 synthesized
     - -15.9
     - -15.9
     - +10.1 ps at FF
     - not reported
     - not routed
     - 50,362 die
     - `First five-lane routes`_
   * - route-4
     - ECO
     - 5
     - 47,310 synthesized, 61,623 placed
     - +50.0
     - 0.0
     - +12.6 ps at FF
     - 161 edges
     - 0
     - 10,058 cells, 50,362 die
     - `First five-lane routes`_
   * - signoff-5
     - ECO, whole sign-off, recorded
     - 5
     - 47,310 synthesized, 61,623 placed
     - 54.6 (sign-off)
     - 0.0
     - 11.9 ps
     - 0 (routed)
     - 0
     - 10,058 cells, 50,362 die
     - `First five-lane sign-off`_
   * - signoff-6
     - ECO, whole sign-off, recorded
     - 5
     - 47,207 synthesized, 60,202 placed
     - 54.1 (sign-off)
     - 0.0
     - 9.2 ps
     - 0 (routed)
     - 0
     - 9,989 cells, 50,340 die
     - `Sign-off of the frozen five-lane RTL`_
   * - hold-1
     - ECO, hold cells by class
     - 5
     - 61,296 placed (SRAM clock trial)
     - +23.6 (flow, trial)
     - 0.0
     - +13.2 ps at FF (flow, trial)
     - not reported
     - 0
     - 7,043 hold cells (trial)
     - `Hold cells by class`_
   * - release-1
     - make signoff from a clean clone, release bars
     - 5
     - 47,207 synthesized, 60,202 placed
     - 54.1 (sign-off)
     - 0.0
     - 9.2 ps
     - 0 (routed)
     - 0
     - 9,989 cells, 50,340 die
     - `Release 1.0`_
   * - release-2
     - make signoff from a clean clone, release bars
     - 5
     - 47,207 synthesized, 60,202 placed
     - 54.1 (sign-off)
     - 0.0
     - 9.2 ps
     - 0 (routed)
     - 0
     - 9,989 cells, 50,340 die
     - `Release 1.0, final run`_
   * - eco-1
     - zero-length ECO stage on release 1.0's routed database
     - 5
     - 47,283 synthesized (patched RTL), 60,283 placed
     - +19.6 (flow)
     - 0.0
     - +10.8 ps at FF (flow)
     - 0 (routed)
     - 0
     - 81 cells added, 50,340 die
     - `Zero-length ECO stage`_
   * - signoff-7
     - release 1.1, whole sign-off, recorded
     - 5
     - 47,263 synthesized, 60,283 placed
     - 34.6 (sign-off)
     - 0.0
     - 8.8 ps
     - 0 (routed)
     - 0
     - 9,999 cells, 50,340 die
     - `Sign-off of release 1.1`_
   * - release-3
     - make signoff from a clean clone, release bars, releases 1.0 and 1.1
     - 5
     - 47,263 synthesized, 60,283 placed (release 1.1)
     - 34.6 (sign-off)
     - 0.0
     - 8.8 ps
     - 0 (routed)
     - 0
     - 9,999 cells, 50,340 die
     - `Release 1.1`_
   * - drc-1
     - four further DRC draws on the release 1.1 layout
     - 5
     - 60,283 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 249 windows of 525 judged
     - `DRC draws of release 1.1`_

   * - spares-1
     - full flow with spare cells, three layouts
     - 5
     - 47,857 synthesized, 62,551 placed (layout C)
     - +49.0 (flow)
     - 0.0
     - +13.3 ps at FF (flow)
     - 0 (routed)
     - 0
     - 1,156 spare and tie cells, 50,340 die
     - `Spare cells in the layout`_
   * - bench-1
     - release 2.0's bench, both mutant draws, hand-planted mutants
     - 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench of release 2.0`_
   * - signoff-8
     - release 2.0, whole sign-off, recorded
     - 5
     - 47,857 synthesized, 62,551 placed
     - 59.7 (sign-off)
     - 0.0
     - 11.3 ps
     - 0 (routed)
     - 0
     - 10,192 cells, 50,340 die
     - `Sign-off of release 2.0`_
   * - release-4
     - make signoff from a clean clone, release bars, release 2.0
     - 5
     - 47,857 synthesized, 62,551 placed
     - 59.7 (sign-off)
     - 0.0
     - 11.3 ps
     - 0 (routed)
     - 0
     - 10,192 cells, 50,340 die
     - `Release 2.0`_
   * - drc-2
     - four further DRC draws on the release 2.0 layout
     - 5
     - 62,551 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 246 windows of 525 judged
     - `DRC draws of release 2.0`_
   * - clock-1
     - traces of release 2.0's port skew and hold cells, with flow trials
       from its floorplan
     - 5
     - 61,126 to 63,459 placed
     - +39.0 to +60.7 (flow)
     - 0.0
     - 10.0 to 13.8 ps (flow)
     - 0 (routed)
     - not run
     - n/a
     - `Late half of the clock tree`_
   * - views-1
     - views against sign-off's extraction, release 2.0
     - 5
     - 62,551 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Views against the sign-off extraction`_
   * - bench-2
     - release 2.1's bench on the patched RTL and on release 2.0's
     - 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Release 2.1 bench`_
   * - eco-2
     - release 2.1's metal-only stage on release 2.0's routed DEF
     - 5
     - 62,551 placed, 40 spares used
     - -332.6 (trial 1), +49.0 (flow)
     - 0.0
     - 13.3 ps (flow)
     - 0 (routed)
     - 0
     - 10,192 cells, 50,340 die
     - `Zero-access fix in metal`_
   * - signoff-9
     - release 2.1, whole sign-off, recorded
     - 5
     - 47,223 synthesized, 62,551 placed
     - 59.8 (sign-off)
     - 0.0
     - 11.3 ps
     - 0 (routed)
     - 0
     - 10,192 cells, 50,340 die
     - `Sign-off of release 2.1`_
   * - release-5
     - make signoff from a clean clone, release bars, release 2.0 and 2.1
     - 5
     - 47,223 synthesized, 62,551 placed
     - 59.8 (sign-off)
     - 0.0
     - 11.3 ps
     - 0 (routed)
     - 0
     - 10,192 cells, 50,340 die
     - `Release 2.1`_
   * - drc-3
     - four further DRC draws on the release 2.1 layout
     - 5
     - 62,551 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 239 windows of 525 judged
     - `DRC draws of release 2.1`_
   * - place-3
     - four trial placements at 666.7 ps
     - 5
     - 45,748 synthesized (t2)
     - +51.7 (placed, ideal clocks)
     - 0.0
     - not timed
     - not routed
     - not routed
     - 37,421 placed (t2)
     - `Trial placements at 666.7 ps`_
   * - signoff-10
     - first whole sign-off at 1.5 GHz, trial layout t3
     - 5
     - 45,802 synthesized, 59,232 placed
     - +53.3 (sign-off)
     - 0.0
     - 11.7 ps
     - 0 (routed)
     - 0
     - 9,765 cells, 50,340 die
     - `First sign-off at 1.5 GHz`_
   * - spares-2
     - spare shares beside the check units, three layouts
     - 5
     - 59,556 placed (kept layout)
     - +33.2 (flow)
     - 0.0
     - +11.0 ps at FF (flow)
     - 0 (routed)
     - 0
     - 870 spare cells, 50,340 die
     - `Spare shares beside the check units`_
   * - scan-1
     - two ring_clk scan chains
     - 5
     - 59,951 placed (before)
     - +15.6 (flow)
     - 0.0
     - +12.0 ps at FF (flow)
     - 0 (routed)
     - 0
     - 50,340 die
     - `Two ring scan chains`_
   * - clock-2
     - SRAM clocks off the port branches, three layouts
     - 5
     - 59,341 placed (kept layout)
     - +51.6 (flow)
     - 0.0
     - +12.5 ps at FF (flow)
     - 0 (routed)
     - not run
     - 6,877 hold cells, 50,340 die
     - `SRAM clocks off the port branches`_
   * - views-2
     - views at two grades against sign-off's extraction
     - 5
     - trial layout t2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Views at two grades against the sign-off extraction`_
   * - signoff-11
     - release 3.0, whole sign-off at both grades, recorded
     - 5
     - 45,728 synthesized, 59,916 placed
     - +66.4 (1.5 GHz), +107.8 (1.35 GHz)
     - 0.0
     - 8.4 ps
     - 0 (routed)
     - 0
     - 9,806 cells, 50,340 die
     - `Sign-off of release 3.0 at both grades`_
   * - release-6
     - make signoff from a clean clone, release bars, both grades
     - 5
     - 45,728 synthesized, 59,916 placed
     - +66.4 (1.5 GHz), +107.8 (1.35 GHz)
     - 0.0
     - 8.4 ps
     - 0 (routed)
     - 0
     - 9,806 cells, 50,340 die
     - `Release 3.0`_
   * - drc-4
     - four further DRC draws on the release 3.0 layout
     - 5
     - 59,916 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 246 windows of 525 judged
     - `DRC draws of release 3.0`_
   * - synth-3
     - synthesis
     - 4
     - 38,716
     - -2.0 (ideal clocks)
     - -2.0
     - not timed
     - n/a
     - n/a
     - 28,302.0
     - `Four-lane synthesis`_
   * - place-4
     - trial placement at 666.7 ps, taken on to the routed layout
     - 4
     - 38,716 synthesized
     - +59.0 (placed, ideal clocks)
     - 0.0
     - +11.0 ps at FF (flow, after the ECO)
     - 357 tracks on 341 edges, all with free tracks
     - 0 (router)
     - 7,823 placed, 40,669 die
     - `Four-lane floorplan and trial placement`_
   * - bench-3
     - one bench for both blocks, against release 3.0's bench
     - 4 and 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench of release 4.0`_
   * - signoff-12
     - derivative, whole sign-off at both grades, recorded
     - 4
     - 38,700 synthesized, 51,423 placed
     - +54.6 (1.5 GHz), +95.3 (1.35 GHz)
     - 0.0
     - 7.5 ps
     - 0 (routed)
     - 0
     - 8,398 cells, 40,669 die
     - `First sign-off of the four-lane derivative`_
   * - drc-5
     - four further DRC draws on the derivative's layout
     - 4
     - 51,423 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 201 windows of 437 judged
     - `DRC draws of the four-lane derivative`_
   * - release-7
     - make signoff from a clean clone, release bars, both blocks at both
       grades
     - 5 and 4
     - 45,728 and 38,700 synthesized, 59,916 and 51,423 placed
     - five lanes +66.4 (1.5 GHz), +107.8 (1.35 GHz); four lanes +54.6,
       +95.3
     - 0.0
     - 8.4 ps and 7.5 ps
     - 0 (routed)
     - 0
     - 9,806 and 8,398 cells, 50,340 and 40,669 die
     - `Release 4.0`_
   * - power-1
     - power breakdown of run release-7, both blocks at both grades:
       power_mw 204.9, 191.8, 165.2 and 154.8 mW, of which logic 51.4,
       46.4, 42.4 and 38.4 mW
     - 5 and 4
     - 59,916 and 51,423 placed (run release-7)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Power breakdown of releases 3.0 and 4.0`_
   * - bench-4
     - a check-unit mutant on a copy of rtl/, caught only by the bounds case
       of ``test=table``
     - 5 and 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Mutant of the bounds case`_
   * - spares-3
     - the derivative's ECO and spare leaf rules on both blocks, through the
       timing ECO
     - 5 and 4
     - 59,929 and 51,423 placed
     - five lanes +51.9 (flow), four lanes +48.3 (flow)
     - 0.0
     - +11.9 ps and +11.0 ps at FF (flow)
     - 0 (routed)
     - 0
     - 6,980 and 6,400 hold cells
     - `The derivative's layout rules on the five-lane block`_
   * - signoff-13
     - release 5.0's layouts of both blocks and ``make signoff`` with
       ``--record``: SIGNOFF PASS at all four configurations without the
       release bars, the SRAM arrival item of the clock check open
     - 5 and 4
     - 45,379 and 38,798 synthesized, 61,779 and 52,458 placed
     - five lanes +63.8 (1.5 GHz), +104.5 (1.35 GHz); four lanes
       +52.2, +95.0
     - 0.0
     - +12.1 ps and +13.1 ps at FF
     - 0 (routed)
     - 0
     - 8,962 and 6,543 hold cells, 50,340 and 40,669 die
     - `Release 5.0's first full pass`_
   * - power-2
     - power breakdown of run signoff-13: power_mw 149.1, 141.8, 121.1
       and 115.1 mW, of which logic 45.0, 40.6, 37.6 and 34.0 mW
     - 5 and 4
     - 61,779 and 52,458 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Power breakdown of release 5.0`_
   * - clock-3
     - SRAM clocks hung by target arrival (``SRAM_CLOCK_TARGETS=1``) on run
       signoff-13's placement: 4 and 2 SRAMs beyond 5 ps, from 20 and 16
     - 5 and 4
     - signoff-13's placement
     - +49.1 and +49.4 (flow)
     - 0.0
     - +13.2 and +10.7 ps at FF (flow)
     - 0 (routed)
     - not run
     - 9,841 and 7,266 hold cells
     - `SRAM clocks hung by target arrival`_
   * - drc-6
     - four further DRC draws on each of release 5.0's layouts, no judged
       marker; 228 of 525 and 194 of 437 windows judged with signoff-13's
     - 5 and 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `DRC draws of release 5.0`_
   * - release-8
     - make signoff from a clean clone of 89550d8, release bars, both blocks
       at both grades: SIGNOFF PASS at all four, the own SRAM arrival item
       failing under the release bars
     - 5 and 4
     - 45,379 and 38,798 synthesized, 61,779 and 52,458 placed
     - five lanes +63.8 (1.5 GHz), +104.5 (1.35 GHz); four lanes +52.2,
       +95.0
     - 0.0
     - +12.1 ps and +13.1 ps
     - 0 (routed)
     - 0
     - 50,340 and 40,669 die
     - `Release run of release 5.0`_
   * - bench-5
     - commit status case added to the core reset run: fails on the RTL
       before the handshake mend, passes after it, both blocks, both grades
     - 5 and 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Commit status across a core reset`_
   * - signoff-14
     - both blocks laid out again from the mended handshake and signed off
       with ``--record``: SIGNOFF PASS at all four configurations without
       the release bars, after the flow's port buffer repair on the
       derivative; the SRAM arrival item of the clock check open
     - 5 and 4
     - 45,524 and 38,843 synthesized, 61,630 and 52,923 placed
     - five lanes +51.6 (1.5 GHz), +90.1 (1.35 GHz); four lanes
       +58.9, +108.1
     - 0.0
     - +9.8 ps and +8.8 ps at FF
     - 0 (routed)
     - 0
     - 8,966 and 7,488 hold cells, 50,340 and 40,669 die
     - `Layouts from the mended handshake`_
   * - release-9
     - make signoff from a clean clone of 869d633, release bars, both
       blocks at both grades: SIGNOFF PASS at all four with the release bars, the own SRAM arrival item
       failing under them
     - 5 and 4
     - 45,524 and 38,843 synthesized, 61,630 and 52,923 placed
     - five lanes +51.6 (1.5 GHz), +90.1 (1.35 GHz); four lanes +58.9,
       +108.1
     - 0.0
     - +9.8 ps and +8.8 ps
     - 0 (routed)
     - 0
     - 50,340 and 40,669 die
     - `Release run of release 5.0 with the mended handshake`_

RTL freeze
----------

The four-lane RTL was frozen at commit 6ffe5ac, on the figures of run
signoff-2, with a die of 222.102 x 185.22 um (41,137.7 um2) from the
utilization rule.

Releases 1.0 and 1.1 froze the five-lane RTL at commit ed4af61, on the
figures of runs signoff-6, release-1 and release-2: the bench passes on the
RTL and on both netlists, coverage is 99.7% of lines and 99.0% of branches,
the mutants check catches 30 of 30 drawn mutants and 19 of 20 in control
logic, and the layout meets timing in both modes. The utilization rule gives
that netlist a die of 245.646 x 204.930 um (50,340.2 um2), which later
releases keep. Release 1.1 left rtl/ as frozen and changed a copy by a patch
(runs eco-1, signoff-7 and release-3).

Release 2.0's RTL is frozen at commit 0569c8b, which took the zero-length
rule into rtl/kloof_lane.sv, on the figures of runs bench-1, signoff-8 and
release-4: the same coverage, 30 of 30 and 19 of 20 mutants in both draws,
and the layout meets timing in both modes. Later RTL changes need a reason
from a report, a review or a failing test.

Release 2.1 leaves rtl/ as frozen at commit 0569c8b and changes a copy by a
patch (eco/zero_access_rtl.patch), on the figures of runs bench-2, eco-2,
signoff-9 and release-5.

Release 5.0's RTL was frozen at commit e0c6ae5, after its first full pass at
both grades of both blocks (run signoff-13): the bench passes on the RTL and
on both netlists at all four configurations, coverage is 99.7% of lines and
95.6% of branches, the mutants check catches 29 of 30 and 20 of 20 at both
blocks, and both layouts meet timing in both modes at both grades. Commit
3e1f836 changed the handshake after a failing test (run bench-5), and run
signoff-14 gave the same coverage and mutant figures on it.

Release 3.0's RTL is frozen at commit 8d50003, after the first full pass at
1.5 GHz (run signoff-10, on a trial that differs only in how the counters
add) and on the figures of run signoff-11: the bench passes on the RTL and on
both netlists at both grades, coverage is 99.7% of lines and 99.0% of
branches, the mutants check catches 30 of 30 and 19 of 20, and the layout
meets timing in both modes at both grades.

.. _First synthesis and lane count: synth-1.rst

.. _Placement at 740.7 ps: place-1.rst

.. _First whole sign-off: signoff-1.rst

.. _Second whole sign-off: signoff-2.rst

.. _Signed-off run: signoff-3.rst

.. _Scan chains by clock leaf: signoff-4.rst

.. _Five-lane synthesis: synth-2.rst

.. _Five-lane floorplan and placement: place-2.rst

.. _First five-lane routes: route-1.rst

.. _First five-lane sign-off: signoff-5.rst

.. _Sign-off of the frozen five-lane RTL: signoff-6.rst

.. _Hold cells by class: hold-1.rst

.. _Release 1.0: release-1.rst

.. _Release 1.0, final run: release-2.rst

.. _Zero-length ECO stage: eco-1.rst

.. _Sign-off of release 1.1: signoff-7.rst

.. _Release 1.1: release-3.rst

.. _DRC draws of release 1.1: drc-1.rst

.. _Spare cells in the layout: spares-1.rst

.. _Bench of release 2.0: bench-1.rst

.. _Sign-off of release 2.0: signoff-8.rst

.. _Release 2.0: release-4.rst

.. _DRC draws of release 2.0: drc-2.rst

.. _Late half of the clock tree: clock-1.rst

.. _Views against the sign-off extraction: views-1.rst

.. _Release 2.1 bench: bench-2.rst

.. _Zero-access fix in metal: eco-2.rst

.. _Sign-off of release 2.1: signoff-9.rst

.. _Release 2.1: release-5.rst

.. _DRC draws of release 2.1: drc-3.rst

.. _Trial placements at 666.7 ps: place-3.rst

.. _First sign-off at 1.5 GHz: signoff-10.rst

.. _Spare shares beside the check units: spares-2.rst

.. _Two ring scan chains: scan-1.rst

.. _SRAM clocks off the port branches: clock-2.rst

.. _Views at two grades against the sign-off extraction: views-2.rst

.. _Sign-off of release 3.0 at both grades: signoff-11.rst

.. _DRC draws of release 3.0: drc-4.rst

.. _Release 3.0: release-6.rst

.. _Four-lane synthesis: synth-3.rst

.. _Four-lane floorplan and trial placement: place-4.rst

.. _Bench of release 4.0: bench-3.rst

.. _First sign-off of the four-lane derivative: signoff-12.rst

.. _DRC draws of the four-lane derivative: drc-5.rst

.. _Release 4.0: release-7.rst

.. _Power breakdown of releases 3.0 and 4.0: power-1.rst

.. _Mutant of the bounds case: bench-4.rst

.. _The derivative's layout rules on the five-lane block: spares-3.rst

.. _Release 5.0's first full pass: signoff-13.rst

.. _Power breakdown of release 5.0: power-2.rst

.. _SRAM clocks hung by target arrival: clock-3.rst

.. _DRC draws of release 5.0: drc-6.rst

.. _Release run of release 5.0: release-8.rst

.. _Commit status across a core reset: bench-5.rst

.. _Layouts from the mended handshake: signoff-14.rst

.. _Release run of release 5.0 with the mended handshake: release-9.rst
