Integration notes
=================

Kloof-KVP is delivered as one flat hard block, placed once in the NIC, where
it serves the four transport pipelines. It has five identical lanes, each with
its own replica of the key table in four ``fakeram_256x128`` macros, 20 in all.
Every lane accepts one check per core cycle except in the maintenance slot, one
cycle in sixteen, so the block checks 5 x 15/16 = 4.6875 keys per cycle, or
about 6.3 billion a second at 1.35 GHz. The NIC needs 4 x 15/16. Port
behaviour is in the interface page (Kloof-KVP interface), and the block's
construction in the specification. Release 4.0 adds a four-lane derivative,
``kloof_kvp4``, for the cost-reduced NIC (Four-lane derivative, at the end of
this page). Release 5.0 gates the clocks of the SRAMs and of the registers
that hold their value in both blocks, which cuts their power and leaves
every port as it was (Release 5.0).

Layout figures on this page name the run that made them. Release 5.0 is
new layouts of both blocks from one RTL, each given SIGNOFF PASS at 1.5 GHz
and at 1.35 GHz in run signoff-14 and again from a clean clone in run
release-9, but not yet released: one of our clock check's items stays open
(SRAM clock arrivals, open). The signed-off
releases are 3.0 and 4.0. Release 4.0's derivative comes
from run signoff-12, rebuilt from a clean checkout in run release-7, and
release 3.0's figures come from run signoff-11 and its rebuild in run
release-6. Release 2.1's figures come from run release-5, release 2.0's
from the recording run signoff-8, release 1.1's from run signoff-7, and
release 1.0's from run signoff-6.

Release 5.0
-----------

Release 5.0 builds both blocks from one RTL. The five-lane ``kloof_kvp`` is
a drop-in for release 3.0 and the four-lane ``kloof_kvp4`` for release 4.0.
Function, ports, port budgets, clocks, resets, the response latency of 10
cycles and the scan ports are the last release's, and so are each block's
outline, keep-out, pins, pin shapes and feed points. One status case
changes. A core reset that acts just after the core decides a commit could
make the status read for one ring cycle with no commit running and no
result, and a start written then was taken. Status bit 0 now never clears
before bit 1 or 2 is set (interface page, Register ring), and firmware that
waits for bit 0 to clear before it starts a commit needs no change. The five-lane abstract
is held to release 2.1's size, pins and pin shapes, as release 3.0's was,
and the derivative's to the abstract built from release 4.0's commit
(fdffddd), both by ``make compare-abstract``. Both layouts are new, so the
GDS, netlist, Liberty, SPEF and constraint views of both blocks replace the
last release's, and every mask changes. The views keep their names and the
targets that build them (Hand-off views, Views of the derivative).

Clock gates
~~~~~~~~~~~

All of the change is inside the block, and the chip sees it only as lower
power. Each SRAM is now clocked through a clock gate of its own, an
``ICGx4_ASAP7_75t_L`` in the wrapper ``kloof_sram_clock_gate`` (instances
``u_bank0_gate`` and ``u_bank1_gate`` of each way). The gate is enabled by
the registered chip enable that drives the SRAM's ``ce_in``, so a bank sees
a clock edge only in the cycles in which it reads or writes, and its test
enable is ``scan_en``. It stands beside the SRAM's clock pin, where release
4.0 had a ``BUFx4_ASAP7_75t_L``, and it is hung on the tree by the same SRAM
clock rule: from the net of the SRAM's write gate, through a driver buffer
beside that gate where the clock pin is more than 40 um away or the gate's
net leads to a port register (specification, Clock trees). In run
signoff-14's layouts 15 of the 20 SRAMs and 14 of the 16 are behind such a
driver buffer, against 4 in release 3.0 and 6 in release 4.0 (clock stage
logs).

Besides the SRAMs, 3,190 flops at five lanes and 2,998 at four are clocked
through 29 and 26 ``ICGx1`` gates. Each of these registers already had a
load condition, which enables its gate and stays in its data path, so a gate
stuck open changes no output (specification, Clock gating). In ``shift``
``scan_en`` opens every gate, the SRAM gates included, and the note on the
gates' enable condition in Hand-off views applies to all of them.

No port register is clocked ahead of the mean arrival on purpose, and the
port budgets count from that mean as before. The plan allowed the
derivative's request registers up to about 8 ps of early clock, to take hold
cells out of its west strip. On the gated RTL that raised the routed west
strip from 74.0% to 74.4% and added 263 hold cells, and 24 of the moved
registers came out more than 8 ps early at SS on the routed layout, so every
request register stays on its leaf. Without the early clocks the floorplan
check reads the routed west strip at 74.6% of its 75% limit on the
derivative and 73.7% on the five-lane block (run signoff-14's layouts).
Sign-off holds the derivative's ``clk`` port registers within 12.1 ps of the
mean at both grades (release 4.0: 11.5 ps). At SS the earliest, 11.1 ps
ahead, is a lane 2 request register (``u_kvp.g_rep[2].u_lane.request[83]``),
where the rebuilt tree puts it without an early clock of its own.

Figures of release 5.0
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's figures of run release-9 are below. The last release's figures
are in Release 3.0 and Four-lane derivative.

========================  ================  =================  ================  =================
Figure (sign-off)         5 lanes, 1.5 GHz  5 lanes, 1.35 GHz  4 lanes, 1.5 GHz  4 lanes, 1.35 GHz
========================  ================  =================  ================  =================
Setup at SS               +51.6 ps          +90.1 ps           +58.9 ps          +108.1 ps
Hold at FF                +9.8 ps           +9.8 ps            +8.8 ps           +8.8 ps
Port skew, ``clk``        16.2 ps of 33.3   16.2 ps of 37.0    12.1 ps of 33.3   12.1 ps of 37.0
Clock skew                46.7 ps           46.7 ps            26.7 ps           26.7 ps
Clock latency at SS       355.4 ps          355.4 ps           320.7 ps          320.7 ps
Static IR drop, VDD, VSS  2.09%, 1.84%      1.93%, 1.72%       1.80%, 1.83%      1.68%, 1.70%
========================  ================  =================  ================  =================

Power at TT on the workload, against the last release's (run release-7,
release 3.0's five-lane layout and release 4.0's derivative). The limit of
each configuration is 80% of the last release's figure.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release 5.0
     - Last release
     - Change
     - Limit
   * - ``kloof_kvp_1g5``, five lanes, 1.5 GHz
     - 149.3 mW
     - 204.9 mW
     - -27.1%
     - 163.9 mW
   * - ``kloof_kvp``, five lanes, 1.35 GHz
     - 141.9 mW
     - 191.8 mW
     - -26.0%
     - 153.4 mW
   * - ``kloof_kvp4_1g5``, four lanes, 1.5 GHz
     - 121.2 mW
     - 165.2 mW
     - -26.6%
     - 132.1 mW
   * - ``kloof_kvp4``, four lanes, 1.35 GHz
     - 115.3 mW
     - 154.8 mW
     - -25.5%
     - 123.8 mW

Every figure includes the 3.5 mW that the limits add to each SRAM, 70 mW for
20 SRAMs and 56 mW for 16, which does not change. The rest rests on the
kit's typical-only view of ``fakeram_256x128``, which charges its clock pin
1.345 pJ on every edge, with ``ce_in`` high or low. Most of the saving comes
from edges that the SRAM gates remove. From the power breakdown of run
release-7, run power-1 estimated them at about 49.5 mW of the five-lane
block at 1.5 GHz and 44.3 mW at 1.35 GHz, and 39.4 and 35.3 mW of the
derivative. A macro that charges little for an edge with ``ce_in`` low would
not give that part back. On such a macro the last release would draw about
that much less, and release 5.0 about the same. With the chip's own SRAM
view the block's power should be estimated again.

Hold cells
~~~~~~~~~~

Moving the SRAM clocks onto gates changes the hold repair at the SRAM pins.
``make report-hold-cells`` counts the cells by the class of their loads, and
on run signoff-14's layouts it gives:

====================  ===========  ===========  ===========  ===========
Hold cells            Five lanes,  Five lanes,  Four lanes,  Four lanes,
                      5.0          3.0          5.0          4.0
====================  ===========  ===========  ===========  ===========
SRAM write data       1,096        1,121        956          1,034
SRAM address          76           35           36           3
SRAM control          27           14           24           9
All classes           8,966        6,946        7,488        6,400
====================  ===========  ===========  ===========  ===========

Release 3.0's and 4.0's counts are those of runs signoff-11 and signoff-12.

The five-lane block has 2,020 hold cells more than release 3.0 and the
derivative 1,088 more than release 4.0. The rise is in flop data through
logic (1,435 against 695, and 1,481 against 1,004), in scan links across
leaves and, at five lanes, in data from the input ports, not at the SRAM
pins. Hold slack at FF is in the table of figures above.

SRAM clock arrivals, open
~~~~~~~~~~~~~~~~~~~~~~~~~

Our clock check holds each SRAM's clock arrival and slew at SS and FF within
5 ps of the last release's layout. It fails on both blocks, and the failure
is listed as an open item of release 5.0. On the five-lane block the
arrivals moved by -60.5 to +58.8 ps at SS and -32.0 to +47.1 ps at FF
against release 3.0, 18 of the 20 SRAMs by more than 5 ps at one corner at
least, and on the derivative by -40.4 to +55.8 ps and -17.5 to +37.0 ps
against release 4.0, all 16 of them. Every slew is within 3.4 ps. The tree
rebuilt over the new gates moved the write gate nets that the SRAM gates
hang on, and the SRAM clock rule puts more SRAMs behind a driver buffer,
about 35 ps later at SS. Sign-off's setup and hold pass at SS and FF on both
blocks at both grades (run release-9). The worst hold at FF is +9.8 ps on a
ring input at five lanes and +8.8 ps on an SRAM write data pin at four. The
table of each SRAM's arrival and slew is our clock check's report on each
layout.

Scan of release 5.0
~~~~~~~~~~~~~~~~~~~

The chains keep their ports and clocks. Both blocks now order them by clock
leaf before the SRAM gates are hung. On the five-lane layout the ``clk``
chains hold 958 to 963 flops and the ``ring_clk`` chains 821 each, so a
pattern takes 963 shift cycles. On the derivative they hold 811 to 814 and
772 and 774, and a pattern takes 814 (our scan check, run signoff-14's
layouts).

Not checked on release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAM clock arrivals miss their 5 ps rule on both blocks and stay open
  (SRAM clock arrivals, open).
* The power saving rests on the SRAM view's clock energy on disabled edges
  (Figures of release 5.0).
* The proof that every changed module matches release 4.0 holds ``scan_en``
  low and leaves out the SRAM arrays and the gates' timing. Shift is covered
  by the scan checks, and the gates' timing by sign-off alone.

The notes of What was not checked and What was not checked on the derivative
apply to release 5.0 as they stand.

Release 3.0
-----------

Release 3.0 is a drop-in for release 2.1. Its function is release 2.1's, and
the outline, the pins, their order, layers and shapes, the feed points, the
keep-out and the response latency of 10 cycles are unchanged: the abstract
has release 2.1's size, pins and pin shapes (``make compare-abstract``,
against the abstract built from release 2.1's commit). The layout is new, so
the GDS, netlist, Liberty, SPEF and constraint views all replace release
2.1's, and every mask changes. One set of these views serves both grades of
the NIC, with one set of standalone constraints for each (Hand-off views).

============================  ==================  ==================
Figure (sign-off)             1.5 GHz             1.35 GHz
============================  ==================  ==================
Setup at SS                   +66.4 ps            +107.8 ps
Hold at FF                    +8.4 ps             +8.4 ps
Port skew, ``clk``            10.4 ps             10.4 ps
Static IR drop, worst rail    2.59%               2.41%
Power at TT on the workload   204.9 mW            191.8 mW
============================  ==================  ==================

The scan chains differ from release 2.x's (Scan below).

Release 2.1
-----------

Release 2.1 changes one rule: a request whose access field is zero is
answered missing rights (interface page, Lookup status). Everything else at
the ports is release 2.0's. The change is made in metal alone on release
2.0's layout, with spare cells that release 2.0 placed for it
(specification, Spare cells), so every cell, its place and orientation, the
outline, the pins and the power grid are release 2.0's, and the abstract has
the same size, pins and pin shapes (``make eco-compare``). The GDS, the
netlist, the Liberty views and the SPEF are new and replace release 2.0's.
The scan chains are unchanged.

The masks come from a comparison of the two GDS files, flattened and
compared layer by layer, and of their cell instances (``make eco-compare``,
run release-5):

============================  =================================================
Masks                         Release 2.1 against release 2.0
============================  =================================================
Changed (12)                  V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
Unchanged, front end          well, fin, P_SUB, Gate, Dummy, GCut, Active,
                              Nselect, Pselect, LIG, LISD, V0, SDT, LVT, SLVT,
                              SRAMVT
Unchanged, back end           M1
Cell instances                240,787, the same cells, places and orientations
============================  =================================================

Release 2.0
-----------

Release 2.0 is a drop-in for release 1.1. Its function, ports, port
budgets, clocks, resets, latency and slot timing are release 1.1's, and so
are the outline, the keep-out, the pins and their order, the SRAM places and
orientations, the power grid and its feed points (run release-4: the
abstracts agree in size, pins and pin shapes, and the DEFs in pins, SRAM
places and supply nets). The layout inside is new, laid out from the RTL
with spare cells for later metal-only fixes (specification, Spare cells), so
the GDS, the netlist, the Liberty views and the SPEF are new, and every
release 1.1 view must be replaced by its release 2.0 copy. The scan chains
keep their ports; their lengths change by a few flops (Scan).

Release 1.1 changed function only: a lookup of zero length passes the
bounds check wherever its address lies (interface page, Lookup status). It
was an ECO on release 1.0's layout.

Hand-off views
--------------

Every view is built by make from the committed scripts into
``build/views``, from the database after the timing ECO. Release 2.0's views
are those that run release-4 built from a clean checkout. An earlier
release's views are built by ``make signoff`` at its commit (README,
Releases).

Release 3.0 is one layout signed off at two grades. The layout, the
abstract, the netlist, the Liberty views and the SPEF serve both grades. The
constraint files come in one set for each grade, because every port budget
is a share of the grade's period and the files hold budgets as numbers. Each
grade's files are written from the constraints that its sign-off
configuration times. The 1.35 GHz grade keeps the names of release 2.x's
files.

.. list-table::
   :header-rows: 1

   * - View
     - Grade
     - File
     - Made by
   * - Layout
     - both
     - ``kloof_kvp.gds``
     - ``make gds``
   * - Abstract
     - both
     - ``kloof_kvp.lef``
     - ``make views``
   * - Netlist
     - both
     - ``kloof_kvp.v``
     - ``make views``
   * - Liberty, slow and fast
     - both
     - ``kloof_kvp_slow.lib``, ``kloof_kvp_fast.lib``
     - ``make views``
   * - Parasitics, slow and fast
     - both
     - ``kloof_kvp_slow.spef``, ``kloof_kvp_fast.spef``
     - ``make views``
   * - Constraints, ``func`` and ``shift``
     - 1.5 GHz
     - ``kloof_kvp_1g5.func.sdc``, ``kloof_kvp_1g5.shift.sdc``
     - ``make views``
   * - Constraints, ``func`` and ``shift``
     - 1.35 GHz
     - ``kloof_kvp.func.sdc``, ``kloof_kvp.shift.sdc``
     - ``make views``

The netlist is flat and holds the scan chains, the clock trees and every
repair and hold buffer. Fill and tap cells are left out, since they have no
logic. The slow Liberty is characterized at SS, 0.63 V and 100 C, the fast one
at FF, 0.77 V and 0 C, each in a session of its own, because with both
corners loaded the fast view takes the slow clock-to-output delays and hides
hold misses at the chip. Both are written from constraints without the input
driving cell, so that no arc counts the driver of the block's clock port.
They are written from the 1.5 GHz grade's constraints, and serve the
1.35 GHz grade as well: written from that grade's constraints they differ
only in the slow view's minimum period of ``clk``, by 0.00006 ps (run
views-2), since no arc holds a period or a port budget.

From release 3.0 the SPEF is sign-off's own extraction: OpenROAD's
extraction of the routed DEF with the kit's full rules and its via
resistances. On the release 3.0 trial layout t2 (run place-3) it equals
sign-off's own parasitics but for the date line (run views-2). Release 2.x's
views carry the router's extraction, which on layout t2 reads 14% more
capacitance. The kit ships one set of extraction rules, so the slow and fast
SPEF files hold the same values.

The constraint files are generated from the committed ones and stand alone:
they source no file and use no variable, and every port budget is a number. A
budget counts from the clock arrival at one register clock pin of the block,
named with ``-reference_pin``, which resolves in the block's netlist. The
generator picks the register nearest its clock's mean arrival at both corners,
and the file's header gives that mean at each corner. A chip-level run on the
Liberty views, where the block's registers are not visible, can use
``-clock`` alone and add the header's mean arrival to each budget.

In ``shift`` the constraints hold ``scan_en`` high, and with it the test
enable of every clock gate. With the kit's Liberty of the clock gate,
OpenROAD's timer then passes no rising edge through the gate, and the
registers behind it go untimed. Sign-off takes the enable condition off the
gate's falling arc, and so do the generator and our checks. A chip-level run
on the netlist views must do the same. Without it the maintenance inputs
read 94.1 ps of hold at SS in ``shift`` where sign-off reads 25.2 ps (run
views-2).

Three of our checks cover the views:

* ``make check-abstract`` holds the abstract to the rules of the next
  sections: size equal to the die, VDD and VSS on M7 only, every feed point on
  a strap of its own rail, every port a pin on its planned edge and layer,
  lanes in order, nothing above M7, and no obstruction or pin in the keep-out.
* ``make check-views`` times the ports of both modes at both corners twice
  at each grade in OpenROAD's timer, the engine of the sign-off: once from the
  routed layout with the views' SPEF and the grade's committed constraints,
  once from the netlist, SPEF and standalone constraints alone. The worst
  slack of each port group (lane requests, responses, maintenance, ring,
  scan, resets) must agree within 1 ps. It also checks that the netlist has
  every cell of the layout but fill and taps, that the fast Liberty is faster
  than the slow one on every clocked output, that the Liberty views match
  the set written from each grade's own constraints, and that each grade's
  constraint files stand alone and come from the constraints that the
  grade's sign-off configuration names.
* ``make check-gds`` fails on any shape above M7.

``make test-check-abstract`` and ``make test-check-views`` run each check on
spoilt copies of the views (tests/cases/abstract_* and views_*), each of which
must fail on the item that it names, the views' cases at each grade.

Outline and keep-out
--------------------

The die is a rectangle 1.2 times as wide as it is tall, and the abstract's
size equals it: 245.646 x 204.930 um (50,340.2 um2, signoff-6, signoff-7 and release-4).

The north-east corner, 20% of the width by 25% of the height, rounded down to
the site and row grid (x 196.506 to 245.646 um, y 153.630 to 204.930 um), is
kept free on every layer from M1 to M7 for the
chip's process-monitor cluster. The block has no cells, wires, grid or pins
there, and the abstract has no obstruction there, so the chip can place and
route inside it on any layer. Everywhere else the abstract blocks M1 to M7
over the whole die.

Pins
----

Signal pins lie on the west, east and south edges, on the layers of their
edge, alternating between the two and spread evenly over their span. The
north edge has none. The abstract gives each pin's exact shape and place, and
the spans below are those of the signoff-6 layout, which releases 1.1 and 2.0
keep.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Order
   * - West
     - M4, M6
     - 810
     - lane 0 northmost; each lane from north to south ``lane_slot_open[k]``,
       ``lane_req_valid[k]``, then ``lane_req_data`` from bit 160k+159 down
       to 160k; over the whole height of the core
   * - East
     - M4, M6
     - 165
     - lane 0 northmost; each lane ``lane_rsp_valid[k]``, then
       ``lane_rsp_data`` from bit 32k+31 down to 32k; between the band and the
       keep-out
   * - South
     - M5, M7
     - 266
     - see below

The south edge is lined with SRAMs, so its pins are grouped by what they feed.
From west to east:

* ``scan_in[0]`` to ``scan_in[15]``, then ``scan_out[0]`` to
  ``scan_out[15]``, at the west end;
* ``scan_en`` and ``rst_n``, alone on M5 at the south ends of the channels of
  the first two SRAM pairs of the south tier, and ``clk`` at the channel of
  its middle pair;
* ``mnt_cmd_valid``, ``mnt_cmd_data`` (bit 143 first), ``mnt_cmd_ready``,
  ``mnt_cpl_valid``, ``mnt_cpl_data`` (bit 15 first), ``ring_in_valid``,
  ``ring_in_data``, ``ring_out_valid`` and ``ring_out_data`` (bit 31 first),
  under replica 2 at the east end of the south tier;
* ``ring_rst_n`` and ``ring_clk``, alone on M5, 1 um either side of the
  centre of the strip east of the south tier.

In the signoff-6, signoff-7 and release-4 layouts the west pins span y 0.54 to 204.39 um, the east pins
y 86.56 to 153.63 um, the maintenance and ring pins x 154.57 to 238.45 um,
and ``scan_en``, ``rst_n``, ``clk``, ``ring_rst_n`` and ``ring_clk`` stand at
x 49.72, 91.66, 133.60, 240.78 and 242.78 um.

The clock, reset and ``scan_en`` pins stand alone so that the root buffer or
the first synchronizer stage sits beside the pin. Every maintenance and ring
input drives one register where it lands, and every output comes straight from
a register.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The grid has M1
and M2 rails on every row, M5 straps over the rows and the SRAMs (which reach
the SRAMs' M4 supply pins), and M6 and M7 straps, which share those layers with
signals. In the abstract VDD and VSS are pins on M7 only, formed by the M7
straps.

The chip feeds each rail on M7 at a 40 um pitch in both directions, with every
VSS point 10 um east of a VDD point. The pattern is centred on the die. In x
the midpoint of each VDD and VSS pair falls on the die's centre line or 20 um
off it, and in y the rows fall on the centre line or 20 um off it, whichever
leaves the outermost points nearer the edges. Every point lands on the centre
line of an M7 strap of its own rail. Points in the keep-out are dropped, since
it has no straps. In the signoff-6 layout, whose grid releases 1.1 and 2.0 keep, VDD is fed at (37.823 + 40i, 2.465 + 40j) um and VSS
at (7.823 + 40i, 2.465 + 40j) um, 32 VDD and 34 VSS points inside the die and
outside the keep-out. The grid stage prints every point, and the sign-off
configuration lists the same points as its supply sources.

Static IR drop is held within 3% of the supply on each rail inside the block,
with each SRAM at 3.5 mW. The release 2.0 layout drops 2.56% on VDD and 2.43%
on VSS at the workload's power (release-4; release 1.1 2.46% and 2.49% in
signoff-7) (specification, Power grid). The chip's own drop up to the feed points comes on
top. The SRAM power rests on the typical-only view and is an estimate.

Clocks and resets
-----------------

One layout serves two grades of the NIC. ``clk`` runs at 1.5 GHz (666.7 ps)
in the 1.5 GHz grade and at 1.35 GHz (740.7 ps) in the 1.35 GHz grade, and
``ring_clk`` at 250 MHz (4 ns) in both. The clock lines of each grade's
constraint files are:

.. code-block:: text

   # 1.5 GHz grade, kloof_kvp_1g5.func.sdc
   create_clock -name clk -period 666.7 [get_ports clk]
   create_clock -name ring_clk -period 4000 [get_ports ring_clk]

   # 1.35 GHz grade, kloof_kvp.func.sdc
   create_clock -name clk -period 740.7 [get_ports clk]
   create_clock -name ring_clk -period 4000 [get_ports ring_clk]

   # shift, both grades, kloof_kvp_1g5.shift.sdc and kloof_kvp.shift.sdc
   create_clock -name clk -period 10000 [get_ports clk]
   create_clock -name ring_clk -period 10000 [get_ports ring_clk]

Every clock has 22 ps of setup and 8 ps of hold uncertainty in all of them.
The chip must keep the two clocks asynchronous to each other. At 1.5 GHz a
ring period is 6.0 core periods
within 0.3 ps. The crossings do not rely on that ratio, but the chip must not
derive the two clocks from one source or lock their phase. In scan shift
both run at 100 MHz. Each has
its own tree inside the block, from the clock pin on the south edge. The
block's insertion delay is in the Liberty arcs and in the header of each
standalone constraint file.

Both resets are asynchronous and active low. Each is synchronized into its own
clock inside the block, so both clocks must run while a reset is low. The
minimum low times are those of the interface page (Resets). At power-up each
reset must be applied for its minimum time, and no port may be used until
both resets have risen.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - 24 ns
   * - ``ring_rst_n``
     - ``ring_clk``
     - 64 ns

A reset of one domain leaves the other working. After ``rst_n`` the lanes and
``mnt_cmd_ready`` stay closed during the 256-cycle table clear, which ends
within 260 core cycles of the reset.

Port budgets
------------

Every input is timed as driven by ``BUFx2_ASAP7_75t_L`` and every output as
loading 10 fF. A budget is the share of its clock's period that the logic
outside the block takes, counted from the mean clock arrival at the block's
registers, and every minimum delay is 0. In ``shift`` each functional port
keeps its share of the 10 ns period at both grades.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - ``func``, 1.5 GHz
     - ``func``, 1.35 GHz
     - ``shift``
   * - ``lane_req_valid``, ``lane_req_data``
     - clk
     - input 45%
     - 300.0 ps
     - 333.3 ps
     - 4,500 ps
   * - ``lane_slot_open``, ``lane_rsp_valid``, ``lane_rsp_data``
     - clk
     - output 40%
     - 266.7 ps
     - 296.3 ps
     - 4,000 ps
   * - ``mnt_cmd_valid``, ``mnt_cmd_data``
     - clk
     - input 50%
     - 333.4 ps
     - 370.4 ps
     - 5,000 ps
   * - ``mnt_cmd_ready``, ``mnt_cpl_valid``, ``mnt_cpl_data``
     - clk
     - output 50%
     - 333.4 ps
     - 370.4 ps
     - 5,000 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - ring_clk
     - input 50%
     - 2,000 ps
     - 2,000 ps
     - 5,000 ps
   * - ``ring_out_valid``, ``ring_out_data``
     - ring_clk
     - output 50%
     - 2,000 ps
     - 2,000 ps
     - 5,000 ps
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 40%
     - 266.7 ps or 1,600 ps
     - 296.3 ps or 1,600 ps
     - 4,000 ps

``scan_en`` has input delays against both clocks, but both modes hold it
constant by case analysis, so no path from it is timed and it has no budget.
The resets have no budget either. Each is held within one period of its own clock up
to its synchronizer, without a hold check. Bit 3 of every lane's status
(``lane_rsp_data[32k+3]``) is always 0, because no status code above 5 is
returned (interface page, Lookup status). Synthesis ties it low, so the
Liberty views have no timing arc for it.

The worst port slack of each group in ``func``, from ``make check-views`` on
the release 2.0 layout (release-4), is below in ps. The views gave the same
figures (a largest difference of 0.000 ps), within the check's tolerance of
1 ps, which covers the reference register that each session picks afresh.
Both sessions use the flow's extraction. Sign-off extracts the layout again,
and on its extraction the same table lies up to 15.8 ps from the views', on
the responses' setup at SS, where some response registers stand far from
their pins. The views read up to 10.2 ps more hold slack than that
extraction on the maintenance outputs at SS, and 0.4 ps more on the inputs
at FF (``make measure-views-signoff``, run views-1 on release 2.0, and run
release-5 on both releases). With release 2.x, leave that much margin on the
chip's side of these ports.

Release 3.0's views carry sign-off's extraction and are timed with the clock
gates mended as sign-off times them. On the release 3.0 trial layout t2 their
port slacks equal those of the same timer on sign-off's extraction to
0.000 ps at both grades, and lie within 2.7 ps of sign-off's own reports at
1.5 GHz (run views-2). The 2.7 ps remain because sign-off counts each
corner's budgets from a register of its own, while a standalone file names
one register for both corners.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - lane requests, in
     - 81.5
     - 42.9
     - 213.8
     - 18.6
   * - lane slot open and responses, out
     - 97.0
     - 87.0
     - 246.5
     - 40.9
   * - maintenance, in
     - 105.9
     - 33.3
     - 218.0
     - 16.3
   * - maintenance, out
     - 116.4
     - 143.8
     - 214.7
     - 75.4
   * - ring, in
     - 1,768.4
     - 43.8
     - 1,861.4
     - 16.1
   * - ring, out
     - 1,760.8
     - 108.8
     - 1,849.9
     - 59.7

Scan
----

The block has 16 scan chains, each inside one clock domain. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and ``scan_en`` serves all of them. ASAP7's
scan flops have only an inverted output, so a chain may invert its data. In
the release 2.0 layout (release-4) chains 0 to 14 hold 936 to 940 flops each
and chain 15 holds 1,642. Release 3.0 spreads the ``ring_clk`` registers over
chains 14 and 15, which shortens the longest chain to about 964 flops
(specification, Scan chains), so the test program must shift chain 14 on
``ring_clk`` from then on. The spare flops are on no chain.

.. list-table::
   :header-rows: 1

   * - Clock
     - Releases 2.0 and 2.1
     - Release 3.0
   * - ``clk``
     - chains 0 to 14
     - chains 0 to 13
   * - ``ring_clk``
     - chain 15
     - chains 14 and 15

``scan_en`` must be low in functional operation. The ``func`` constraints hold
it low and the ``shift`` constraints high.

What the layout leaves out
--------------------------

The kit has no layout for ``fakeram_256x128``, so each of the 20 SRAM
instances refers to an empty cell of that name in the GDS. The chip's GDS
must supply the SRAM layout, and DRC and LVS of the block alone treat the
SRAMs as black boxes. The GDS holds no shape above M7.

What was not checked
--------------------

* SRAM timing and power rest on the kit's typical-only view of
  ``fakeram_256x128``, with twice the cells' derate on its delays. Every path
  through an SRAM, and the IR drop, are estimates.
* ``make check-views`` compares the netlist, SPEF and standalone constraints
  with the layout. It does not time the Liberty views against flat timing, so
  the block's Liberty arcs are not checked against the netlist.
* The Liberty views are written without the exceptions that name end or
  through points, such as the bounds on the clock-domain crossings, so their
  arcs there may be tighter than the block's constraints.
* Release 2.x's views carry the router's extraction, and sign-off extracts
  the layout again and reads slightly different slack (specification, Timing
  budgets). Release 3.0's views carry sign-off's extraction, but each
  standalone file counts its budgets from one register for both corners,
  which on the release 3.0 trial layout t2 puts the clk budgets at SS
  2.7 ps from sign-off's (run views-2).
* The abstract has no antenna data, so antenna rules on the chip's nets that
  reach the block's pins rest on the chip's own check of the merged GDS.
* Crosstalk is not analysed.

Four-lane derivative
--------------------

Release 4.0 adds ``kloof_kvp4``, a flat hard block with four lanes and 16
``fakeram_256x128`` macros, for the cost-reduced NIC. It checks
4 x 15/16 = 3.75 keys a cycle, exactly what the four transport pipelines
need, or about 5.6 billion a second at 1.5 GHz and 5.1 billion at 1.35 GHz.
Its function, latency, port names, clocks, resets, port budgets and scan
ports are release 3.0's. The lane buses are four lanes wide and the ring's
information register and counters follow the lane count (interface page,
Four-lane derivative). It has its own outline, pins and grid, so it is not a
drop-in for the five-lane block, which stays the part for NICs that want the
fifth lane. One layout serves both grades of the NIC: sign-off configuration
``kloof_kvp4_1g5`` at 1.5 GHz and ``kloof_kvp4`` at 1.35 GHz.

Layout figures in this section come from the layout that run signoff-12
signed off at both grades, its first full pass (routed DEF sha256
79296082...).

============================  ==================  ==================
Figure (sign-off)             1.5 GHz             1.35 GHz
============================  ==================  ==================
Setup at SS                   +54.6 ps            +95.3 ps
Hold at FF                    +7.5 ps             +7.5 ps
Port skew, ``clk``, at SS     11.5 ps of 33.3     11.5 ps of 37.0
Clock latency at SS           310.7 ps            310.7 ps
Static IR drop, VDD and VSS   2.31%, 2.47%        2.15%, 2.30%
Power at TT on the workload   165.2 mW            154.8 mW
============================  ==================  ==================

At both grades the worst setup path is a lane request input into its
request register, so the 45% input budget is where the block has least room.
The hold slack is into an SRAM write data pin and, like the power and the IR
drop, rests on the SRAM's typical-only view. Run signoff-12 gives the full
set against release 3.0's.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The views are built into ``build/kloof_kvp4/views`` from the database after
the timing ECO, by the same targets as release 3.0's with ``BLOCK=kloof_kvp4``
(for example ``make BLOCK=kloof_kvp4 views``). As for release 3.0, the layout,
abstract, netlist, Liberty and SPEF serve both grades, and the constraints
come in one set for each grade.

.. list-table::
   :header-rows: 1

   * - View
     - Grade
     - File
     - Made by
   * - Layout
     - both
     - ``kloof_kvp4.gds``
     - ``make BLOCK=kloof_kvp4 gds``
   * - Abstract, supply pins on M7
     - both
     - ``kloof_kvp4.lef``
     - ``make BLOCK=kloof_kvp4 views``
   * - Netlist
     - both
     - ``kloof_kvp4.v``
     - ``make BLOCK=kloof_kvp4 views``
   * - Liberty, slow and fast
     - both
     - ``kloof_kvp4_slow.lib``, ``kloof_kvp4_fast.lib``
     - ``make BLOCK=kloof_kvp4 views``
   * - Parasitics, slow and fast
     - both
     - ``kloof_kvp4_slow.spef``, ``kloof_kvp4_fast.spef``
     - ``make BLOCK=kloof_kvp4 views``
   * - Constraints, ``func`` and ``shift``
     - 1.5 GHz
     - ``kloof_kvp4_1g5.func.sdc``, ``kloof_kvp4_1g5.shift.sdc``
     - ``make BLOCK=kloof_kvp4 views``
   * - Constraints, ``func`` and ``shift``
     - 1.35 GHz
     - ``kloof_kvp4.func.sdc``, ``kloof_kvp4.shift.sdc``
     - ``make BLOCK=kloof_kvp4 views``

The derivative's top is a wrapper around the core, so every register in the
netlist and SPEF sits under the instance ``u_kvp`` (for example
``u_kvp.u_counters``), and the reference pins of the standalone constraints
name such registers. The two ``shift`` files are written from the one
``shift`` constraint file of the derivative, since scan shift runs both
clocks at 100 MHz in either grade. Corners, extraction and the rules of the
Hand-off views section are release 3.0's. ``make BLOCK=kloof_kvp4
check-abstract`` and ``check-views`` passed on these views at both grades
(run signoff-12).

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The die is 220.860 x 184.140 um (40,669.2 um2), and the abstract has the same
size. The keep-out for the chip's process-monitor cluster is again the
north-east 20% of the width by 25% of the height, rounded down to the site
and row grid: x 176.688 to 220.860 um and y 137.970 to 184.140 um
(44.172 x 46.170 um). The rules of the Outline and keep-out section apply to
it unchanged.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pins follow the rules of the five-lane block: signals on the west, east
and south edges, each pin on one of its edge's two layers, alternating and
evenly spread, and none on the north edge. Spans below are pin centres in the
DEF after the timing ECO.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Order
   * - West
     - M4, M6
     - 648
     - lane 0 northmost; each lane from north to south ``lane_slot_open[k]``,
       ``lane_req_valid[k]``, then ``lane_req_data`` from bit 160k+159 down
       to 160k; y 0.68 to 183.44 um
   * - East
     - M4, M6
     - 132
     - lane 0 northmost; each lane ``lane_rsp_valid[k]``, then
       ``lane_rsp_data`` from bit 32k+31 down to 32k; y 86.75 to 137.74 um,
       between the band and the keep-out
   * - South
     - M5, M7
     - 266
     - see below

From west to east the south edge holds:

* ``scan_in[0]`` to ``scan_in[15]``, then ``scan_out[0]`` to
  ``scan_out[15]``, x 0.97 to 26.32 um;
* ``scan_en`` and ``rst_n``, alone on M5, at x 30.97 and 72.59 um, the south
  ends of the channels of ways 3/0 and 3/1;
* ``mnt_cmd_valid``, ``mnt_cmd_data`` (bit 143 first), ``mnt_cmd_ready``,
  ``mnt_cpl_valid``, ``mnt_cpl_data`` (bit 15 first), ``ring_in_valid``,
  ``ring_in_data``, ``ring_out_valid`` and ``ring_out_data`` (bit 31 first),
  x 93.61 to 176.51 um, under replica 2's two pairs at the east end of the
  south tier; ``clk`` stands among them on M5 at x 114.25 um, the south end
  of the channel of way 2/0, between ``mnt_cmd_data[88]`` and
  ``mnt_cmd_data[87]``;
* ``ring_rst_n`` and ``ring_clk``, alone on M5, 1 um either side of the
  centre of the strip east of the south tier, at x 197.48 and 199.50 um.

Power and feed points
~~~~~~~~~~~~~~~~~~~~~

The grid has the layers and the M6 and M7 straps of the five-lane block
(Power), and the abstract has VDD and VSS as pins on M7 only. The chip feeds
the derivative in the same centred pattern: each rail on M7 at a 40 um pitch,
every VSS point 10 um east of a VDD point. On this die the two innermost
pairs have their midpoints 20 um either side of the die's vertical centre
line, and the middle row of points lies on its horizontal centre line. VDD
is fed at (5.430 + 40i, 12.070 + 40j) um and VSS at
(15.430 + 40i, 12.070 + 40j) um, for i from 0 to 5 and j from 0 to 4, less
the point of each rail that falls in the keep-out (VDD at 205.430, 172.070 and
VSS at 215.430, 172.070), so 29 VDD and 29 VSS points. The grid stage prints
every point (``grid: feed`` lines in the floorplan log), and the
derivative's sign-off configurations list the same points as their supply
sources.

Static IR drop is held within 3% on each rail with each SRAM at 3.5 mW. At
the workload's power the derivative drops 2.31% on VDD and 2.47% on VSS at
1.5 GHz, and 2.15% and 2.30% at 1.35 GHz (run signoff-12; specification,
Power grid of the derivative). The chip's own drop up to the feed points
comes on top, and the SRAM power is an estimate.

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The clocks are release 3.0's at both grades, and so are the clock lines of
the standalone files:

.. code-block:: text

   # 1.5 GHz grade, kloof_kvp4_1g5.func.sdc
   create_clock -name clk -period 666.7 [get_ports clk]
   create_clock -name ring_clk -period 4000 [get_ports ring_clk]

   # 1.35 GHz grade, kloof_kvp4.func.sdc
   create_clock -name clk -period 740.7 [get_ports clk]
   create_clock -name ring_clk -period 4000 [get_ports ring_clk]

   # shift, both grades, kloof_kvp4_1g5.shift.sdc and kloof_kvp4.shift.sdc
   create_clock -name clk -period 10000 [get_ports clk]
   create_clock -name ring_clk -period 10000 [get_ports ring_clk]

Every clock has 22 ps of setup and 8 ps of hold uncertainty. The chip must
keep ``clk`` and ``ring_clk`` asynchronous to each other at both grades. At
1.5 GHz a ring period is 6.0 core periods within 0.3 ps, and the crossings do
not rely on that ratio, but the two clocks must not come from one source or
have their phases locked. The reset minimum low times (24 ns for ``rst_n``,
64 ns for ``ring_rst_n``) and the port budgets of each grade are those of the
Clocks and resets and Port budgets sections.

The port budgets count from the mean arrival at the block's registers, which
sign-off reads as 310.7 ps for ``clk`` at SS (206.2 ps for ``ring_clk``). The
port registers of ``clk`` stand within 11.5 ps of that mean at SS (run
signoff-12).

Scan of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The 16 chains keep their ports and clocks: chains 0 to 13 on ``clk`` and
chains 14 and 15 on ``ring_clk``. The ``clk`` chains hold 809 to 814 flops
and the ``ring_clk`` chains 772 and 774, so a pattern takes 814 shift cycles
(8.14 us at 100 MHz). Our scan shift run passes all 12,917 flops through the
chains on the signed-off layout (run signoff-12).

What was not checked on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The views agreed with sign-off's extraction to 0.000 ps in every port
  group, mode and corner at both grades (``make measure-views-signoff``, run
  release-7). No port slack table of the derivative is given here.
* DRC ran on one draw of 88 of the die's 437 windows at each grade
  (run signoff-12).
* The SRAM view, antenna and crosstalk notes of What the layout leaves out
  and What was not checked apply to the derivative as they stand, with 16
  empty SRAM cells in its GDS.
