Four-lane synthesis
===================

Run synth-3 is ``make BLOCK=kloof_kvp4 synth``, the first synthesis of the
four-lane derivative, on the RTL and constraints of commit bf297d1. The
wrapper ``kloof_kvp4`` builds the unchanged core at ``LANES = 4``.
Synthesis reads the 1.5 GHz functional constraints (666.7 ps) and the SS LVT
libraries, as for release 3.0.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Lanes
     - Cells
     - Registers
     - Total area (um2)
     - SRAM area (um2)
   * - synth-3
     - 4
     - 38,716
     - 12,917
     - 28,302.0
     - 22,015.1
   * - Release 3.0 RTL, t2 of run place-3
     - 5
     - 45,748
     - 15,111
     - 34,897.6
     - 27,518.8

Cells include the SRAMs. The count is 0.6% above the plan's estimate of
about 38,500 cells (release 3.0's netlist less one lane) and about half the
ceiling of 78,000, so the derivative needs no change of size.

Against release 3.0's netlist the derivative keeps 84.6% of the cells and
85.5% of the registers, more than four fifths, because the engine, the ring
node, the stash and the crossings do not shrink with the lane count. Taking
the SRAMs out, the logic is 6,286.9 um2 against 7,378.8 um2, which puts one
lane at about 1,090 um2 and the shared units at about 1,920 um2. The t2
figures come from run place-3's synthesis, not from a rebuild beside
synth-3, so this split is an estimate.

The worst slack with ideal clocks, wires by fan-out and no repair is
-2.0 ps, on bit 31 of the increment of counter 6 (successes of lane 2), a
chain of 14 gates from bit 0. Placement repair covers that, and the trial
placement (run place-4) left +59.0 ps, so the RTL was not changed.

The netlist's standard-cell area with every flop counted at its scan twin's
size is 7,228.6 um2 (floorplan log of run place-4), which sets the outline
(specification, Outline of the derivative).

This run made the netlist and its synthesis reports only. The bench,
equivalence and sign-off's early checks were not run on it here. The RTL
did not change afterwards, and the netlist that run signoff-12 signed off
has the same cells (38,700 in sign-off's count, which leaves the 16 SRAMs
out).
