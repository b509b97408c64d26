DRC draws of release 2.1
========================

The sign-off's DRC deck judges 105 of the die's 525 windows in a run, and
``--seed`` draws another set. Run drc-3 ran the drc check four more times on
release 2.1's layout (the GDS of the DEF that runs signoff-9 and release-5
built, sha256 6396298d...), each draw with its own output folder:

.. code-block:: text

   signoff run signoff/kloof_kvp_eco.toml --only drc --seed N -j 2 --out <folder of its own>    (N = 2 to 5)

Each draw took 25 to 26 minutes on two threads, four side by side, beside a
sign-off trial.

==========  ==========  ==============  ====================================
Draw        Windows     Judged markers  Markers in rules that stock blocks
                                        break too (not judged)
==========  ==========  ==============  ====================================
release-5   105         0               196,698 in 13 rules
seed 2      105         0               196,907 in 13 rules
seed 3      105         0               190,078 in 13 rules
seed 4      105         0               189,166 in 13 rules
seed 5      105         0               191,001 in 13 rules
==========  ==========  ==============  ====================================

No draw found a marker that the deck judges. The four seeded draws judged 219
distinct windows, and with the release run's draw 239 of the 525.
Windows were told apart, as in runs drc-1 and drc-2, by the common box of
the layers in each window's clip on a 2 um grid. Whether a seed draws the
same windows on both releases' layouts was not checked. The 90 rerouted nets
lie in the band and its channels (run release-5's picture), and which of
the judged windows cover them was not counted.
