Five-lane synthesis
===================

Run synth-2 is ``make synth`` at ``LANES = 5`` on commit 7c4303f, the first
RTL built for five lanes. It adds the landing registers of the maintenance
and ring inputs and has the engine read replica 2. It reads the functional
constraints at 740.7 ps and the SS LVT libraries, as synth-1 did.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Registers
     - Total area (um2)
     - Worst slack, ideal clocks (ps)
   * - synth-1, LANES = 5
     - 830a592
     - 47,478
     - 15,661
     - 35,164.4
     - not recorded
   * - synth-1 RTL, rebuilt at LANES = 5
     - 6ffe5ac
     - 47,478
     - 15,661
     - 35,164.4
     - -200.7
   * - synth-2
     - 7c4303f
     - 47,252
     - 15,701
     - 35,157.8
     - +21.4

Cells include the 20 SRAMs. The count stays near the corrected plan of about
47,500 synthesized cells, well under the ceiling of 95,000.

The frozen four-lane RTL, built at five lanes, missed the clock by 200.7 ps
on one path class: ``mnt_cmd_valid`` through the engine's commit decision
into about 200 seed-register enables.

.. code-block:: text

   Endpoint u_engine.seed0[7]$_SDFFE_PP0P_/D, slack -200.6717
   Startpoint mnt_cmd_valid, rising edge of clk
     370.3500   input delay and latency
     167.7091   _070066_/A2 -> Y (OA21x2_ASAP7_75t_L)    fanout 45
     175.4630   _070067_/A -> Y (INVx5_ASAP7_75t_L)      fanout 79

In synth-2 each maintenance and ring input drives one landing register, and
the commit decision reads registers alone, so that path is gone. The engine
also takes its command from the landed data register, which holds a taken
command until its completion, so its own 140 command flops went. The worst
paths between registers are now the lane checks and the counters, each with
about 21 ps of slack. Synthesis's layout estimate still shows the engine's
completion flops 15.3 ps short of the 50% output budget, as synth-1 did for
four lanes; the clock tree gives those ports their latency back.
