Zero-length ECO stage
=====================

Run eco-1 is the ECO stage of release 1.1 (eco/zero_length.tcl) on release
1.0's final routed database, rebuilt by make from commit 1e12db2's scripts to
the same DEF as run signoff-6. Synthesis of the patched RTL gave 47,283 cells
(56 more than release 1.0) and exactly the ten new registers that the stage
adds. Four trials decided the stage's placement, cell choice and repair; each
ran in under 15 seconds at eight threads.

================================  ==========  ==========  ==========  ==========
Figure (flow extraction)          trial 1     trial 2     trial 3     eco-1
================================  ==========  ==========  ==========  ==========
New cells                         80          80          87          81
Fillers replaced                  386         386         412         394
Nets routed again                 283         283         296         284
Setup at SS, whole block          +15.1 ps    +19.2 ps    +18.9 ps    +19.6 ps
Setup at SS, changed endpoints    n/a         +19.2 ps    +18.9 ps    +19.6 ps
Hold at FF, changed endpoints     n/a         +32.6 ps    +15.2 ps    +15.2 ps
Slew, load or fanout faults       n/a         10          0           0
================================  ==========  ==========  ==========  ==========

Trial 1. Every lane's final AND4 and its ``zero_length4`` landed in the
south-west corner. The script took the final gate's target from the places of
the AND5 gates before they were placed, at the origin, so lane 0's AND5
outputs crossed 150 um of die. The target is now the mean of the AND5 gates'
targets. The worst path was still the bounds compare of lane 2's stash
check, which ends in the new OR gate:

::

  Startpoint: g_rep[2].u_lane.request_end5[1]$_DFF_P_
  Endpoint: g_rep[2].u_lane.g_candidate[2].u_check.bounds_ok$_DFF_P_
     1    0.79   12.22   25.31 1013.68 ^ zero_length_2_or_2/Y (OR2x2_ASAP7_75t_L)
                                 15.19   slack (MET)

Trial 2. The OR gates became SLVT (15 cells, 7.8% SLVT before and after),
which gave 4 ps back. The bounds compare is the block's slowest path in
release 1.0 too (+39.6 ps in the flow), so the OR costs about 20 ps of the
block's setup margin. Ten slew faults showed up: ``zero_length4``'s QN drove
the inverter 50 um away beside ``zero_length5``, and some length bits' QN
outputs gained a long branch to an AND gate.

Trial 3. The inverter after ``zero_length4`` became an INVx2 beside it, each
AND5 stands nearer its four length bits, and repair with every standing cell
held buffered the remaining long nets with seven buffers. A sign-off trial of
that layout then showed a lane request input 60 ps faster than in release
1.0: six of the seven buffers sat on nets that the change leaves alone, where
the placement estimate read a slew fault that the routed layout does not
have (``load_slew17999`` on the hold chain of ``lane_req_data[309]``).

::

  20.11  727.33 ^ hold10543/Y (BUFx2_ASAP7_75t_L)     release 1.0
 126.21  871.59 ^ input7425/Y (HB1xp67_ASAP7_75t_L)
  80.83  952.42 ^ hold14570/Y (HB2xp67_ASAP7_75t_L)
  21.38  766.91 ^ input7425/Y (HB1xp67_ASAP7_75t_L)   trial 3
  56.05  822.95 ^ load_slew17999/Y (BUFx2_ASAP7_75t_L)

eco-1. Repair now holds every net that the change leaves alone as well as
every standing cell, and the stage fails if a repair buffer's input lies on
any other net. One buffer remained, on a changed net. The stage stops unless
the 45 changed endpoints (the D pins of the new registers and of the 15
bounds registers, and the scan inputs of the new links) keep the flow's ECO
margins of 10 ps and no net breaks a limit; no further repair was needed.

::

  zero_length: 10 new registers, as synthesis of the patched RTL gives
  zero_length: repair added 1 buffers
  zero_length: 81 cells added, 394 fillers replaced by them and 57 one-site fillers
  zero_length: 284 nets to route
  7_zero_length: slow setup slack 19.6 TNS 0.0, hold slack 23.7 TNS 0.0 ps
  7_zero_length: fast setup slack 204.5 TNS 0.0, hold slack 10.8 TNS 0.0 ps
  zero_length: slow max slack at the 45 changed endpoints, worst 19.6 ps
  zero_length: fast min slack at the 45 changed endpoints, worst 15.2 ps
  zero_length: 0 slew, load or fanout faults

Detailed routing ended with no marker; the 18 violations among cells and
supplies that the router does not count are the same 18 as in release 1.0's
routing. The scan chains that took a new register grew by one or three flops
(chains 0, 2, 3, 7, 8, 9, 11 and 13; 936 to 941 flops).

Two sign-off trials ran on the trial 2 and trial 3 layouts. The first (every
check, before the bench patch) passed frozen (80 cells added, 0 removed,
resized or moved, 355 nets rerouted), slack (+34.1 ps setup at SS, +9.2 ps
hold at FF), equiv, rtl, lvs, power, ir and routing, and failed the bench and
gatesim only on release 1.0's table case, whose zero-length request below the
start now gets success on the RTL and on both netlists. The second, a
recording run on trial 3 with the bench patch, passed (87 cells added, 431
nets rerouted), but its layout was dropped for the reason above; run
signoff-7 is the recording run of the eco-1 layout.

Not done. The stage has no general timing repair: it stops where a changed
endpoint misses the margin, since such a repair would have to place its
buffers in fill too.

No spare cells. Release 1.0's layout carries none, so all 81 cells are new
base-layer cells and release 1.1 needs a full new mask set. A metal-only
version would have needed, in each lane, spares placed before release 1.0's
routing: two scan flops on a chain and a clock leaf, nine AND gates of four
and five inputs near the length bits, two inverters, and three OR gates
beside the bounds registers, 80 spare cells in all.
