Release 2.1
===========

Run release-5 is release 2.1's release run: ``make signoff
SIGNOFF_ARGS="--release -j 8"`` from a clean clone of commit 2b960f2, in a
folder beside the project's, with an empty build/ (a link to an empty folder)
and an empty HOME, and only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and TMPDIR
set. It took 89 minutes at eight threads, beside a clean-clone CI run at
four threads.

It built release 2.0 from the RTL through the timing ECO, GDS and views, to
the DEF of run signoff-8 byte for byte (sha256 81fa112a...80ed), and then
release 2.1: the patched sources, their synthesis, the metal-only stage on
that DEF, its GDS and views. The stage's DEF was byte for byte that of run
signoff-9 (sha256 6396298d...a41a).

::

  zero_access: start build/pnr/6_eco.def is release 2.0's routed DEF (sha256 81fa112a52c53ef3d8f06fd276b133e2ce60b1f4fdc2648cbf96459427dd80ed)
  zero_access: 90 nets touched, 40 spare cells used
  7_zero_access: 0 wiring faults, 0 routing markers
  SIGNOFF PASS kloof_kvp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kloof_kvp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on both layouts, and every bad input failed as it
must: the floorplan check's 24 cases, the scan, power-up, GDS, SLVT, clock,
equivalence, abstract and views cases on each release, the stage's start
check on a changed DEF, the spare report and scan count with lane 0's spare
flop left out of the list, the abstract with a moved pin, and the mask
comparison's cases:

::

  changed_start: refused as it must: zero_access: FAIL start: build/eco/checks/cases/changed_start.def has sha256 be1096550bd4...
  unnamed_spare: report fails as it must: FAIL spares/tied: 2 inputs not on a tie cell, such as spare_lane0_g07_flop0/CLK
  unnamed_spare: scan count fails as it must: scan_flop_count: 1 spare flops clocked but not named as used, such as spare_lane0_g07_flop0
  changed layers: M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0, V5 55/0, M6 60/0, V6 65/0, M7 70/0
  MASKS PASS: 12 of 40 layers changed, 0 instances without a match, 0 failures
  metal_shape: passes as it must: changed layers: M2 20/0, V2 25/0, M3 30/0
  frontend_shape: fails as it must: FAIL layer 110/0 SRAMVT: front-end layer changed, XOR 1.0000 um2 ...
  slvt_swap: fails as it must: FAIL instances: 1 in the previous GDS and 1 in the new have no match in the other
  slvt_swap: fails as it must: FAIL layer 97/0 SLVT: front-end layer changed, XOR 0.0437 um2 ...
  slvt_swap: fails as it must: FAIL layer 98/0 LVT: front-end layer changed, XOR 0.0437 um2 ...

Release 2.1 against release 2.0
-------------------------------

========================================  ======================  ======================
Figure                                    Release 2.0             Release 2.1
========================================  ======================  ======================
Setup at SS (sign-off)                    +59.7 ps                +59.8 ps
Hold at FF (sign-off)                     +11.3 ps                +11.3 ps
Port skew, ``clk``, SS                    34.4 ps                 33.8 ps
Clock skew (sign-off)                     60.9 ps                 60.7 ps
Static IR drop, VDD / VSS                 2.56% / 2.43%           2.56% / 2.43%
Power, TT, workload                       192.9 mW                192.9 mW
Placed cells                              62,551                  62,551
Cells added, removed, resized, moved      n/a                     0, 0, 0, 0
Spare cells used / left                   0 / 1,020               40 / 980
Nets rerouted                             n/a                     90
Mask layers changed                       n/a                     12 (V1 to V6, M2 to M7)
DRC windows judged (of 525)               105; 246 with drc-2     105; 239 with drc-3
========================================  ======================  ======================

Spare cells by cluster after release 2.1 (``make eco-report-spares``):

============  ========  ====  ====
Cluster       Cells     Used  Left
============  ========  ====  ====
lane0 to 4    120 each  8     112
stash         90        0     90
engine        150       0     150
ring          90        0     90
west_north    45        0     45
west_south    45        0     45
============  ========  ====  ====

Every spare used, from the stage's list (build/eco/pnr/reports/), with its
role. In each lane the cells are of one group, g07 in lanes 0, 1, 2 and 4
and g00 in lane 3, so lane 3's are ``spare_lane3_g00_nor20`` and so on:

=======================  ============  ================================
Instance (lane L)        Cell          Role
=======================  ============  ================================
spare_laneL_gNN_nor20    ``NOR2x1``    NOR of access bits 0 and 1
spare_laneL_gNN_nor21    ``NOR2x1``    NOR of access bits 2 and 3
spare_laneL_gNN_nand20   ``NAND2x1``   OR of the access bits
spare_laneL_gNN_flop0    ``SDFHx1``    ``access_given5`` register
spare_laneL_gNN_inv0     ``INVx2``     ``access_given5`` inverter
spare_laneL_gNN_oa210    ``OA21x2``    ``rights_ok`` AND, candidate 0
spare_laneL_gNN_ao210    ``AO21x1``    ``rights_ok`` AND, candidate 1
spare_laneL_gNN_mux0     ``AO22x1``    ``rights_ok`` AND, candidate 2
=======================  ============  ================================

The spare flops' clock leaves, each an ungated leaf of its lane's band
registers with no port register: ``clknet_leaf_24_clk`` (lane 0),
``clknet_leaf_351_clk`` (1), ``clknet_leaf_370_clk`` (2),
``clknet_leaf_128_clk`` (3) and ``clknet_leaf_39_clk`` (4). Their arrivals
before and after are at the end of release-5-slacks.txt and in run eco-2.

The fix in a window of lanes 1 and 2 (x 95 to 150 um, y 80 to 130 um), with
only the SRAMs, the used spares and the touched nets' wires drawn (``make
eco-picture``); release-5.png beside this record shows the whole die:

.. image:: release-5-window.png
   :alt: Lanes 1 and 2's used spare cells between two SRAM tiers, with the
         access taps, clock leaves and rights_ok inputs routed to them
   :width: 480

Slack that moved
----------------

``make eco-slack-changes`` compares every endpoint's setup and hold slack on
sign-off's own extraction of each release. 154 endpoints moved by more
than 5 ps, appeared or went. The list, worst change first, is
release-5-slacks.txt beside this record, generated by that target
(scripts/compare_slacks.py). In short:

* the 15 ``rights_ok`` inputs, now behind a spare AND in their lane's
  cluster: 46 to 221 ps less setup slack, 348.5 ps at least. Their hold
  slack moved by -22.6 to +46.6 ps; the least is 18.3 ps, on lane 4's check
  0, whose shortest path now starts at the lane's spare flop nearby;
* the 15 ``rights_held`` inputs, whose access bits now also feed the taps:
  up to 43 ps less setup slack, 94.9 ps at least (lane 1, check 1);
* the five spare flops' D inputs, new endpoints;
* registers launched or captured on the five clock leaves that took a spare
  flop, which arrive 8 to 15 ps later at SS, and paths that pass near the
  new wires: a few ps each, none near the worst slack.

The worst setup and hold slacks moved by under 1 ps on this extraction.

Views against sign-off's extraction
-----------------------------------

``make measure-views-signoff`` ran on both releases. Release 2.0's table is
run views-1's. On release 2.1 the port slacks on sign-off's extraction lie up
to 15.6 ps from the views' (responses' setup at SS), and the views read up to
9.4 ps more hold slack than that extraction (maintenance outputs at SS).

Not run
-------

Sign-off's antenna check had nothing to judge (the kit has no antenna
rules). The DRC deck judged its default windows in each configuration; run
drc-3 has four further draws on release 2.1. The clock-1 trials were not
signed off.
