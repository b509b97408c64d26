Layouts from the mended handshake
=================================

Run signoff-14 built both blocks again from the RTL of commit 3e1f836, in
which the commit crossing's source stays busy until its outcome is
registered (run bench-5), and recorded their sign-off. Both layouts were
built by ``make eco gds views`` at eight threads. The five-lane block was
signed off by ``make signoff SIGNOFF_ARGS="--record -j 8"`` on main at
commit c7004ab. The derivative failed in that run and was laid out again
from commit 5b2ae13, then signed off by ``make BLOCK=kloof_kvp4
signoff-block SIGNOFF_ARGS="--record -j 8"``. Routed DEFs: sha256
b5bb224d... (five lanes, the same from both commits) and 11abf30e... (four
lanes), which ``make check-release-def`` holds.

::

  SIGNOFF PASS kloof_kvp_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kloof_kvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kloof_kvp4_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kloof_kvp4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: signoff-14.png
   :alt: The five-lane routed layout of run signoff-14 with only the SRAMs,
         the spare cells and the clock nets drawn
   :width: 480

.. image:: signoff-14-kvp4.png
   :alt: The derivative's routed layout of run signoff-14 with only the
         SRAMs, the spare cells and the clock nets drawn
   :width: 480

The pictures were made as run signoff-13's.

A port without its buffer
-------------------------

In the first recording run the derivative failed sign-off's electrical
check at both grades:

::

  FAIL  electrical   12 of 13 items passed, 384 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

Placement's setup repair had taken out the port buffer that ``buffer_ports``
gave ``ring_rst_n``, whose only load is the first flop of its synchronizer,
so the pin met that flop directly. The five-lane layout kept its buffer.
After each setup and hold repair the flow now gives every input whose net
reaches no buffer or inverter a ``BUFx2`` beside its pin, and leaves inputs
that reach clock pins to the tree builder. On the derivative that step put
the buffer back at placement and again after the clock stage's repair. On
the five-lane block it changes nothing, and its DEF stayed byte for byte the
same. The derivative's second layout passed ``--only electrical,slack``
before its recording run.

In the same run the five-lane block's own clock check failed one bad input:
the copy that hangs an SRAM gate on a net with port registers climbed past
single-load buffers to a leaf without any on the new layout, so the copy was
no bad input. It now hangs the gate on the clock net of the register behind
``lane_req_data[0]``, and fails on the named SRAM on both blocks.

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
     - +51.6 ps
     - +90.1 ps
     - +58.9 ps
     - +108.1 ps
   * - Hold at FF
     - +9.8 ps
     - +9.8 ps
     - +8.8 ps
     - +8.8 ps
   * - Port skew, ``clk``, SS / TT / FF
     - 16.2 / 13.5 / 12.4 ps of 33.3
     - the same, of 37.0
     - 11.1 / 11.8 / 12.1 ps of 33.3
     - the same, of 37.0
   * - Clock skew, latency at SS
     - 46.7 ps, 355.4 ps
     - the same
     - 26.7 ps, 320.7 ps
     - the same
   * - Static IR drop, VDD and VSS
     - 2.09%, 1.84%
     - 1.93%, 1.72%
     - 1.80%, 1.83%
     - 1.68%, 1.70%
   * - Power at TT on the workload
     - 149.3 mW (goal 163.9)
     - 141.9 mW (goal 153.4)
     - 121.2 mW (goal 132.1)
     - 115.3 mW (goal 123.8)
   * - Logic, all but the SRAMs (``make report-power``)
     - 45.2 mW, 12.1% below release 3.0
     - 40.8 mW, 12.1% below
     - 37.7 mW, 11.1% below release 4.0
     - 34.2 mW, 11.0% below
   * - Synthesized and placed cells
     - 45,524 and 61,630
     - the same
     - 38,843 and 52,923
     - the same
   * - Utilization, cells and SRAMs in the core
     - 76.6%
     - 76.6%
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
     - 8,966 (612.3 um2)
     - the same layout
     - 7,488 (495.7 um2)
     - the same layout
   * - SLVT share (own check)
     - 6.28%
     - the same layout
     - 7.78%
     - the same layout
   * - Routed density: west strip, band, east area, fullest channel
     - 73.7, 66.9, 66.8, 67.3%
     - the same layout
     - 74.6, 73.2, 67.8, 69.1%
     - the same layout

The worst setup path at SS at 1.5 GHz is a lane request input on the
five-lane block (``lane_req_data[378]`` into lane 2's request register) and
a request end register of lane 2 on the derivative (from ``stage2``). Hold at FF is closest on a ring input into its landing register
(``ring_in_data[14]``, five lanes) and on an SRAM write data pin (``u_kvp.g_rep[2].u_way1.u_bank1`` from its ``write_data[0]``, four lanes), which the SRAM's typical-only view times. The flow's figures after
the timing ECO were +44.5 ps of setup at SS and +10.9 ps of hold at FF on
the five-lane block, and +52.5 and +11.7 ps on the derivative. Power, IR
drop and every SRAM path rest on the SRAM's typical-only view.

Sign-off's draws left the survivors of run signoff-13: at five lanes bit 31
of a counter stuck at 0 (rtl/kloof_counters.sv line 101), and at four lanes
the reset term of a counter gate's enable stuck at 1 (line 96), which holds
that gate open and changes no output (``make power-proof-open``).

Own checks
----------

Every own check passed on both layouts and every bad input failed as it
must, including the floorplan check's bad cases, the spare report's, scan
shift through 16 chains, power-up with no unknown output, the GDS layers,
the SLVT share, equivalence of the layout's netlist to the RTL, the abstract,
the views, ``make compare-abstract`` against release 2.1's (1,243 pins, 1,411
pin shapes) and release 4.0's abstract, and ``make check-release-def``. The
five-lane block's clock check failed its bad input as above until the case
was mended; the mended case was run on both layouts. The clock check passed
all but its SRAM arrival rule, which stands open in signoff/pending:

.. code-block:: text

   FAIL sram-arrivals: 18 SRAMs beyond 5.0 ps of the reference or unmatched, worst first: g_rep[4].u_way1.u_bank0.u_macro arrival/SS 235.7 against 296.2, arrival/FF 145.3 against 177.3; ...
   FAIL sram-arrivals: 16 SRAMs beyond 5.0 ps of the reference or unmatched, worst first: u_kvp.g_rep[3].u_way0.u_bank0.u_macro arrival/SS 329.6 against 273.8, arrival/FF 199.8 against 162.7; ...
   OPEN check-clocks: sram-arrivals listed in signoff/pending

SRAM arrivals against the last release range from -60.5 to +58.8 ps at SS
and -32.0 to +47.1 ps at FF on the five-lane block, and from -40.4 to +55.8
ps and -17.5 to +37.0 ps on the derivative. Every slew is within 3.4 ps. The
SRAM clock rule hangs 15 and 14 SRAMs behind a driver buffer (12 and 14 in
run signoff-13).

Hold cells by class (own report) against the last release and run
signoff-13:

=========================  ======================  ======================
Class                      Five lanes,             Four lanes,
                           3.0 / 13 / 14           4.0 / 13 / 14
=========================  ======================  ======================
flop data from ports       3,143 / 2,947 / 3,767   2,685 / 1,727 / 2,589
flop data across leaves    986 / 1,396 / 998       543 / 696 / 778
flop data, other sources   695 / 2,117 / 1,435     1,004 / 1,590 / 1,481
scan links                 875 / 1,358 / 1,345     942 / 1,430 / 1,395
SRAM write data            1,121 / 858 / 1,096     1,034 / 923 / 956
SRAM address               35 / 53 / 76            3 / 30 / 36
SRAM control               14 / 26 / 27            9 / 9 / 24
other endpoints            77 / 207 / 222          180 / 138 / 229
all                        6,946 / 8,962 / 8,966   6,400 / 6,543 / 7,488
=========================  ======================  ======================

The derivative has 945 hold cells more than in run signoff-13, most on flop
data from ports. The cause was not traced.

What was not run
----------------

The release bars were not run here; run release-9 runs them from a clean
clone. Other bench seeds and a second mutant draw were not run.
