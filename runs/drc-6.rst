DRC draws of release 5.0
========================

The sign-off's DRC deck judges 105 of the five-lane die's 525 windows and 88
of the derivative's 437 in a run, and ``--seed`` draws another set. Run
drc-6 ran the drc check four more times on each of release 5.0's layouts
(the GDS of the DEFs that run signoff-13 signed off, sha256 9e3584cb... and
ed006162...), each draw with its own output folder:

.. code-block:: text

   signoff run signoff/kloof_kvp_1g5.toml --only drc --seed N -j 2 --out build/drc/seedN                    (N = 2 to 5)
   signoff run signoff/kloof_kvp4_1g5.toml --only drc --seed N -j 2 --out build/kloof_kvp4/drc/seedN        (N = 2 to 5)

Each draw took 22 to 27 minutes on two threads, two to four side by side,
beside the other work of the machine. The five-lane draws with seeds 4 and 5
first stopped when the machine's disk filled, and were run again from the
start once room was made; the counts below are from the second runs.

=============  ==========  ==============  ====================================
Draw           Windows     Judged markers  Markers in rules that stock blocks
                                           break too (not judged)
=============  ==========  ==============  ====================================
Five lanes
signoff-13     105         0               197,687 in 13 rules
seed 2         105         0               196,508 in 12 rules
seed 3         105         0               190,490 in 13 rules
seed 4         105         0               189,520 in 13 rules
seed 5         105         0               190,504 in 13 rules
Four lanes
signoff-13     88          0               119,225 in 14 rules
seed 2         88          0               122,775 in 14 rules
seed 3         88          0               125,729 in 13 rules
seed 4         88          0               122,742 in 14 rules
seed 5         88          0               119,497 in 14 rules
=============  ==========  ==============  ====================================

No draw found a marker that the deck judges. Windows were told apart as in
runs drc-4 and drc-5, by the common box of the layers in each window's clip
on a 2 um grid. On the five-lane layout the four seeded draws judged 209
distinct windows, and with signoff-13's draw 228 of the 525; the other 297
were not judged by any run. On the derivative they judged 183, and with
signoff-13's draw 194 of the 437; the other 243 were not judged. A few
windows of each draw fell on one box (three of seed 2's 105, for example).
