Placement at 740.7 ps
=====================

Run place-1 is ``make place`` on the complete RTL at LANES = 4, with the
request end moved to n+4 (commit e82b459), on the planned floorplan: die
222.1 x 185.2 um, sixteen SRAMs in two rows of four facing pairs, 4.5 um
channels, the north-east keep-out, 16 scan chains stitched by location. Timing
is at SS with placement parasitics and ideal clocks, scan flops and clock gates
in, 5% OCV and 22 ps setup uncertainty, from the functional constraints.

Before setup repair
-------------------

Placement with only slew and capacitance repair missed by 116.6 ps
(TNS -598.7 ps). Every failing path was a long wire or a long carry, not deep
logic:

.. code-block:: text

   mnt_cmd_data[40]   -> u_engine.command_entry[40]   -116.6  4 buffers over 174 um
   lane_req_data[467] -> g_rep[2].u_lane.request[147]   -9.3  4 buffers over 158 um
   u_counters.success_q[1] -> u_counters.count[5][31]  -114.1  17 gates, 268 um

An earlier run of the same flow, before the RTL change, had lanes 2 and 3's
49-bit request-end add in the cycle after the request register, and it was
the worst path (-109.4 ps): the adder pulled the request registers east toward
the south row. Moving the add to n+4, in the band, removed that path.

After setup repair
------------------

Setup repair on placement parasitics (``repair_timing -setup`` and a new
detailed placement) meets the clock:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS (ps)
     - -116.6
     - 0.0
   * - TNS (ps)
     - -598.7
     - 0.0
   * - Placed cells
     - not recorded
     - 45,010
   * - SLVT share
     - not recorded
     - 3.6%
   * - Worst region density
     - 64.7% (north channel 1)
     - 66.0% (north channel 0)

The floorplan check passes every item but one: north channel 0 is at 66.0%
after repair, over the 65% that the plan holds after global placement. The
cells that repair added went into the channel beside the way registers.

Not checked
-----------

Hold is not repaired or reported at this stage. No clock tree exists, so the
port budgets still count from the ideal clock, and the slack has no routing
parasitics. The density figures are from the check's own grid count.
