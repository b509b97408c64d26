Spare cells in the layout
=========================

Run spares-1 covers the three layouts that decided where the spare cells
stand and how far the timing ECO repairs. Each is the full flow at full size
from release 2.0's RTL (commit 0569c8b), eight threads unless named. Figures
are the flow's, on its own extraction, unless sign-off is named.

========================================  ==========  ==========  ==========
Figure                                    layout A    layout B    layout C
========================================  ==========  ==========  ==========
Spare groups                              50          68          68
Lane clusters anchored on                 all lane    all lane    checks and
                                          registers   registers   merge
ECO setup margin                          10 ps       45 ps       45 ps
Setup at SS before the ECO                +29.5 ps    +27.0 ps    +44.8 ps
Setup at SS after the ECO                 +29.5 ps    +45.6 ps    +49.0 ps
Hold at FF after the ECO                  +11.5 ps    +12.7 ps    +13.3 ps
Nets routed again by the ECO              n/a         1,372       1,331
Placed cells                              62,099      62,360      62,551
SLVT share                                7.3%        7.7%        5.4%
========================================  ==========  ==========  ==========

Layout A
--------

The first spare set had 50 groups, 1.04% of the placed logic's area. The
routed logic is about 8% larger than the placed (layout C: 9,312 against
10,054 um2), which would leave that set under the 1% aimed for, so the set
grew to 68 groups for layout B. Sign-off's slack, electrical, structure, crossings, equiv,
constrained and clocks checks ran on it with their own output folder and
passed: the unread spares and their unclocked flops fail none of them.
Setup at SS read +42.5 ps and hold at FF +8.9 ps in sign-off, against
+29.5 and +11.5 ps in the flow.

The worst path ran from lane 3's way-0 read data through the region end
adder, and ended in three hold buffers (95 ps) in front of the register:

::

   g_rep[3].u_way0.way_data[27]$_DFF_P_/CLK   333.50
   ... adder, 17 cells ...                    894.92
   hold14994/Y (HB3xp67_ASAP7_75t_L)          941.74
   hold16272/Y (HB1xp67_ASAP7_75t_L)          965.25
   hold17041/Y (HB1xp67_ASAP7_75t_L)          989.81
   region_end[36]$_DFF_P_/D                   989.87
   slack (MET)                                 29.48

The timing ECO repaired only below its 10 ps margin, so it left this path.
The margin became 45 ps, the flow's reading of release 1.0's 54.1 ps in
sign-off (release 1.0 read +39.6 ps in the flow).

Layout B
--------

With 68 groups and the 45 ps margin the ECO took setup from +27.0 to
+45.6 ps. The lane clusters followed the median of all their lane's
registers, most of which are the request pipeline in the band's west half,
so the clusters of lanes 0, 3 and 4 stood within 10 um of one another at
the band's west end, and lane 3's and lane 4's overlapped. A fix in a lane's
checks would have reached them from the channels, up to 170 um away.

Layout C
--------

Each lane's cluster now follows only the registers of its three candidate
checks and its merge. The clusters moved to x = 51, 125, 115, 91 and 41 um
for lanes 0 to 4, beside their replicas' channels, and setup before the ECO
rose from +27.0 to +44.8 ps. This is release 2.0's layout: its DEF was the
same at four and at eight threads. Sign-off read +59.7 ps of setup at SS and
+11.3 ps of hold at FF on it (runs signoff-8 and release-4).
