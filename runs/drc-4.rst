DRC draws of release 3.0
========================

The sign-off's DRC deck judges 105 of the die's 525 windows in a run, and
``--seed`` draws another set. Run drc-4 ran the drc check four more times on
release 3.0's layout (the GDS of the DEF that run signoff-11 signed off,
sha256 48887291...), each draw with its own output folder:

.. code-block:: text

   signoff run signoff/kloof_kvp_1g5.toml --only drc --seed N -j 2 --out <folder of its own>    (N = 2 to 5)

Each draw took 21 to 22 minutes on two threads, four side by side, beside a
sign-off run and the views.

==========  ==========  ==============  ====================================
Draw        Windows     Judged markers  Markers in rules that stock blocks
                                        break too (not judged)
==========  ==========  ==============  ====================================
signoff-11  105         0               196,946 in 13 rules
seed 2      105         0               193,818 in 13 rules
seed 3      105         0               187,126 in 13 rules
seed 4      105         0               188,918 in 13 rules
seed 5      105         0               187,708 in 13 rules
==========  ==========  ==============  ====================================

No draw found a marker that the deck judges. The four seeded draws judged
227 distinct windows, and with signoff-11's draw 246 of the 525. Windows
were told apart, as in runs drc-1 to drc-3, by the common box of the layers
in each window's clip on a 2 um grid; two windows of signoff-11's draw fell
on one box. The other 279 windows were not judged by any run.
