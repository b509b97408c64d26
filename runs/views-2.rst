Views at two grades against sign-off's extraction
=================================================

Run views-2 built the hand-off views of the release 3.0 trial layout t2 (run
place-3) for both grades, checked them, and measured their port slacks
against sign-off's own extraction of the same layout, before and after the
views took that extraction over. Make rebuilt the layout stages at four
threads from the committed sources, and the ECO stage's DEF came out byte
for byte the same as run place-3's at six threads.

What ran
--------

.. code-block:: text

   make views NUM_THREADS=4 -j 4
   make check-views NUM_THREADS=4 -j 4
   make test-check-views NUM_THREADS=4 -j 4
   signoff run signoff/kloof_kvp_1g5.toml --only slack -j 4 --out build/so_slack
   make measure-views-signoff NUM_THREADS=4 -j 4 \
     SIGNOFF_PARASITICS_kloof_kvp_1g5=build/so_slack/parasitics \
     SIGNOFF_PARASITICS_kloof_kvp=build/so_slack/parasitics

The sign-off run took 4 min and passed its slack check at 1.5 GHz, with
45.8 ps of setup at SS and 11.5 ps of hold at FF. Its ``parasitics`` folder
served both grades' measurement, since sign-off's extraction reads the
layout and the kit's rules and no constraint, and both configurations share
the layout. After the change the views took 3.1 min to build,
``check-views`` 4.4 min, ``measure-views-signoff`` 4.2 min and
``test-check-views`` 6.7 min.

``check-views`` passed at both grades: every port group agreed to 0.000 ps
in both modes, each standalone file came from the constraints that its
grade's configuration names, and the Liberty views agreed with the set
written from each grade's own constraints. All five bad cases failed as they
must at both grades, the new ones on ``sdc/func`` (the other grade's file)
and ``liberty/grade`` (a minimum period 1 ps off). ``measure-views-signoff``
was seen to fail on a folder without ``FF.spef``, an empty folder name, a
table with a short line and a table with a row removed. The Liberty mend was
seen to fail on a Liberty file that has no clock gate.

Differences
-----------

Largest difference of each port group at each corner, over both modes and
both checks, sign-off's extraction less the views, in ps, from
``measure-views-signoff``. Before, the views carried the router's own
extraction with the rules cut to M7 and were timed with the kit's Liberty.
After, they carry OpenROAD's extraction with the kit's full rules, as
sign-off extracts, and are timed with the clock gates' Liberty mended as
sign-off mends it. Both grades gave the same figures, since the grades
differ only in the period and the budgets, which move both sides alike.

=====================  ======================  =====  ======================  =====
Ports                  SS, before              after  FF, before              after
=====================  ======================  =====  ======================  =====
lane requests, in      -4.0 (shift, hold)      0.0    +13.6 (func, setup)     0.0
lane slot open, out    +4.3 (shift, setup)     0.0    +1.7 (shift, setup)     0.0
responses, out         -2.5 (func, setup)      0.0    -2.7 (func, setup)      0.0
maintenance, in        +6.6 (func, setup)      0.0    +3.4 (func, hold)       0.0
maintenance, out       +3.3 (shift, setup)     0.0    +1.7 (shift, hold)      0.0
ring, in               +9.0 (shift, setup)     0.0    +2.1 (shift, setup)     0.0
ring, out              -4.6 (func, hold)       0.0    -5.9 (shift, setup)     0.0
scan, in               +14.0 (func, setup)     0.0    +4.3 (func, setup)      0.0
scan, out              +27.0 (shift, setup)    0.0    +13.2 (shift, setup)    0.0
resets, in             +1.8 (shift, setup)     0.0    +0.7 (shift, setup)     0.0
=====================  ======================  =====  ======================  =====

The measurement times both sides with the same timer and Liberty, and it
picks one reference register for both corners. Sign-off times each corner
in a session of its own, with its mended Liberty, and its timing report
lists the slack of every endpoint with its startpoint. The same table
against the worst port slacks of those reports, at 1.5 GHz:

=====================  ======================  =====  ======================  =====
Ports                  SS, before              after  FF, before              after
=====================  ======================  =====  ======================  =====
lane requests, in      -7.3 (shift, hold)      -2.7   +13.1 (func, setup)     -0.4
lane slot open, out    +6.0 (shift, setup)     +2.7   +1.8 (shift, hold)      +0.4
responses, out         +3.8 (shift, hold)      +2.7   -2.2 (func, setup)      +0.4
maintenance, in        -72.5 (shift, hold)     -2.7   -24.7 (shift, hold)     -0.4
maintenance, out       +5.0 (shift, setup)     +2.7   +2.9 (shift, hold)      +0.4
ring, in               +11.2 (shift, setup)    +0.7   -3.0 (shift, hold)      -1.2
ring, out              -5.0 (func, hold)       -0.7   -6.6 (shift, setup)     +1.2
scan, in               +11.3 (func, setup)     -2.7   -28.5 (shift, setup)    +0.9
scan, out              +24.8 (shift, setup)    +2.7   +12.5 (shift, setup)    -0.9
resets, in             +1.8 (shift, setup)     0.0    +0.7 (shift, setup)     0.0
=====================  ======================  =====  ======================  =====

Cause
-----

The extraction. The router's extraction and sign-off's read the same kit
rules differently. On layout t2:

======================================  ===========  ========  ==========
Extraction                              Capacitance  Ground    Coupling
======================================  ===========  ========  ==========
Router, rules cut to M7 (the flow's)    128.4 pF     83.4 pF   45.0 pF
Router, the kit's full rules            129.0 pF     84.0 pF   45.0 pF
OpenROAD, rules cut to M7               119.2 pF     56.1 pF   63.1 pF
OpenROAD, full rules (sign-off's)       112.7 pF     48.5 pF   64.3 pF
======================================  ===========  ========  ==========

The router's resistance is 1.6% below sign-off's. Taken one at a time, the
router's own engine moved the port slacks by up to 10.3 ps in func (lane
requests, setup at FF) and 18.4 ps in shift (scan outputs, setup at SS), the
rules in OpenROAD by up to 8.6 ps (scan outputs in shift, setup at SS), and
the rules in the router by at most 0.5 ps (2.1 ps on the scan outputs'
hold). The
worst ports read so:

* ``lane_req_data[111]``, setup at FF, 171.6 ps in the views and 185.2 ps on
  sign-off's extraction. The net from ``rebuffer10715`` to lane 0's
  ``request[111]`` register has 29.7 fF in the router's extraction and
  24.7 fF in sign-off's, so its wire takes 67.4 ps against 57.9 ps, and the
  register's setup time falls from 24.6 to 23.2 ps. The reference register
  is 1.4 ps later on sign-off's extraction.
* ``scan_out[15]``, setup at SS in shift, 5,548.5 against 5,575.5 ps. The
  output of ``u_snap_xing.acknowledge`` loads 16.0 fF against 14.2 fF, its
  clock-to-output takes 146.0 against 136.5 ps, and the port is reached
  26.8 ps later.
* ``scan_in[13]`` and ``mnt_cmd_data[85]``, setup at SS, move by 14.0 and
  6.6 ps, of which 1.6 ps is the reference register and the rest the port
  nets (13.1 against 11.9 fF, and 21.4 against 20.8 fF) and their loads.

The reference register. The budgets count from the register nearest the
mean clock arrival, and the mean moves with the extraction: 333.9 ps at SS
and 203.5 ps at FF on the router's extraction, 334.7 and 205.7 ps on
sign-off's. The views counted from ``g_rep[1].u_way0.address[7]``, and
sign-off's extraction picks ``g_rep[1].u_lane.g_candidate[0].u_check.start_carry[2]``.
On ``lane_slot_open[0]``, hold at SS, that alone gave -3.1 ps: the data
arrived 0.1 ps apart on the two extractions, and the reference 3.2 ps
later.

Driving cells and derates. Both sides carry ``BUFx2_ASAP7_75t_L`` on every
input and the same derates, and after the change the measurement reads
0.000 ps everywhere, so neither adds anything.

The clock gates in shift. ``scan_en`` holds every clock gate's test enable
high, and with the kit's Liberty the timer drops the gate's rising arc, so
the registers behind the gates go untimed. Sign-off mends the arc. With the
new extraction but the kit's Liberty, ``mnt_cmd_data[83]`` read 94.1 ps of
hold at SS in shift against sign-off's 25.2 ps, ``mnt_cmd_data[85]``
4,740.5 against 4,721.6 ps of setup, and ``scan_in[15]`` 5,825.3 against
5,795.1 ps of setup at FF. The shift files also counted from other
registers (mean clk arrival 335.3 ps at SS, where the gated registers bring
it to 334.7 ps).

What remains. A standalone file names one reference register for both
corners, and sign-off picks one for each corner in its own session. At SS
sign-off counts from ``u_stash.g_entry[1].entry[28]``, whose mid arrival is
0.07 ps from the views' register. Its clock passes a clock gate, and its
early and late arrivals lie 49.5 ps apart against 44.3 ps, so its late
arrival is 2.71 ps later (359.4 against 356.7 ps) and its early arrival
2.57 ps earlier. Every clk budget at SS therefore lies 2.71 ps (setup) or
2.57 ps (hold) from sign-off's, 0.43 and 0.37 ps at FF, and the ring_clk
budgets up to 1.22 ps. That is the largest remaining difference.

The Liberty views. Written from each grade's functional constraints, the two
sets differ only in the slow view's minimum period of clk, 605.52570 against
605.52576 ps. One set serves both grades.

Not run
-------

The sign-off configuration of the 1.35 GHz grade was not run. Its
measurement used the 1.5 GHz configuration's extraction, and the comparison
with sign-off's own timing reports covers the 1.5 GHz grade only. Neither a
whole sign-off, ``make signoff``, ``make gds``, the abstract check nor CI
was run. The Liberty views were not timed against flat timing.
