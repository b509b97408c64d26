Trial placements at 666.7 ps
============================

Run place-3 is four trial netlists of the release 3.0 RTL, each synthesized
and placed with ``make place`` at 666.7 ps and four threads, with scan flops,
clock gates, 5% OCV, 22 ps of setup uncertainty and 10% on the SRAM view.
Each trial adds one RTL change to the one before, so each row differs from
the last by that change alone. Slacks are at SS with ideal clocks, after the
placement stage's repair.

====  ============================================  ======  =========  ==========  =======  =========================================
Run   RTL                                           Cells   Registers  Cell area   Worst    Worst placed endpoint, slack
                                                                        (synth)     region
====  ============================================  ======  =========  ==========  =======  =========================================
t0    release 2.1's function as RTL                 47,948  15,721     35,221.5    66.0%    ``bounds_ok`` of lane 3's stash check, +51.7 ps
t1    check units by group carries                  46,022  15,101     34,933.8    64.1%    ``request_end4[45]`` of lane 4, +49.5 ps
t2    request end in two steps                      45,748  15,111     34,897.6    62.9%    ``request_end_low3[31]`` of lane 1, +51.7 ps
t3    counters by halves                            45,822  15,111     34,901.5    62.9%    ``count[16][31]``, +40.4 ps
====  ============================================  ======  =========  ==========  =======  =========================================

Cause
-----

At t0 the check units are the block's slowest logic. The way register feeds
a 49-bit add into ``region_end`` at n+5 and a 49-bit compare into
``bounds_ok`` at n+6, and the lower bound is a 48-bit compare. Synthesis
builds each as a chain of AO and OA cells. A first form of the fix that kept
the lower bound as two 24-bit compares still had thirteen OA cells in a row
into the low half's register (+26.6 ps placed). Placement repair hides part
of the depth with SLVT and sizing, so the placed slacks sit near the
repair's own target, but the depth is what the routed and extracted layout
pays for.

The fix (t1) never forms the region end. ``request_end <= start + length``
holds exactly when ``start + length + ~request_end + 1`` reaches 2^49, so the
three operands pass one carry-save level and each check registers the
carries of seven 7-bit groups, with and without a carry in. The lower bound
registers the carries of six 8-bit groups of ``address + ~start``. The
second stage resolves both carry outs from 27 registers. The worst check
path then fell off the top of the list (+61.4 ps), and 1,010 registers of
region ends, request ends and lower bounds gave way to 405 carry registers.
The worst region (channel_3/1 at t0) went from 66.0% to 64.1%, under the
65% limit at global placement.

At t1 the lane's 49-bit request end add at n+4 was the worst path. t2 adds
the low 32 bits with their carry at n+3 and the high bits plus the carry at
n+4, and the length leaves the pipeline at n+3.

t3 split each 32-bit counter into halves with a carry select. Its placed
slack fell to +40.4 ps on the counters themselves, since synthesis built the
low half's carry as a chain and the select drives 16 loads, so the change
was taken back. The RTL is t2's.

Routed results
--------------

Both t2 and t3 were taken through the clock tree, routing and the timing
ECO at six and eight threads. The ECO aims at 45 ps of setup on the flow's
extraction, and both ended there:

==================================  =========  =========
Figure (flow extraction)            t3         t2
==================================  =========  =========
Setup after the tree, SS            +40.6 ps   +39.4 ps
Setup after routing, SS             +38.9 ps   +32.3 ps
Setup after the ECO, SS             +44.9 ps   +44.9 ps
Hold after the ECO, FF              +13.1 ps   +10.5 ps
Placed cells after the ECO          59,232     59,951
SLVT share                          5.0%       8.1%
==================================  =========  =========

The n+2 transport to lane 2's way-1 channel, the pre-read path at most risk
(DR-25), did not appear among the 50 worst placed endpoints of any trial;
its figure on the signed-off layout is in run signoff-10.
