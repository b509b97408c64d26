First sign-off of the four-lane derivative
==========================================

Run signoff-12 ran the sign-off command with ``-j 8 --record`` on both
configurations of ``kloof_kvp4``, one after the other, on the layout that the
committed flow builds (runs synth-3 and place-4, routed DEF sha256
79296082...): signoff/kloof_kvp4_1g5.toml in 14 minutes and
signoff/kloof_kvp4.toml in 17 minutes. Both ended SIGNOFF PASS with 28
checks passed, and the record check wrote each configuration's 16 figures to
runs/signoff.csv. This is the derivative's first full pass at both grades.

::

  SIGNOFF PASS kloof_kvp4_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kloof_kvp4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: signoff-12.png
   :alt: The derivative's routed layout with only the SRAMs, the spare cells
         and the clock nets drawn: two tiers of four SRAM pairs, the spare
         shares in the band and the east area beside the check units, the
         engine, ring and stash clusters in the east area, two clusters in
         the west strip and the north-east keep-out
   :width: 480

The picture draws the routed layout with only the SRAMs, the spares and the
clock nets, as release 3.0's picture does (``LAYOUT_SPARES=1 make -o
build/kloof_kvp4/pnr/6_eco.def BLOCK=kloof_kvp4 picture
PICTURE_DEF=build/kloof_kvp4/pnr/6_eco.def PICTURE_NETS=clock``).

Figures
-------

Release 3.0's figures are those of run signoff-11. Hold cells and the SLVT
share come from our own checks on each layout.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``kloof_kvp4_1g5``
     - ``kloof_kvp4``
     - Release 3.0, 1.5 GHz
     - Release 3.0, 1.35 GHz
   * - Setup at SS
     - +54.6 ps
     - +95.3 ps
     - +66.4 ps
     - +107.8 ps
   * - Hold at FF
     - +7.5 ps
     - +7.5 ps
     - +8.4 ps
     - +8.4 ps
   * - Port skew, ``clk``, SS / TT / FF
     - 11.5 / 8.8 / 7.9 ps of 33.3
     - the same, of 37.0
     - 8.5 / 9.8 / 10.4 ps of 33.3
     - the same, of 37.0
   * - Clock skew, latency at SS
     - 23.8 ps, 310.7 ps
     - the same
     - 23.0 ps, 338.3 ps
     - the same
   * - Clock slew at TT
     - 27.4 ps of 60
     - the same
     - 23.2 ps of 60
     - the same
   * - Static IR drop, VDD and VSS
     - 2.31%, 2.47%
     - 2.15%, 2.30%
     - 2.59%, 2.57%
     - 2.41%, 2.39%
   * - Power at TT on the workload
     - 165.2 mW
     - 154.8 mW
     - 204.9 mW
     - 191.8 mW
   * - Synthesized and placed cells
     - 38,700 and 51,423
     - the same
     - 45,728 and 59,916
     - the same
   * - Utilization, cells and SRAMs in the core
     - 77.1%
     - 77.1%
     - 76.3%
     - 76.3%
   * - Checks per 1,000 cycles
     - 3,750
     - 3,750
     - 4,687.5
     - 4,687.5
   * - Coverage, lines and branches
     - 99.7%, 99.0%
     - 99.7%, 99.0%
     - 99.7%, 99.0%
     - 99.7%, 99.0%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - DRC
     - 0 judged markers in 88 windows
     - 0 judged markers in 88 windows
     - 0 judged markers in 105 windows
     - 0 judged markers in 105 windows
   * - Hold cells (own report)
     - 6,400 (421.7 um2)
     - the same layout
     - 6,946 (477.1 um2)
     - the same layout
   * - SLVT share (own check)
     - 7.23%
     - the same layout
     - 5.26%
     - the same layout

At both grades the worst setup path at SS is a lane request input,
``lane_req_data[449]`` into bit 129 of lane 2's request register, against
its 45% input budget. The hold slack of +7.5 ps at FF is into a write data
pin of replica 2's way-1 bank 0 SRAM (``wd_in[89]``) and rests on the SRAM's
typical-only view, as do the power and the IR drop. The worst IR drop points
are SRAM clock buffers at channel ends by the north edge (VDD, 16.2 mV at
1.5 GHz) and the south edge (VSS, 17.3 mV). The one control mutant that
survives is at ``rtl/kloof_engine.sv`` line 711 (``issue`` inverted for
``op_data``), which run bench-3's proof shows gives the same table
operations. Sign-off does not read that proof.

The derivative takes 19% less die area and 19% less power at TT than
release 3.0 at 1.5 GHz, and keeps 11.8 ps less setup slack at SS.

Clock stage change
------------------

The first run of our own checks (``make BLOCK=kloof_kvp4 checks``) on the
layout before this change failed the clock check's SRAM rule:

.. code-block:: text

   FAIL sram-clocks: 4 of 16 SRAM clock pins at fault: clkbuf_macro_0 of u_kvp.g_rep[0].u_way0.u_bank0.u_macro/clk hangs on clknet_leaf_15_clk, which leads to 1 port registers; ...
   CLOCKS FAIL: 1 failures

The port register was a scan chain head. A chain head captures from
``scan_in`` in ``shift``, so it counts as a port register. The clock stage
hung the SRAM clocks first and ordered the chains by clock leaf after, and
that order put a chain head behind the write gate of replica 0's way 0. The
leaf net that feeds that gate (``clknet_leaf_15_clk``), where the buffers of
replica 0's four SRAM clocks already hung, then led to a port register. The
SRAM clock rule had judged that net free of port registers before the head
arrived.

The derivative's clock stage (flow/kloof_kvp4/clock.tcl) now orders the
chains by leaf before it hangs the SRAM clocks, so the rule sees the chain
heads where they finally stand. Replica 0's four SRAM clocks and replica 1's
way-0 pair now get a driver buffer beside their write gate, and the clock
check passes. Release 3.0's clock stage keeps its old order.

=========================================  ======================  ======================
Own check, 1.5 GHz layout                  Before                  After
=========================================  ======================  ======================
SRAM clock pins at fault                   4 of 16                 0 of 16
``clk`` arrival at SS, min/mean/max        314.2/321.5/340.0 ps    307.5/314.0/327.8 ps
``clk`` skew at SS / FF                    25.8 / 30.4 ps          20.3 / 24.8 ps
Standard cells in the routed layout        49,933                  51,423
SLVT share                                 7.54%                   7.23%
=========================================  ======================  ======================

The equivalence target of that first run also ended with an error before
any proof: its reference command set ``LANES`` on the top, and the
derivative's top is the wrapper, which has no such parameter. The reference
now takes the top's parameters from the make settings, as synthesis does,
and the proof passed on the final layout.

Own checks on the final layout
------------------------------

``make BLOCK=kloof_kvp4 checks`` passed on the signed-off layout: the scan
shift through all 16 chains (12,917 flops), the power-up run with no unknown
output after reset, the GDS layer check (619,309 shapes, nothing above M7),
the SLVT share (7.23% of 51,423 cells), the clock trees, equivalence of the
layout's netlist with the RTL, the abstract, and the views of both grades.
The floorplan check and the spare report each gave 0 failed items on the
same DEFs (run place-4 and the specification, Spares and scan of the
derivative).

The cases of these checks (``make BLOCK=kloof_kvp4 test-checks`` with the
floorplan and spare cases) gave 49 verdicts as they must: 47 bad inputs
failed and two inputs at the limits passed. The clock
check's first case could not be made, because it named the five-lane frame
counter, and its second case did not run:

.. code-block:: text

   clock_late_register: the bad copy could not be made
   Error: clock_late_register.tcl, 17 no register frame_cycle\[0\]$_SDFF_PP0_

Commit abf55af takes their register and SRAM from the make settings
(``u_kvp.frame_cycle[0]`` and replica 1's way-0 bank 0, whose write gate's
net leads to port registers). Run again with ``make test-check-clocks`` on
both blocks, both cases fail as they must:

.. code-block:: text

   clock_late_register: fails as it must: FAIL clk/slow/latency: largest latency 1234.3 ps at u_kvp.frame_cycle[0]$_SDFF_PP0_/CLK, limit 666.7 ps
   clock_sram_on_port_branch: fails as it must: FAIL sram-clocks: 1 of 16 SRAM clock pins at fault: clkbuf_macro_4 of u_kvp.g_rep[1].u_way0.u_bank0.u_macro/clk hangs on clknet_leaf_8_clk, which leads to 13 port registers
   clock_late_register: fails as it must: FAIL clk/slow/latency: largest latency 1265.9 ps at frame_cycle[0]$_SDFF_PP0_/CLK, limit 666.7 ps
   clock_sram_on_port_branch: fails as it must: FAIL sram-clocks: 1 of 20 SRAM clock pins at fault: clkbuf_macro_18 of g_rep[4].u_way1.u_bank0.u_macro/clk hangs on clknet_leaf_0_clk, which leads to 853 port registers

The new spare case fails as it must::

  spares_leaf_far: fails as it must: FAIL spares/lane2_check1/leaf-distance: clknet_leaf_134_clk reaches a share flop within 41.4 um, limit 20

Earlier pass with the pin fault
-------------------------------

A whole sign-off of signoff/kloof_kvp4_1g5.toml had run before on the first
layout, whose ``clk``, ``rst_n`` and ``scan_en`` pins stood under SRAMs (run
place-4, Pins of the first placement). It passed every layout and timing
check (setup +54.6 ps at SS, hold +12.7 ps at FF) and ended SIGNOFF FAIL with
24 checks passed. Bench, coverage, mutants and gate-level simulation failed
in ``test=zero_fields``, because the bench's new stash pass was still being
written and placed fewer than the 20 stash entries that it requires at four
lanes (run bench-3). The record check failed because runs/signoff.csv had no
row for the configuration yet:

.. code-block:: text

   fail run/test=zero_fields: %Error: kloof_bench_pkg.sv:364: Assertion failed in kloof_bench_pkg.kloof_bench.fail: [21471130] zero_fields stash pass: fewer than 20 stash placements, or no kick or drain; ...
   error run: runs/signoff.csv has no row for kloof_kvp4_1g5: run once with --record, and commit it
   SIGNOFF FAIL kloof_kvp4_1g5 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: frozen, antenna, rebuilt, levels, faults

That pass judged a layout that was later replaced and a bench that was not
finished, so none of its figures stand.

Not checked
-----------

* The kit has no antenna rules, so the antenna check did not apply, and
  ASAP7 has no LVS deck, so LVS traced the GDS's metal to the cells' pins
  and extracted no device.
* DRC ran on one draw of 88 of the die's 437 windows at each grade. No
  further draws were made in this run.
* The SRAMs have a typical-only view, so every path through an SRAM, the
  power and the IR drop are estimates.
* The views were not compared with sign-off's extraction in this run. Run
  release-7 compared them, to 0.000 ps in every row.
* This run did not rebuild the layout from a clean checkout, and it did not
  rebuild release 3.0's routed DEF. Run release-7 did both, to the same DEFs.
* The west strip stands at 74.6% after routing, 0.4 points under its limit,
  and the first buffer on ``rst_n`` stands 42.4 um east of its pin
  (specification, Four-lane derivative). Neither fails a check.
