First five-lane routes
======================

Runs route-1 to route-4 are ``make route`` and then ``make eco`` on the
synth-2 netlist with the place-2 floorplan, 8 threads each, about one minute
a route. Each took one cause out, in this order.

route-1: supply vias at the edge straps
---------------------------------------

The router ended with 2,072 markers after seven rounds, every one a V6 cut
spacing fault on VDD or VSS:

.. code-block:: text

   [WARNING DRT-9910] 2072 violations are left after 7 rounds; this layout does not close.
   violation type: Cut Spacing   srcs: net:VDD   bbox = (77.6140, 1.6340) - (77.6180, 1.6660) on Layer V6

All lay on the two lines where the M6 edge straps ended, x = 77.85 um (VDD)
and 167.85 um (VSS). There the straps ended on the centre strap of an M7
group, and the partial via array that they got stood 4 nm from the full one
beside it. The edge straps now end in the gap after that strap
(commit c0cd647). Signal routing was already clean, and setup was +33.8 ps at
SS after routing.

route-2: a request gate's enable
--------------------------------

After the fix the clock stage first stopped on a scan chain that its tracer
lost: repair had buried a link 12 inverters deep in a request bit's fanout,
past the tracer's depth of 8, which is now 32. The route stage then stopped
at its floor, with one endpoint at -31.0 ps after repair:

.. code-block:: text

   Startpoint: lane_req_valid[1] (input port clocked by clk)
   Endpoint: g_rep[1].u_lane.u_request_gate.u_icg (rising clock gating-check end-point clocked by clk)
     464.84  464.84   clock network delay (propagated)       (the mean arrival that the budget counts from)
     180.88  921.58   clock network delay (propagated)       (the gate's own clock)
     -31.04   slack (VIOLATED)

The gate's clock came 284 ps ahead of the mean arrival, because the tree
below it spread over the west strip: placement had left the gate 85 um from
its registers.

route-3: gates at their registers
---------------------------------

Each clock gate was moved to the median place of its registers after global
placement. The miss fell to -15.9 ps, but the gate's clock still came 271 ps
early, so the cause was the enable itself: an input port drove a clock gate
whose clock is early by construction, while the port's budget counts from the
mean arrival.

route-4: the request gate on ``lane_slot_open``
-----------------------------------------------

The RTL took the request gate's enable from ``lane_slot_open`` (commit
f79f629). The layout then routed
clean:

============================  ==========  ==========  ==========
Figure                        route-2     route-3     route-4
============================  ==========  ==========  ==========
Setup at global route, SS     -31.0 ps    -15.9 ps    +24.2 ps
Setup routed, SS              not routed  not routed  +50.0 ps
Hold routed, FF               not routed  not routed  +7.9 ps
After the ECO, SS / FF        not routed  not routed  +50.0 / +12.6 ps
Router markers                not routed  not routed  0
Cells after the ECO           not routed  not routed  61,623
============================  ==========  ==========  ==========

The same flow without the gate move gave 62,265 cells and +33.7 ps of setup
after the ECO, so the move stays. Global routing still ends with 161 gcell
edges over their adjusted capacity, in the band at x 57 to 77 um and 160 to
170 um, and the detailed router clears them in its first rounds with no
marker left. The layout of route-4 is the one that run signoff-5 judged.
