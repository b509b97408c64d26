First synthesis and lane count
==============================

This is the first synthesis of the complete RTL (commit 830a592), run with
``make synth`` at the default ``LANES = 4``, and again with ``make synth
LANES=N SYNTH_DIR=build/synth/lanesN`` for N = 2, 3 and 5. The parameter was
changed for these runs only. All of them read the functional constraints at
740.7 ps and the SS LVT libraries.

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
     - 25,805
     - 8,725
     - 8
     - 4,237.2
     - 15,244.7
   * - 3
     - 33,224
     - 11,037
     - 12
     - 5,391.7
     - 21,903.0
   * - 4
     - 40,214
     - 13,349
     - 16
     - 6,509.2
     - 28,524.2
   * - 5
     - 47,478
     - 15,661
     - 20
     - 7,645.6
     - 35,164.4

Cells include the SRAMs. The LANES = 2 row is shown for the slope only.

Each lane adds about 7,200 cells and 2,310 registers. The planned size of
80,000 cells is not reached in the accepted range: LANES = 5 comes nearest,
at 47,478 cells, and LANES = 4 gives about half the estimate. A third of the
cells are registers, because every lane carries its request, three candidates
and the check's pipeline stages through ten cycles. Layout adds buffers, scan
multiplexers and hold cells on top of these counts.

The floorplan is drawn for four lanes, and another lane count needs its own
arrangement before placement goes on, so ``LANES`` stays at 4 until that
decision is made.

Timing
------

By its estimate of the layout (wires, clock tree, port buffers), synthesis
misses the 740.7 ps clock by 15 ps at LANES = 4. The misses are on outputs of
the engine:

.. code-block:: text

   u_engine.cmd_ready       -> mnt_cmd_ready      slack -14.9
   u_engine.cpl_valid       -> mnt_cpl_valid      slack  -9.6
   u_engine.cpl_data[8]     -> mnt_cpl_data[8]    slack  -9.1

Each of these is a register driving its port through one inverter, which the
QN-only flops need. Synthesis counts the port budget from the clock's source
and takes off a clock tree of about 168 ps. After clock tree synthesis the
budgets count from the mean clock arrival at the registers, so these misses
are expected to vanish. No layout has shown that yet.

The worst paths between registers have about 35 ps of slack, all in the
lanes' region checks:

.. code-block:: text

   g_rep[3].u_lane.request_end5[1] -> g_rep[3].u_lane.g_candidate[1].u_check.bounds_ok     +35.2
   g_rep[2].u_lane.stage4[2]       -> g_rep[2].u_lane.g_candidate[0].u_check.above_start   +35.3
   g_rep[3].u_way0.way_data[31]    -> g_rep[3].u_lane.g_candidate[0].u_check.above_start   +35.5

The worst path from an input port has 208.5 ps of slack
(``mnt_cmd_valid`` to ``u_engine.bad_pending``).

The timing report with ideal clocks and unbuffered nets gives -54.9 ps and a
total of -2,025.5 ps, all from ``mnt_cmd_valid`` into the enables of the
engine's seed and kick-bound registers, through one net of 205 loads. That
report buffers no net, while the estimate, which does, puts every path from an
input port above 200 ps of slack. The total is therefore not carried into the
table. The net is worth watching in placement, since it spans the 432 seed
registers.

Not checked
-----------

Hold is not timed by synthesis. The port misses above rest on the estimate
of the clock tree, and no figure here comes from a placed design.
