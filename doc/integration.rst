Integration notes
=================

Kloof-KVP is delivered as one flat hard block for a single instance in the
NIC. This page lists what the chip must provide around it and what it gets.
Port behaviour is in the interface page (Kloof-KVP interface).

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Notes
   * - GDS
     - ``make gds``
     - build/views/kloof_kvp.gds: the kit's standard cells merged, nothing
       above M7. The kit ships no layout for ``fakeram_256x128``, so each of
       the 16 SRAM instances refers to an empty cell of that name, which the
       chip's GDS must supply (a black box in DRC and LVS of the block)
   * - LEF abstract
     - ``make views``
     - signal pins on M4 to M7, supply pins on M7
   * - Liberty, slow and fast
     - ``make views``
     - one corner per file, written from constraints without the driving cell
   * - netlist
     - ``make views``
     - final routed netlist with scan
   * - SPEF, slow and fast
     - ``make views``
     - extracted from the final layout
   * - SDC
     - committed
     - constraints of the ``func`` and ``shift`` modes

Clocks and resets
-----------------

``clk`` runs at 1.35 GHz (740.7 ps) and ``ring_clk`` at 250 MHz. They are
asynchronous to each other. In scan shift both run at 100 MHz. Both resets are
asynchronous and active low, and are synchronized inside the block, so both
clocks must run while a reset is low. ``rst_n`` must stay low for at least
24 ns and ``ring_rst_n`` for at least 64 ns.

Port budgets
------------

Every input is timed as driven by ``BUFx2_ASAP7_75t_L`` and every output as
loading 10 fF. Delays count from the mean clock arrival at the block's
registers, so the chip's clock tree must balance the block's clock pin to its
own registers at that arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Edge
   * - ``lane_req_valid``, ``lane_req_data``
     - clk
     - input 45% of the period
     - west, lane 0 northmost
   * - ``lane_slot_open``
     - clk
     - output 40%
     - west
   * - ``lane_rsp_valid``, ``lane_rsp_data``
     - clk
     - output 40%
     - east, lane 0 northmost
   * - ``mnt_cmd_valid``, ``mnt_cmd_data``
     - clk
     - input 50%
     - south
   * - ``mnt_cmd_ready``, ``mnt_cpl_valid``, ``mnt_cpl_data``
     - clk
     - output 50%
     - south
   * - ``ring_in_valid``, ``ring_in_data``
     - ring_clk
     - input 50%
     - south
   * - ``ring_out_valid``, ``ring_out_data``
     - ring_clk
     - output 50%
     - south
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the chain's clock
     - 40%
     - south

Scan chains 0 to 13 hold ``clk`` registers and chains 14 and 15 hold
``ring_clk`` registers. ``scan_en`` must be low in functional operation.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The grid uses M1
and M2 rails, M5 straps over the rows and the SRAMs, and M6 and M7 straps that
share those layers with signals. The chip feeds each rail on M7 at a 40 um
pitch in both directions, with VSS points 10 um east of VDD points. The
pattern is centred on the die: the floorplan log prints its origin for the
built outline. Every feed point lands on the centre line of an M7 strap of its
own net. The north-east keep-out has no straps and takes no feed points.

Static IR drop is held to 3% per rail inside the block, with each SRAM at
3.5 mW. The chip's own drop above M7 comes on top of that.

Keep-out
--------

The north-east corner, 20% of the width by 25% of the height, is kept free on
every layer for the chip's process-monitor cluster. The block has no cells,
wires or grid there.
