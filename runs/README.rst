Runs
====

One row for each run that decided something. Synthesis times with its own
estimate of the layout at the slow corner, so its slack is an estimate and it
does not time hold. Areas include the SRAMs (1,375.9 um2 each), which have a
typical view only, so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - LANES
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - synthesis
     - 4
     - 40,542
     - -16 (estimate)
     - not given
     - not timed
     - n/a
     - n/a
     - 28,588.2
     - `First synthesis and lane count`_
   * - synth-1-lanes3
     - synthesis
     - 3
     - 33,533
     - -12 (estimate)
     - not given
     - not timed
     - n/a
     - n/a
     - 21,954.3
     - `First synthesis and lane count`_
   * - synth-1-lanes5
     - synthesis
     - 5
     - 48,108
     - -18 (estimate)
     - not given
     - not timed
     - n/a
     - n/a
     - 35,252.0
     - `First synthesis and lane count`_

.. _First synthesis and lane count: synth-1.rst
