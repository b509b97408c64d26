The derivative's layout rules on the five-lane block
====================================================

Run spares-3 built both blocks from release 4.0's RTL through the timing
ECO at 666.7 ps and four threads, with two rules of the derivative now taken
by the five-lane block as well: the ECO's hold repair keeps the setup margin,
and each check unit has a clean leaf within 20 um of its share. Figures are
the flow's extraction. Release 4.0's figures are from its build in run
release-7, read with the same scripts.

Cause
-----

The ECO repairs setup first, and on release 3.0's layout its hold repair was
free to take setup from the paths that it buffered. With the setup margin
kept in hold repair, the ECO alone left release 3.0's routed DEF byte for
byte as before (sha256 48887291...): its 336 hold cells took no setup
endpoint below 45 ps.

The spare report, with the 20 um rule on both blocks, failed release 3.0's
layout on lane 0's three shares::

  FAIL spares/lane0_check0/leaf-distance: clknet_leaf_245_clk reaches a share flop within 44.6 um, limit 20
  FAIL spares/lane0_check1/leaf-distance: clknet_leaf_247_clk reaches a share flop within 23.9 um, limit 20
  FAIL spares/lane0_check2/leaf-distance: clknet_leaf_246_clk reaches a share flop within 30.1 um, limit 20

No leaf there is gated. The leaves beside lane 0's shares clock registers of
lane 0's check units together with one to eight request or response tag
registers of lanes 1 to 3, which are port registers. For
example, ``clknet_leaf_250_clk``, 0.4 um from lane 0's way-0 share, clocks
two registers of that unit and three of lane 2's request and response
registers.

Fix
---

The routing stage now looks at every check unit before global routing. A
unit whose nearest clean leaf is farther than 20 um from its share gets a
``BUFx12`` of its own at the share, driven from the tree net that drives
its old leaf, and its ``rights_ok`` and ``bounds_ok`` registers move onto
it. Lane 0's three units took one each, and no other unit of either block
needed one::

  spares: check 0/0 had its nearest clean leaf 44.5 um from its share, and g_rep[0].u_lane.g_candidate[0].u_check.rights_ok$_DFF_P_ and g_rep[0].u_lane.g_candidate[0].u_check.bounds_ok$_DFF_P_ get a leaf of their own on clknet_6_24__f_clk

Hold slack into the six moved registers at FF moved by -0.7 to +9.2 ps, and
its least is now +28.6 ps (``rights_ok`` of lane 0's way-1 check, +19.5 ps
before).

Results
-------

===================================  ===================  =================
Five-lane block, 1.5 GHz             Release 4.0          spares-3
===================================  ===================  =================
Global route, after repair (SS/FF)   +38.0 / +10.4 ps     +42.8 / +10.1 ps
Routed, before the ECO (SS/FF)       +52.1 / +6.6 ps      +51.9 / +6.3 ps
After the ECO, setup at SS           +52.1 ps             +51.9 ps
After the ECO, hold at FF            +12.4 ps             +11.9 ps
Hold cells added by the ECO          336                  543
Hold cells in the layout             6,946 (477.1 um2)    6,980 (478.4 um2)
Cells after the ECO, SLVT            59,916, 5.3%         59,929, 6.9%
Own clock check, clk skew SS / FF    22.3 / 19.9 ps       25.8 / 18.5 ps
Fullest channel, west strip, routed  66.6%, 72.1%         66.6%, 71.7%
Lane 0's shares to a clean leaf      44.6, 23.9, 30.1 um  0.4, 1.3, 1.2 um
===================================  ===================  =================

The derivative needed no leaf, and its routed DEF came out byte for byte as
release 4.0's (sha256 79296082...), so its figures are release 4.0's:
+48.3 ps of setup at SS and +11.0 ps of hold at FF after the ECO, and 6,400
hold cells.

Hold cells of the five-lane block by class (make report-hold-cells):

=======================  ==============  ===========  ========
Endpoint                 Leaves          Release 4.0  spares-3
=======================  ==============  ===========  ========
flop data                across leaves   986          1,010
flop data                from a port     3,143        3,061
flop data                other           695          736
logic input              other           41           50
mixed                    across leaves   36           40
scan link                across leaves   866          897
scan link                from a port     9            7
SRAM address             across leaves   35           32
SRAM control             across leaves   14           14
SRAM write data          across leaves   1,121        1,133
=======================  ==============  ===========  ========

The three new leaves change the repairs from global routing on, which took
about 1,000 more SLVT cells and put about 200 more hold cells into the ECO,
though the final count moved by 34. The clock check's earliest register at
SS is a counter bit (319.6 ps against a mean of 332.5 ps), not one of the
moved registers.

``make report-spares``, ``make check-floorplan`` and
``make test-check-floorplan`` (26 and 24 bad cases) passed on both layouts,
and ``make test-report-spares`` failed both bad copies of each as it must::

  spares_leaf_far: fails as it must: FAIL spares/lane2_check1/leaf-distance: clknet_leaf_265_clk reaches a share flop within 55.9 um, limit 20
  spares_leaf_port_register: fails as it must: FAIL spares/lane2_check1/leaf: none of the 16 leaves of check unit 2/1 is ungated and free of SRAMs, clock gates and port registers

On the derivative the same cases fail with 41.4 um and with none of 14
leaves. ``make check-clocks`` passed on the five-lane layout. Sign-off, the
views, the GDS and the other own checks were not run on these layouts. The
five-lane block's release DEF check (``make check-release-def``) will fail
on them, since its routed DEF is no longer release 3.0's.

On the gated RTL
----------------

Both blocks were built once more through the ECO after merging the RTL with
the SRAM and holding register clock gates (commit e0c6ae5). The spare
report passed on both. The five-lane block's lane 0 units took a leaf each
again (0.4, 0.7 and 1.3 um), and on the derivative lane 2's way-0 unit,
whose nearest clean leaf was 34.0 um from its share, took one (1.1 um).
``make check-clocks`` passed on both.

==================================  =================  =================
Figure, flow's extraction           Five lanes         Four lanes
==================================  =================  =================
Before the ECO, setup SS / hold FF  +25.4 / +8.1 ps    +38.9 / +9.6 ps
After the ECO, setup SS / hold FF   +18.2 / +13.6 ps   +51.3 / +13.0 ps
Hold cells added by the ECO         814                697
Hold cells in the layout            8,003 (553.5 um2)  7,388 (476.9 um2)
==================================  =================  =================

On the five-lane block the ECO's setup repair reached +36.6 ps of the
45 ps that it aims at, and its session still read +36.6 ps after hold
repair, but the rerouted and extracted layout reads +18.2 ps, on
``lane_req_data[118]`` into lane 0's request register. Hold repair had
sized that input's buffer and a hold cell on its 80 um wire down to
``HB1xp67`` and ``HB2xp67``, and the input buffer now takes 131 ps. The ECO
of release 4.0, without the setup margin in hold repair, gave the same
+18.2 ps on that layout, so a margin equal to the ECO's aim does not cover
this gap between the session's timing and the rerouted layout.

The ECO's hold repair now keeps 75 ps of setup slack, 30 ps more than the
ECO aims at. Its stage was run again on four routed layouts, with setup at
SS and hold at FF after the ECO and the hold cells that it added:

===================================  =======================  =======================
Routed layout                        Hold repair keeps 45 ps  Hold repair keeps 75 ps
===================================  =======================  =======================
Five lanes, release 4.0 (release-7)  +52.1 / +12.4 ps, 336    +52.1 / +12.4 ps, 336
Four lanes, release 4.0 (release-7)  +48.3 / +11.0 ps, 860    +48.3 / +11.0 ps, 856
Five lanes, gated RTL                +18.2 / +13.6 ps, 814    +37.4 / +13.6 ps, 810
Four lanes, gated RTL                +51.3 / +13.0 ps, 697    +51.3 / +13.0 ps, 698
===================================  =======================  =======================

Slack moved on the gated five-lane layout alone, and release 4.0's
five-lane layout came out byte for byte as before. On the gated five-lane
layout the worst path is now ``lane_req_data[549]``, a lane 3 request input
that setup repair left at +36.6 ps in its session, and the lane 0 input
path is no longer among the five worst. With 75 ps the derivative's release
4.0 layout is no longer byte for byte release 4.0's, for four hold cells.
The five-lane layout with the share leaves on release 4.0's RTL was not run
again with it. Both gated layouts were then rebuilt with it from the RTL:
the spare report, its bad cases, the floorplan check and the clock check
passed on both, with 7,997 hold cells (553.2 um2) at five lanes and 7,387
(476.8 um2) at four.
