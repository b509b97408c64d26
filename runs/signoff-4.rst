Scan chains by clock leaf
=========================

Run signoff-4 is ``signoff run signoff/kloof_kvp.toml --record -j 8`` on the
layout that commit d540d6f builds, in which the clock stage reorders each scan
chain by clock leaf before hold repair. It took about 21 minutes on 8 cores and ended
SIGNOFF PASS, with 28 checks passed and 6 not applicable, and renewed
runs/signoff.csv.

.. image:: signoff-4.png
   :alt: Routed layout with the clock nets drawn

Cause
-----

On the signoff-3 layout about 11,500 of 57,663 cells were hold buffers.
Tracing every chain link of that layout's netlist gave this split:

=====================  =======  ==============
Chain link             Links    With hold cells
=====================  =======  ==============
Within one clock leaf  6,807    0
Across two leaves      5,906    4,085
=====================  =======  ==============

The chains were stitched by place before the clock tree existed, so flops a
few microns apart often sat on different leaves, whose arrivals differ by
more than the clock-to-output delay of the QN-only scan flop at FF. The clock
stage now traces each chain from its scan input and reorders it leaf by leaf,
nearest leaf first and nearest flop first within a leaf. A chain keeps its
flops, its last flop (one that settles after reset) and its synchronizer
pairs, and the chain report is written again. Links across leaves fell from
6,388 to 1,061.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - Placed cells
     - 57,663
     - 52,853
   * - Hold buffers (HB cells in the layout)
     - 11,507
     - 6,764
   * - Standard-cell area
     - 8,873.4 um2
     - 8,585.3 um2
   * - Setup slack, func at SS
     - 11.3 ps
     - 11.4 ps
   * - Hold slack, func at FF
     - 7.1 ps
     - 7.8 ps
   * - Power at TT on the workload
     - 157.1 mW
     - 156.7 mW
   * - Static drop, VDD and VSS
     - 2.70%, 2.93%
     - 2.68%, 2.93%
   * - West strip density after routing
     - 85.7%
     - 84.0%
   * - SLVT share (own check)
     - 6.1%
     - 7.4%

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS   0.011434 ns, mnt_cmd_valid to u_engine.command_entry[8]$_DFFE_PP_/D
         hold/func/FF    0.007794 ns, g_rep[1].u_way0.write_data[32]$_DFF_P_/QN to g_rep[1].u_way0.u_bank1.u_macro/wd_in[32]
   PASS  clocks       skew 41.6 ps, latency 337 ps at SS, port skew 15.2 ps (at most 37), clock slew 28.4 ps
   PASS  ir           drop/VDD 2.676 %, drop/VSS 2.9306 % (at most 3)
   PASS  routing, drc, lvs, equiv, rtl, gatesim, structure, crossings, power
   SIGNOFF PASS kloof_kvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed layout before the ECO now misses setup by 6.4 ps at the flow's own
extraction, where the earlier one had 1.4 ps to spare, and the ECO stage
repairs it to 9.7 ps. The worst setup path moved from the lane request valid
into its clock gate to ``mnt_cmd_valid`` into the engine's command register.
The scan shift check passes on the new chains, and the floorplan check finds
each chain in one clock domain.
