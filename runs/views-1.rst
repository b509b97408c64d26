Views against the sign-off extraction
=====================================

The views check (``make check-views``) compares the views' port slacks with a
layout session on the flow's own extraction, and the two agreed to 0.000 ps
on release 2.0 (release-4). Run views-1 measured the same table on
sign-off's own extraction of the release 2.0 layout, SS.spef at the slow
corner and FF.spef at the fast one from run release-4's sign-off output,
with the new target:

.. code-block:: text

   make measure-views-signoff SIGNOFF_PARASITICS=<sign-off output>/parasitics

It took 2 min 15 s. A control run with the flow's SPEF in place of both
sign-off files printed 0.000 ps for every group, and the target was seen to
fail on a missing FF.spef, an empty folder name, a table with a short line
and one with a row removed. It sets no bound: the views carry the flow's
extraction, and the gap between two extractions has none by design.

Largest difference of each group, sign-off's extraction less the views, in
ps (func):

=====================  ==========  ============  ========================
Ports                  Difference  At            Sign-off / views
=====================  ==========  ============  ========================
lane requests, in      +1.0        FF, setup     214.8 / 213.8
lane slot open, out    -8.4        SS, hold      217.7 / 226.1
responses, out         +15.8       SS, setup     112.7 / 97.0
maintenance, in        -5.5        FF, setup     212.5 / 218.0
maintenance, out       +10.4       SS, setup     126.7 / 116.4
ring, in               +9.9        SS, setup     1,778.3 / 1,768.4
ring, out              -0.6        SS, setup     1,760.1 / 1,760.8
scan, in               -8.3        FF, setup     243.2 / 251.5
scan, out              -5.8        SS, hold      151.4 / 157.2
resets, in             +0.2        SS, setup     696.9 / 696.7
=====================  ==========  ============  ========================

In shift the differences lie between -7.2 and +12.2 ps. The largest, +15.8 ps
on the responses' setup, is 5.6 ps from the budgets' reference register,
which sits nearest the mean clock arrival and so moves with the extraction,
and 10.2 ps from lane 3's ``response_tag[18]``, which stands 200 um west of
its pin. Where the views read more slack than sign-off's extraction, the
largest figures are 10.2 ps on the maintenance outputs' hold at SS and 8.4 ps
on ``lane_slot_open``; the inputs' hold at FF differs by 0.4 ps. The input
net of ``mnt_cmd_data[75]``, a port that no command reads, has no
parasitics in sign-off's SPEF.

The integration notes had given 3.8 ps as the largest gap between the two
extractions, read from sign-off's worst paths alone. The whole table gives
up to 15.8 ps, and the notes now say so. ``make signoff`` runs the
measurement on both releases (run release-5).
