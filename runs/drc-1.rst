DRC draws of release 1.1
========================

The sign-off's DRC deck judges 105 of the die's 525 windows in a run, and
``--seed`` draws another set. Run drc-1 ran the drc check four more times on
the release 1.1 layout of run signoff-7 (the same GDS that run release-3
rebuilt), each draw with its own output folder:

.. code-block:: text

   signoff run signoff/kloof_kvp_eco.toml --only drc --seed N -j 1 --out build/eco/drc/seedN    (N = 2 to 5)

Each draw took about 42 minutes on one thread, the four side by side.

==========  ==========  ==============  ====================================
Draw        Windows     Judged markers  Markers in rules that stock blocks
                                        break too (not judged)
==========  ==========  ==============  ====================================
signoff-7   105         0               196,000 in 11 rules
seed 2      105         0               193,788 in 13 rules
seed 3      105         0               189,869 in 13 rules
seed 4      105         0               189,119 in 12 rules
seed 5      105         0               189,099 in 12 rules
==========  ==========  ==============  ====================================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2581 s
           note: the deck ran on 105 of the die's 525 windows; --seed draws others
           note: 193788 markers lie in 13 rules that stock blocks break too, and are not judged

No draw found a marker that the deck judges. The draws overlap, so together
they judged 249 distinct windows of the 525 (47%). We told the windows apart
by the common box of the layers in each window's clip, on a 2 um grid; in the
seed 4 draw two windows fell on one point of that grid, so the count may be
one low. The other 276 windows, about half of the die, were not judged by
any run, and the stock-rule markers were not looked at one by one.
