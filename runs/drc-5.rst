DRC draws of the four-lane derivative
=====================================

The sign-off's DRC deck judges 88 of the derivative's 437 windows in a run,
and ``--seed`` draws another set. Run drc-5 ran the drc check four more times
on the derivative's layout (the GDS of the DEF that run signoff-12 signed
off, sha256 79296082...), each draw with its own output folder:

.. code-block:: text

   signoff run signoff/kloof_kvp4_1g5.toml --only drc --seed N -j 2 --out build/kloof_kvp4/drc/seedN    (N = 2 to 5)

Each draw took 19 to 21 minutes on two threads, four side by side, beside a
gate-level simulation of the five-lane block and the views' timing sessions.

==========  ==========  ==============  ====================================
Draw        Windows     Judged markers  Markers in rules that stock blocks
                                        break too (not judged)
==========  ==========  ==============  ====================================
signoff-12  88          0               118,038 in 13 rules
seed 2      88          0               121,650 in 13 rules
seed 3      88          0               123,475 in 12 rules
seed 4      88          0               122,332 in 13 rules
seed 5      88          0               118,820 in 13 rules
==========  ==========  ==============  ====================================

No draw found a marker that the deck judges. Windows were told apart as in
run drc-4, by the common box of the layers in each window's clip on a 2 um
grid. The four seeded draws judged 189 distinct windows, and with
signoff-12's draw 201 of the 437; two windows of seed 2 fell on one box. The
other 236 windows were not judged by any run. signoff-12's two
configurations drew the same 88 windows, since both run the default seed.
