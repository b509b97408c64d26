First synthesis and lane count
==============================

This is the first synthesis of the complete RTL, run with ``make synth`` at the
default ``LANES = 4``, and again with ``make synth LANES=3
SYNTH_DIR=build/synth/lanes3`` and ``LANES=5`` into ``build/synth/lanes5``.
The parameter was changed for these runs only. All three read the same RTL,
the functional constraints at 740.7 ps and the SS LVT libraries.

Size
----

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - SRAMs
     - Cell area (um2)
     - Total area (um2)
   * - 2
     - 26,027
     - 8,827
     - 8
     - 4,277.7
     - 15,285.2
   * - 3
     - 33,533
     - 11,190
     - 12
     - 5,443.0
     - 21,954.3
   * - 4
     - 40,542
     - 13,553
     - 16
     - 6,573.1
     - 28,588.2
   * - 5
     - 48,108
     - 15,916
     - 20
     - 7,733.2
     - 35,252.0

Cells include the SRAMs. The LANES = 2 row comes from the same kind of run
(``build/synth/lanes2``) and is shown for the slope only.

Each lane adds about 7,400 cells and 2,360 registers. The planned size of
80,000 cells is not reached in the accepted range: LANES = 5 comes nearest,
at 48,108 cells, and LANES = 4 gives about half the estimate. A third of the
cells are registers, because every lane carries its request, three candidates
and the pipeline stages of the check through ten cycles. Layout adds buffers,
scan multiplexers and hold cells on top of these counts.

The floorplan is drawn for four lanes, and another lane count needs its own
arrangement before placement goes on, so ``LANES`` stays at 4 until that
decision is made.

Timing
------

By its estimate of the layout (wires, clock tree, port buffers), synthesis
misses the 740.7 ps clock by 16 ps. The misses are on outputs of the engine:

.. code-block:: text

   u_engine.cmd_ready       -> mnt_cmd_ready     slack -16.2
   u_engine.cpl_valid       -> mnt_cpl_valid     slack -11.8
   u_engine.cpl_data[1]     -> mnt_cpl_data[1]   slack  -9.8

Each of these is a register driving its port through one inverter, which the
QN-only flops need. Synthesis counts the port budget from the clock's source
and takes off a clock tree of about 168 ps. After clock tree synthesis the
budgets count from the mean clock arrival at the registers, so these misses
are expected to vanish. That is not yet shown by a layout.

The worst paths between registers have 26 to 33 ps of slack:

.. code-block:: text

   u_rst_sync.q                    -> u_engine.commit_hold[1]               +26.1
   g_rep[0].u_lane.request[0]      -> g_rep[0].u_lane.stage1[47]            +30.7
   g_rep[3].u_way0.way_data[29]    -> g_rep[3].u_lane.g_candidate[0].u_check.above_start   +31.5
   g_rep[3].u_lane.request_end5[1] -> g_rep[3].u_lane.g_candidate[2].u_check.bounds_ok     +33.3

The first ends at the engine's 3-bit commit hold count. One gate there
combines the synchronized core reset with ``mnt_cmd_valid``, and its output
fans out through nets of 38 to 48 loads, which also steer the enables of the
432 seed registers. The second is the 49-bit request end in
the first lane stage. The third and fourth are the region checks of the
second check stage.

The timing report with ideal clocks and unbuffered nets gives -167.7 ps and a
total of -37,460.8 ps, all from ``mnt_cmd_valid`` into the enables of the
engine's seed and kick-bound registers. That report buffers no net, and the
estimate, which buffers such nets, puts the worst path from any input port
at 135.6 ps of slack. The total is therefore not carried into the table.

Not checked
-----------

Hold is not timed by synthesis. The port misses above rest on the estimate
of the clock tree, and no figure here comes from a placed design.
