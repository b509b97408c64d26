Signed-off run
==============

Run signoff-3 is ``signoff run signoff/kloof_kvp.toml --record -j 8`` on the
tree of commit 77f1d42 with signoff/pending emptied, which the commit that
records it also lands. The layout is the one of run signoff-2 (DEF sha256
e8725d44..., GDS sha256 7111a937...), since nothing below synthesis changed.
The bench had gained run ``test=model`` and the corrected commit sweeps. It
took 16.7 minutes on 8 cores and ended SIGNOFF PASS, with 28 checks passed
and 6 not applicable.

.. code-block:: text

   PASS  slack        36 of 36 items passed     setup +11.3 ps func/SS, hold +7.1 ps func/FF, setup +4.43 ns shift/SS
   PASS  clocks       16 of 16 items passed     skew 42 ps, latency 340 ps at SS, port skew 14.8 ps (at most 37)
   PASS  gatesim      24 of 24 items passed     12 runs on the synthesized and the final netlist
   PASS  equiv, rtl   13349 of 13349 registers, 187 of 187 outputs, 2224 of 2224 macro inputs proved
   PASS  structure, crossings, electrical, sdc, constrained, exceptions, corners, parasitics
   PASS  power        157.1 mW on test=workload at TT
   PASS  ir           VDD 2.703 %, VSS 2.9291 % (at most 3)
   PASS  routing, drc, lvs, placement, macros, grid, size, design, bench, coverage, mutants, goals
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kloof_kvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check has nothing to compare on the run that writes the file. Later
runs compare their main figures with runs/signoff.csv within 2%. A whole run
with the release bars (``--release``) on the tree of commit 1d460a7, the same
layout, ended SIGNOFF PASS with 29 checks passed, record among them.

.. list-table:: Figures against run signoff-2
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - Setup slack, func at SS
     - 11.3 ps
     - 11.3 ps
   * - Hold slack, func at FF
     - 7.1 ps
     - 7.1 ps
   * - Bench runs
     - 11
     - 12
   * - Lines and branches covered
     - 99.7%, 99.0%
     - 99.7%, 99.0%
   * - Verdict
     - FAIL on stale pending rows and one unread input
     - PASS

The not-applicable checks are frozen (no ECO yet), antenna (the kit has no
antenna rules), rebuilt (no committed view is compared), levels (no hardened
block inside) and faults (no project fault is listed). The DRC deck ran on 88
of the die's 437 windows, and the SRAM figures rest on its typical-only view.
