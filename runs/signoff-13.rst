Release 5.0's first full pass
=============================

Run signoff-13 built release 5.0's layouts of both blocks from the gated RTL
(RTL frozen at commit e0c6ae5) and ran ``make signoff SIGNOFF_ARGS="--record
-j 8"`` on main at commit e3bd4d6, with both blocks' own checks side by side
and one sign-off command at a time. The layouts are the ones that ``make
eco gds views`` built at eight threads from that commit, synthesis at four
threads giving the same netlists as at eight. Routed DEFs: sha256
9e3584cb... (five lanes) and ed006162... (four lanes), which ``make
check-release-def`` now holds. It is the first full pass of both blocks at
both grades, and it decided the RTL freeze.

::

  SIGNOFF PASS kloof_kvp4_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kloof_kvp4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kloof_kvp_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kloof_kvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: signoff-13.png
   :alt: The five-lane routed layout with only the SRAMs, the spare cells and
         the clock nets drawn
   :width: 480

.. image:: signoff-13-kvp4.png
   :alt: The derivative's routed layout with only the SRAMs, the spare cells
         and the clock nets drawn
   :width: 480

The pictures were made as run signoff-12's (``LAYOUT_SPARES=1 make -o
build/pnr/6_eco.def picture PICTURE_DEF=build/pnr/6_eco.def
PICTURE_NETS=clock``, and the same with ``BLOCK=kloof_kvp4``).

Placement
---------

Both blocks were placed at 666.7 ps with scan flops, clock gates, 5% OCV,
22 ps of setup uncertainty and 10% on the SRAM view, on their release
outlines and pins. Every region stayed under 65% after global placement
(five lanes: west strip 57.2%, band 60.7%, east area 61.1%, fullest channel
58.5%; four lanes: west strip 62.3%, band 63.2%, fullest channel 63.2%),
global routing ended without overflow, and the router reported no
violation. The flow's slack at SS after the tree and repair was +32.3 and
+36.1 ps, and after the timing ECO +52.3 and +46.1 ps, with hold at FF
+13.2 and +13.7 ps.

Figures
-------

Sign-off's figures at each configuration; hold cells, SLVT share and the
region densities come from our own reports on each layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kloof_kvp_1g5``
     - ``kloof_kvp``
     - ``kloof_kvp4_1g5``
     - ``kloof_kvp4``
   * - Setup at SS
     - +63.8 ps
     - +104.5 ps
     - +52.2 ps
     - +95.0 ps
   * - Hold at FF
     - +12.1 ps
     - +12.1 ps
     - +13.1 ps
     - +13.1 ps
   * - Port skew, ``clk``, SS / TT / FF
     - 15.9 / 10.0 / 8.0 ps of 33.3
     - the same, of 37.0
     - 17.0 / 10.2 / 10.7 ps of 33.3
     - the same, of 37.0
   * - Clock skew, latency at SS
     - 34.1 ps, 351.3 ps
     - the same
     - 34.2 ps, 302.2 ps
     - the same
   * - Static IR drop, VDD and VSS
     - 2.17%, 1.84%
     - 2.04%, 1.73%
     - 1.69%, 1.78%
     - 1.60%, 1.67%
   * - Power at TT on the workload
     - 149.1 mW (goal 163.9)
     - 141.8 mW (goal 153.4)
     - 121.1 mW (goal 132.1)
     - 115.1 mW (goal 123.8)
   * - Synthesized and placed cells
     - 45,379 and 61,779
     - the same
     - 38,798 and 52,458
     - the same
   * - Utilization, cells and SRAMs in the core
     - 76.7%
     - 76.7%
     - 77.4%
     - 77.4%
   * - Coverage, lines and branches
     - 99.7%, 95.6%
     - 99.7%, 95.6%
     - 99.7%, 95.6%
     - 99.7%, 95.6%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC
     - 0 judged markers in 105 windows
     - 0 judged markers in 105 windows
     - 0 judged markers in 88 windows
     - 0 judged markers in 88 windows
   * - Hold cells (own report)
     - 8,962 (600.6 um2)
     - the same layout
     - 6,543 (439.5 um2)
     - the same layout
   * - SLVT share (own check)
     - 5.44%
     - the same layout
     - 7.53%
     - the same layout
   * - Routed density: west strip, band, east area, fullest channel
     - 71.2, 67.1, 68.0, 66.8%
     - the same layout
     - 73.4, 73.4, 68.3, 68.6%
     - the same layout

The worst setup path at SS at 1.5 GHz is a lane request input on the
five-lane block (``lane_req_data[123]`` into lane 0's request register) and
a request end register of lane 0 on the derivative (from ``stage2``). Hold
at FF is closest on a scan link into a way's chip enable register (five
lanes) and on a landed command bit into a check unit's ``rights_held``
(four lanes). The worst IR drop points are clock buffers. Power, IR drop
and every SRAM path rest on the SRAM's typical-only view.

Sign-off's draws left one survivor at each block: at five lanes bit 31 of a
counter stuck at 0 (rtl/kloof_counters.sv line 101), which the short bench
never reaches, and at four lanes the reset term of a counter gate's enable
stuck at 1 (line 96), which holds the gate open and changes no output; the
prover did not decide it. ``make power-proof-open`` proves copies with every
counter gate held open, and the engine with the loads that sign-off set
aside, equal to release 4.0's units (formal/README.rst).

Own checks
----------

Every own check passed on both layouts and every bad input failed as it
must: the floorplan check with 26 and 24 bad cases, the spare report with
its two, scan shift through 16 chains, power-up with no unknown output, the
GDS layers, the SLVT share, equivalence of the layout's netlist to the RTL,
the abstract, the views, ``make compare-abstract`` against release 2.1's
(1,243 pins, 1,411 pin shapes) and release 4.0's abstract (1,048 pins, 1,200
shapes), and ``make check-release-def``. The clock check passed all but its
SRAM arrival rule, which stands open in signoff/pending:

.. code-block:: text

   FAIL sram-arrivals: 20 SRAMs beyond 5.0 ps of the reference or unmatched, worst first: g_rep[1].u_way0.u_bank0.u_macro arrival/SS 361.1 against 315.1, arrival/FF 209.9 against 187.9; ...
   FAIL sram-arrivals: 16 SRAMs beyond 5.0 ps of the reference or unmatched, worst first: u_kvp.g_rep[2].u_way0.u_bank0.u_macro arrival/SS 321.0 against 286.6, arrival/FF 185.9 against 172.6; ...
   OPEN check-clocks: sram-arrivals listed in signoff/pending

SRAM arrivals against the last release range from -24.6 to +46.1 ps at SS
and -20.0 to +22.0 ps at FF on the five-lane block, and from -17.4 to +34.5
ps and -9.9 to +13.3 ps on the derivative. Every slew is lower, by up to
1.8 ps. The mean register arrival at SS moved by +17.7 ps (five lanes) and
-10.5 ps (four lanes) on trees rebuilt over the new gates, and the SRAM
clock rule found port registers on more write gate nets, so 12 and 14 SRAMs
hang behind a driver buffer of about 35 ps at SS, where release 4.0's
derivative had 6. One fix was tried and taken back before this run: hanging
each gate on a net one to three tree levels higher by its target arrival
loaded the tree's upper nets and moved the five-lane mean from 366.8 to
458.9 ps at SS. A fix would need a tree that keeps the release's leaves, or
a hang by target arrival that adds its delay at the leaf.

Hold cells by class (own report) against the last release:

=========================  ==============  ==============
Class                      Five lanes,     Four lanes,
                           3.0 / 5.0       4.0 / 5.0
=========================  ==============  ==============
flop data from ports       3,143 / 2,947   2,685 / 1,727
flop data across leaves    986 / 1,396     543 / 696
flop data, other sources   695 / 2,117     1,004 / 1,590
scan links                 875 / 1,358     942 / 1,430
SRAM write data            1,121 / 858     1,034 / 923
SRAM address               35 / 53         3 / 30
SRAM control               14 / 26         9 / 9
other endpoints            77 / 207        180 / 138
all                        6,946 / 8,962   6,400 / 6,543
=========================  ==============  ==============

What was not run
----------------

The release bars, the release run from a clean clone, and a second draw of
sign-off's mutants with another seed on the final layouts were not run in
this pass (a second draw with ``--seed 2`` passed on the final RTL before
the layouts, with bit 20 of another counter stuck at 0 as its survivor).
Other bench seeds were not run.
