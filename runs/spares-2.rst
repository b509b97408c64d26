Spare shares beside the check units
===================================

Run spares-2 built release 3.0's RTL through the timing ECO at 666.7 ps and
four threads three times: with release 2.0's spare set, with one share of two
groups beside each of the 15 check units, and with three groups a share. The
second is the one kept, and its layout was rebuilt to the same DEF byte for
byte. Figures are the flow's extraction.

Cause
-----

The plan put a share within 20 um of each check unit's ``rights_ok`` and
``bounds_ok`` registers. With release 2.0's flow, global placement left the
two registers of one unit up to 84 um apart, and ``rights_ok`` of lanes 0, 1
and 3 about 38 um up a channel, so no place lay within 20 um of both. Each
share now stands in the band at the point nearest the midpoint of its unit's
two registers, and both registers are moved to the share and fixed with it
before the global placement is written. Left free, later placement pulled
``rights_ok`` back by 24 to 26 um.

Results
-------

==================================  ===============  =================  =================
Figure                              Release 2.0 set  2 groups a share   3 groups a share
==================================  ===============  =================  =================
Spare cells, without ties           1,020            870                1,241
Setup at SS, after the ECO          +44.9 ps         +33.2 ps           +52.1 ps
Hold at FF, after the ECO           +10.5 ps         +11.0 ps           not kept
Placed cells                        59,951           59,556             not kept
Fullest channel, routed             not measured     66.0% (0/0)        66.1%
West strip, routed                  not measured     72.6%              not kept
Farthest share cell to its unit     n/a              4.8 to 7.0 um      not kept
==================================  ===============  =================  =================

The worst path of the kept layout is ``mnt_cmd_data[78]`` into its landing
register through an input buffer and two hold buffers, not a check unit. The
ECO repairs setup before hold, so setup lost to hold buffers on such a path
is not won back. With three groups the same path was not the worst, so the
loss is taken as layout variation. The paths into and out of the moved
registers kept at least 116.3 and 214.8 ps of setup slack.

Every check unit has an ungated leaf for a spare flop. In lanes 1 to 4 the
flop would connect 0.3 to 2.6 um from its leaf. Lane 0's three shares all
take ``clknet_leaf_126_clk``, 21 to 41 um away, since the leaves beside them
also clock port registers of other lanes.

``make check-floorplan``, its 26 bad cases (two new: a share moved 28.7 um
away, and a routed west strip at 80.9%), ``make report-spares``,
``check-scan``, ``check-clocks`` and ``equiv`` passed on the kept layout. The
rest of the own checks and sign-off were not run on it.
