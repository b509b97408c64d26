DRC draws of release 2.0
========================

The sign-off's DRC deck judges 105 of the die's 525 windows in a run, and
``--seed`` draws another set. Run drc-2 ran the drc check four more times on
release 2.0's layout (the GDS of the DEF that runs signoff-8 and release-4
built), each draw with its own output folder:

.. code-block:: text

   signoff run signoff/kloof_kvp.toml --only drc --seed N -j 2 --out <folder of its own>    (N = 2 to 5)

Each draw took 26 to 28 minutes on two threads, two side by side, beside the
release and CI runs.

==========  ==========  ==============  ====================================
Draw        Windows     Judged markers  Markers in rules that stock blocks
                                        break too (not judged)
==========  ==========  ==============  ====================================
release-4   105         0               196,499 in 13 rules
seed 2      105         0               196,663 in 13 rules
seed 3      105         0               189,880 in 13 rules
seed 4      105         0               188,964 in 13 rules
seed 5      105         0               190,786 in 13 rules
==========  ==========  ==============  ====================================

No draw found a marker that the deck judges. Together the five draws judged
246 distinct windows of the 525 (47%). Windows were told apart, as in run
drc-1, by the common box of the layers in each window's clip on a 2 um grid;
in the seed 4 draw two windows fell on one point of that grid, so the count
may be one low. The other windows, about half of the die, were not judged by
any run, and the stock-rule markers were not looked at one by one.
