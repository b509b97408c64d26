First whole sign-off
====================

Run signoff-1 is ``signoff run signoff/kloof_kvp.toml`` on the ECO stage's
layout of the complete design (LANES = 4), both modes, at SS, TT and FF. It
took 15.6 minutes on 8 cores and ended SIGNOFF FAIL: 19 checks passed, 10
failed, 5 had nothing to judge.

.. code-block:: text

   PASS  slack        36 of 36 items passed      setup_slack_ns=0.021 hold_slack_ns=0.008
   PASS  clocks, sdc, constrained, exceptions, electrical, corners
   PASS  placement, macros, grid, routing, lvs, size, design, bench, coverage, mutants, goals
   ERROR gatesim, equiv, rtl, structure, crossings, power, ir
         final.v:158102: Cannot add cell `\clkbuf_macro_0' because a signal
         with the same name was already created
   FAIL  parasitics   16 of 57663 loaded nets have no or partial parasitics: clkbuf_macro_0 ...
   FAIL  drc          624 of rule M4.S.2 (40 nm M4 spacing) at (159.99, 105.47) and 621 more
   ERROR record       no runs/signoff.csv yet

Seven checks could not read the final netlist. The clock stage hung each SRAM's
clock pin on its own buffer and named the buffer and its output net alike, so
the written netlist has a wire and a cell of one name. The same 16 nets are the
ones without parasitics. The clock script now names the nets clk_macro_N; the
layout has not been rebuilt and signed off again since.

The M4 spacing markers sit beside the north-row SRAM pins and were seen on the
88 windows that the deck samples. Their cause is not found yet.

Timing passed in every mode and corner, at 21 ps of setup and 8 ps of hold
slack; the SRAM paths rest on the typical-only SRAM view and are estimates.
