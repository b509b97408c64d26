Five-lane floorplan and placement
=================================

Run place-2 is ``make place`` with the first five-lane floorplan, on the
five-lane netlist of the four-lane RTL (47,478 cells, run synth-1), at 740.7 ps
and 6 threads. It decided the arrangement that every later five-lane run
keeps.

.. image:: place-2.png
   :alt: Placed five-lane layout: two tiers of SRAMs, the split way's single
         banks at the west end of both tiers, the band between them and the
         keep-out in the north-east corner
   :width: 480

Arrangement
-----------

The north tier holds replica 4's single bank 4/1/0 and four pairs up to the
keep-out, and the south tier the single bank 4/1/1 and five pairs, which
leave a 6.66 um strip at the east edge. The split way's two banks stand in
one column at the west, facing the west strip. The outline rule gives a die
of 245.700 x 204.930 um (50,351 um2), and the floorplan check passed with no
failure.

=============  ========  =========================================
Margin         Width     Note
=============  ========  =========================================
West strip     9.54 um   both tiers, at least 5.4 um
Channels       4.50 um   never under 3.8 um
Band           31.82 um  y 86.56 to 118.38 um
East strip     6.66 um   under the keep-out
=============  ========  =========================================

Budget and densities
--------------------

The region budget, from each unit's area in the netlist with scan flops
counted, put the east area at 73.2% at global placement with the snapshot
crossing in it. The crossing (356.7 um2) was moved to the band, which left
every region under 65%:

.. code-block:: text

   budget region west_strip   1944.7 um2 free, 1106.6 um2 planned, 56.9% at global placement
   budget region band         5337.5 um2 free, 3309.3 um2 planned, 62.0% at global placement
   budget region east_area    3832.5 um2 free, 2447.9 um2 planned, 63.9% at global placement
   budget total 8787.3 um2 of cells, worst region 63.9% at global placement, limit 65%
   region density worst 62.2%, limit 65%     (global placement)
   region density worst 64.9%, limit 65%     (placed, channel_0/0)
   wns max 0.00

Timing
------

Placed timing at SS with scan flops, clock gates, OCV and uncertainty met the
period (WNS 0.0 ps after repair). The worst class was still ``mnt_cmd_valid``
into the engine's seed enables (+23 ps), which the landing registers of run
synth-2 remove. After the clock tree setup was -12.3 ps at SS, and a global
route alone overflowed on 276 gcell edges, mostly at the south ends of
replica 2's channels, where the maintenance port buffers had been legalized.
The first five-lane routes (run route-1) took both up.

Grid
----

The four-lane grid on this die gave an estimated 4.7% (VDD) and 6.9% (VSS) of
static drop at an assumed 261 mW, because the 40 um feed pattern leaves
37.85 um at each side edge without a column of one rail. M6 straps of
0.544 um, M7 groups of seven straps at each feed column and M6 edge straps
brought the estimate to 2.30% and 2.66%. These are estimates from the power
grid analysis on the placed layout; the sign-off reads the routed layout.
