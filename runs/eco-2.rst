Zero-access fix in metal
========================

Run eco-2 is release 2.1's metal-only stage (eco/zero_access.tcl and the
router session after it) on release 2.0's routed DEF, rebuilt by make to the
digest of run release-4 (sha256 81fa112a...80ed). Each trial below ran in
under a minute at eight threads. The figures are the flow's own extraction
unless a line says sign-off.

========================================  ===============  ===============
Figure                                    trial 1          eco-2
========================================  ===============  ===============
Where the rule joins                      ``rights_held``  ``rights_ok``
                                          D input, n+5     D input, n+6
Spare cells used                          25               40
Spare flops used                          0                5
Nets touched and laid again               70               90
Setup at SS, whole block                  -332.6 ps        +49.0 ps
Hold at FF, whole block                   +13.3 ps         +13.3 ps
Setup at SS, sign-off (release 2.0:       not run          +59.8 ps
+59.7 ps)
Hold at FF, sign-off (release 2.0:        not run          +11.3 ps
+11.3 ps)
Cells added, removed, resized, moved      0                0
========================================  ===============  ===============

Trial 1. The first form put an AND of "some access bit set" in front of each
check's ``rights_held`` register, with the OR of the four bits from two NAND2
gates on the inverted outputs of the ``stage4`` access registers. Setup at SS
failed by 332.6 ps on lane 1's check of candidate 1. The ``stage4`` register
has only QN at x1 drive, and its new branch to the spare cluster, 93 um away,
took its load from 12.2 to 35.5 fF. The compare's own path then had to go to
the cluster and back for the AND:

::

  130.30  483.95 ^ g_rep[1].u_lane.stage4[49]$_DFF_P_/QN (SDFHx1)   release 2.0, 12.22 fF
  237.26  592.26 ^ g_rep[1].u_lane.stage4[49]$_DFF_P_/QN (SDFHx1)   trial 1, 35.49 fF
   77.13 1129.38 ^ _081774_/Y (INVx1_ASAP7_75t_SL)                   trial 1, 17.34 fF to the cluster
  159.98 1289.36 ^ spare_lane1_g07_mux0/Y (AO22x1)                   trial 1, back to the register
                 -332.57   slack (VIOLATED)

This endpoint had 117.8 ps of setup slack in release 2.0, the least of the 15
``rights_held`` registers, and the lane 1 cluster stands up to 84 um from
them, so no choice of group could bring the detour under that.

eco-2. The rule now joins one register later. A spare flop registers the OR
of the access bits beside ``rights_held`` (``access_given5``), and the AND
sits in front of ``rights_ok``, between two registers with 483 to 616 ps of
setup slack in release 2.0. The access bits are tapped at the net of their
inverter and buffer tree, in the bits' own polarity, that passes nearest the
group, so the x1 registers gain no long load; the NOR2 gates then give the
OR with a NAND2. The RTL patch was rewritten in this form, and the stage
picks, in each lane, the free group nearest the taps and the ``rights_ok``
registers:

::

  zero_access: lane 0 access taps net769 33.3 um, _048880_ 33.3 um, net6518 11.4 um, net6520 11.4 um
  zero_access: lane 1 access taps net10729 6.2 um, net894 6.2 um, _049348_ 35.1 um, _049349_ 35.1 um
  zero_access: lane 2 access taps net9411 9.1 um, net5520 9.1 um, net5521 9.6 um, net5522 9.6 um
  zero_access: lane 3 access taps _050283_ 24.0 um, _050284_ 22.0 um, _050281_ 23.5 um, _050282_ 23.5 um
  zero_access: lane 4 access taps net5602 6.0 um, _050767_ 6.0 um, net5603 6.8 um, net5604 6.8 um
  zero_access: 90 nets touched, 40 spare cells used
  7_zero_access: 0 wiring faults, 0 routing markers

Each spare flop takes the ungated leaf nearest to it among those that clock
its lane's band pipeline registers and hold no port register, clock gate or
SRAM. Its clock pin adds a branch to the leaf, and the router laid the whole
leaf again. On sign-off's extraction the leaves' arrivals moved later:

===================  =====  ====================  ====================
Leaf (lane)          Sinks  SS, release 2.0 (ps)  SS, release 2.1 (ps)
===================  =====  ====================  ====================
clknet_leaf_24 (0)   30+1   342.6 to 343.5        351.0 to 354.5
clknet_leaf_351 (1)  33+1   323.7 to 324.4        334.9 to 339.0
clknet_leaf_370 (2)  32+1   356.5 to 358.2        366.7 to 368.3
clknet_leaf_128 (3)  31+1   353.0 to 353.7        362.1 to 363.3
clknet_leaf_39 (4)   33+1   346.9 to 347.6        355.8 to 357.6
===================  =====  ====================  ====================

None of these leaves holds a port register, so the port skew did not take
the shift (33.8 ps at SS against 34.4 in release 2.0, sign-off), and the
clock skew stayed at 60.7 ps (60.9). The endpoints whose slack moved by more
than 5 ps are listed in run release-5, from ``make eco-slack-changes``.

The router worked on the 90 touched nets alone: every other net came into its
session as special wiring, which it avoids and never moves, and the touched
nets' routes were then spliced into the edited DEF. Apart from those 90
entries, the DEF equals release 2.0's line for line up to its net section,
and every other net's entry is unchanged. The router reported no violation,
and its check of the whole layout counted 18 faults among cells and supplies
that it leaves out, as on release 2.0's layout. Sign-off's frozen check, on a trial of this
layout, found base layers, placement, clock tree (with the five flops as
allowed new sinks), ports, pins, pin order and outline unchanged, and 90 nets
rerouted.

Sign-off's equiv and rtl checks passed on the trial without help. The
project's own proof first gave no verdict: the prover paired no register
with the spare flops' names, and then related no registers at all. With the
five flops named as the RTL registers that they implement, in the proof's
copy of the netlist alone, it proved the netlist in 9 s.

The stage's own guards were each seen to fail once on a bad input, by hand
on copies of this run's files: the splice refuses a routed DEF in which one
touched net (``eco_zero_access_lane1_given5``) came back unrouted
(``hold_wires: eco_zero_access_lane1_given5 was left unrouted``), and the
last session stops on a DEF with that net's wires removed (``7_cut: 1 wiring
faults, 1 routing markers``, then its error). The start check's bad case is
part of ``make signoff`` (``make eco-test-start``).
