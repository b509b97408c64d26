Four-lane floorplan and trial placement
=======================================

Run place-4 is the placement stage (``make BLOCK=kloof_kvp4 place``) of the
derivative's final flow, two tiers of four pairs, on the netlist of run
synth-3, at 666.7 ps and eight threads. Scan flops, clock gates, 5% OCV,
22 ps of setup uncertainty and 10% on the SRAM view are in. The region plan
is the finer lane cut of the specification (Regions of the derivative), and
the pins come from the pin placement of commit 1815dda. The same build went
on through the clock tree, routing and the timing ECO to the layout that run
signoff-12 signed off, so the record also gives the global route and the
routed densities. The run decided the derivative's arrangement.

.. image:: place-4.png
   :alt: Placed four-lane layout: two tiers of four SRAM pairs, the narrow
         band between them, the west strip, the east area below the keep-out
         in the north-east corner, and the clock, reset and scan enable pins
         at the south ends of three channels
   :width: 480

The picture was made from this run's placed DEF with ``make -o
build/kloof_kvp4/pnr/2_place.def BLOCK=kloof_kvp4 picture
PICTURE_DEF=build/kloof_kvp4/pnr/2_place.def``.

Arrangement
-----------

The north tier holds replicas 0 and 1 and ends at the keep-out, and the south
tier holds replica 3 and then replica 2, whose pairs end beside the east
area. The outline rule gives a die of 220.860 x 184.140 um (40,669 um2),
under the 41,500 um2 ceiling.

.. code-block:: text

   floorplan: cells 7228.6 um2 (scan flops counted), macros with halos 25758.7 um2
   floorplan: die 220.860 x 184.140 um, core 219.780 x 183.060 um
   floorplan: keep-out 176.688 137.970 220.860 184.140
   floorplan: channels 4.20 um, west strip 9.59 um, band 11.03 um (y 86.560 to 97.592), strap pitch 3.5960 um
   floorplan: north tier x 10.128 to 176.688, south tier x 10.128 to 176.688, east strip 43.63 um
   pins: scan_en at x 30.948
   pins: rst_n at x 72.588
   pins: clk at x 114.228

No other arrangement was placed. The one-row R90 arrangement had already been
dropped on its arithmetic (DR-28), and this one met its region budgets and
the clock, so no third was drawn.

Budget and densities
--------------------

The plan puts the three large regions near 60% and the channels near 49%. At
global placement the band came out fullest, at 63.0%:

.. code-block:: text

   budget region west_strip   1755.2 um2 free, 1085.2 um2 planned, 61.8% at global placement
   budget region band         1837.5 um2 free, 1110.8 um2 planned, 60.5% at global placement
   budget region east_area    5996.3 um2 free, 3605.5 um2 planned, 60.1% at global placement
   region west_strip         1087.0 um2 of cells in   1755.2 um2 free, density  61.9%
   region band               1157.5 um2 of cells in   1837.5 um2 free, density  63.0%
   region east_area          3718.9 um2 of cells in   5996.3 um2 free, density  62.0%
   region density worst 63.0%, limit 65%

The budget lines are shortened here. The eight channels came out at 51.6% to
59.4%, and the specification gives every region with its routed density.
Against release 3.0's layout the derivative runs somewhat fuller, and stays
under both limits:

==================================  ======================  ==================
Figure                              Release 3.0 (spares-2)  Derivative
==================================  ======================  ==================
Die area                            50,340.2 um2            40,669.2 um2
West strip, channels, band          9.49, 4.50, 31.82 um    9.59, 4.20, 11.03 um
Worst region, global placement      60.8% (east area)       63.0% (band)
West strip after routing            72.6%                   74.6%
Fullest channel after routing       66.0% (0/0)             68.9% (3/1)
Worst placed endpoint, SS           +51.7 ps (t2, place-3)  +59.0 ps
==================================  ======================  ==================

After the placement stage's repair the band reached 66.9% and the west strip
65.7%. The floorplan check holds only the global placement to 65%, so these
do not fail it, but they show how little room the band keeps. After routing
the west strip is 0.4 points under its limit of 75%.

Timing
------

Placed timing at SS with ideal clocks met the period with +59.0 ps after
repair. The worst endpoints are the maintenance completion outputs
(``mnt_cpl_data[12]`` at +59.0 ps and ``mnt_cpl_data[11]`` at +59.5 ps)
against their 50% budget, and the first register is lane 3's bucket
register ``lk_bucket0[7]`` at +61.3 ps (the placement's endpoint report).

The specification (Timing of the derivative) gives the slack of every later
stage. The layout after the ECO kept +48.3 ps of setup at SS and +11.0 ps of
hold at FF on the flow's extraction.

Global route
------------

Global routing ended with 341 gcell edges over the capacity left by the
adjustment, by 357 tracks, each with free tracks still, and with 343 edges
(357 tracks) after the repair. M4 holds 177 of those tracks, M6 106, M2 72
and M3 2. The tightest spot, (153.9, 115.1) to (156.2, 117.4) um in channel 1/1 of
the north tier, came to 104% of what detailed routing can fill, and 0.1% of
the die was above 100%. Detailed routing and the ECO's reroute of 1,712 nets
both ended with no violation, with 610,741 um of wire.

Floorplan check
---------------

The floorplan check with the derivative's targets passed every item on this
run's DEFs and on the DEF after the ECO (``check_floorplan: 0 failed``):
outline, keep-out, tiers, channels, west strip, the placed utilization
(62.6%, target 58% within 7 points), every region density, the routed
limits, pins, scan chains and spares.

.. code-block:: text

   PASS utilization: 7823.2 um2 of cells in 12489.2 um2 free, 62.6%, target 58% within 7 points
   PASS density/band: 63.0% of 1837.5 um2 after global placement, 66.9% placed
   PASS density/routed/west_strip: 74.6% of 1755.2 um2 after routing, limit 75.0%
   PASS pins/sides: requests west and responses east on M4 and M6, maintenance and ring under the south tier's east end, clock, reset and scan enable pins at a channel's or the east strip's south end, on M5 and M7

Pins of the first placement
---------------------------

The first placement of this arrangement put ``scan_en``, ``rst_n`` and
``clk`` under bank 1 of ways 3/0, 3/1 and 2/0, one bank width (18.72 um)
east of the channels where they belong. The pin placement counted a single
bank at the west end of each tier, as the five-lane block has. The floorplan
check failed all three on ``pins/sides``, a real miss of the rule of DR-12.
The pin placement now finds the channels from the tiers, and the three pins
stand at the channels' south ends (pin lines above). The bad case
``floorplan_clock_under_sram`` moves ``clk`` under an SRAM again and fails
as it must.

The first copy of the floorplan check also read the five-lane block's
targets. It failed two channels of exactly 4.200 um (a rounding fault of the
check), the placed utilization against a 5 point band, and the shares that
the derivative plans in the east area. The derivative's own targets
(scripts/floorplan_targets_kloof_kvp4.tcl and the spare plan) settle those,
and the specification gives the reason for the 7 point band (Outline of the
derivative).

Decision
--------

The two-tier arrangement with 4.2 um channels and the finer region plan is
kept. Every region is under 65% at global placement, the west strip and the
channels are under 75% after routing, and the placed slack is +59.0 ps at
666.7 ps. The first full pass at both grades (run signoff-12) was made on
this layout. The west strip's 0.4 points of room after routing is the
tightest margin of the floorplan.
