Release 1.0, final run
======================

Run release-2 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean
clone of commit 1e12db2 with an empty build/, as run release-1 was for commit
a40475b. The only change to the build between them is the sign-off's list of
feed points, which now comes from the grid stage's output for the frozen
netlist's outline. The earlier list, from the place-2 outline, lay 0.027 um
west of the final straps' centre lines, each point still on its strap.

The clone's routed DEF was again byte for byte that of run signoff-6, every
own check passed and every bad input failed on the item that it names, and
the sign-off ended SIGNOFF PASS with the release bars. The run took about 37
minutes beside a CI run.

.. code-block:: text

   PASS  ir           drop/VDD 2.4649 %, drop/VSS 2.4884 % (at most 3)
   PASS  drc          3 of 3 items passed; the deck ran on 105 of the die's 525 windows
   PASS  record       18 of 18 items passed
   SIGNOFF PASS kloof_kvp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The static drop read the same to the fourth decimal as with the earlier
points, and every other figure equals those of runs signoff-6 and release-1.
As there, the deck judged 105 of the die's 525 windows, and the rest were not
checked.
