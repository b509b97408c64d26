Second whole sign-off
=====================

Run signoff-2 is ``signoff run signoff/kloof_kvp.toml -j 8`` on the ECO
stage's layout built from commit ff330e4 (DEF sha256 e8725d44...). It is the
first whole run in which every check read the final netlist, after the clock
stage stopped giving the SRAM clock buffers and their nets the same names. It
took 15.5 minutes on 8 cores and ended SIGNOFF FAIL, with 21 checks passed and
5 not applicable.

.. image:: signoff-2.png
   :alt: Routed layout with the clock nets drawn: eight SRAM pairs in two rows,
         the band between them, the west strip and the north-east keep-out

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS   0.011266 ns, lane_req_valid[0] to g_rep[0].u_lane.u_request_gate.u_icg/ENA
         hold/func/FF    0.007067 ns, g_rep[3].u_way0.write_data[72]$_DFF_P_/QN to g_rep[3].u_way0.u_bank0.u_macro/wd_in[72]
         setup/shift/SS  4.4295 ns
   PASS  clocks       16 of 16 items passed     skew 42 ps, latency 340 ps at SS, clock slew 28.4 ps
   PASS  routing      0 of 61440 signal nets open, 0 violations, 0 shorts, 0 nets above M7
   PASS  drc          ran 258 rules on 88 of 437 windows, 0 markers beyond a stock block's
   PASS  lvs, placement, macros, grid, parasitics, electrical, corners, sdc, constrained, exceptions
   FAIL  equiv, rtl   13349 of 13349 registers proved; only the stale pending row failed
   FAIL  gatesim      22 runs pass on both netlists; only the stale pending row failed
   FAIL  crossings    1030 crossings, all listed; only the stale pending row failed
   FAIL  power        157.1 mW on test=workload at TT; only the stale pending row failed
   FAIL  ir           VDD 2.70 %, VSS 2.93 % (at most 3); only the stale pending row failed
   OPEN  structure    unread_input: mnt_cmd_data[75]
   OPEN  record       no runs/signoff.csv yet

Every check that failed did so only on a pending row that the first run had
left for the name clash, and that row must go once nothing fails under it.
Those rows were removed.

The one real finding is the unread command bit 75. The interface states that
an insert always stores the valid bit set and that an invalidate compares only
index and generation, so the bit has no reader by design. It is now listed
under ``[[allow]]`` with that reason.

Margins are thin in three places. Setup at SS is 11 ps, on the lane's request
valid into its clock gate enable. Hold at FF is 7 ps, on the write data into
an SRAM. The static drop on VSS is 2.93% against 3%, spread evenly at 15 to
20 mV over the core, so it comes from the path down from M7 rather than from
any one region.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup slack, func at SS
     - 21 ps
     - 11.3 ps
   * - Hold slack, func at FF
     - 8 ps
     - 7.1 ps
   * - DRC markers judged
     - 624 (M4.S.2)
     - 0
   * - Power at TT on the workload
     - not read
     - 157.1 mW
   * - Static drop, worst rail
     - not read
     - 2.93% (VSS)

Left unchecked: the deck ran on 88 of the die's 437 windows, and the SRAM
paths and power rest on the typical-only SRAM view, so their figures are
estimates.
