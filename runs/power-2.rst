Power breakdown of release 5.0
==============================

Run power-2 split sign-off's per-instance power of run signoff-13 (both
blocks at both grades, on the workload of release 4.0's bench) with ``make
report-power`` and ``make BLOCK=kloof_kvp4 report-power``, and set it
beside run power-1's breakdown of releases 3.0 and 4.0. Every run's parts
summed to power_mw within 0.01 mW.

Breakdown
---------

Power in mW at TT on the workload, release 5.0 (run signoff-13) and the last
release (run release-7, from run power-1).

==========================  ================  ================  ================  ================
Part                        5 lanes, 1.5 GHz  5 lanes, 1.35     4 lanes, 1.5 GHz  4 lanes, 1.35
                            3.0 / 5.0         GHz, 3.0 / 5.0    4.0 / 5.0         GHz, 4.0 / 5.0
==========================  ================  ================  ================  ================
SRAMs, added by the limits  70.0 / 70.0       70.0 / 70.0       56.0 / 56.0       56.0 / 56.0
SRAMs, own view             83.5 / 34.1       75.4 / 31.2       66.8 / 27.5       60.4 / 25.1
Flops                       27.7 / 23.1       24.9 / 20.8       22.9 / 18.6       20.7 / 16.8
Clock tree buffers          12.2 / 10.2       11.0 / 9.2        9.5 / 8.5         8.5 / 7.7
Clock gates                 0.08 / 0.32       0.07 / 0.29       0.07 / 0.26       0.06 / 0.23
Combinational cells         10.6 / 10.5       9.5 / 9.5         9.3 / 9.5         8.5 / 8.7
Hold cells                  0.90 / 0.91       0.82 / 0.83       0.72 / 0.63       0.65 / 0.57
Logic, all but the SRAMs    51.4 / 45.0       46.4 / 40.6       42.4 / 37.6       38.4 / 34.0
power_mw                    204.9 / 149.1     191.8 / 141.8     165.2 / 121.1     154.8 / 115.1
Goal (80% of the last)      163.9             153.4             132.1             123.8
Logic against the last      -12.5%            -12.5%            -11.5%            -11.4%
==========================  ================  ================  ================  ================

Both power goals and both logic goals are met at every grade of both
blocks. Each SRAM now averages 1.71 mW of its own at 1.5 GHz (4.17 mW in
release 3.0): its ``ce_in`` is high in 34.9% to 42.4% of the workload's
cycles (38.8% on average), and its gate passes an edge only then.

Saving by cause
---------------

At 1.5 GHz on the five-lane block the saving is 55.8 mW: 49.4 mW in the
SRAMs' own view, 4.6 mW in flops, 2.0 mW in clock tree buffers and 0.1 mW in
combinational cells, less 0.24 mW that the new gates draw. On the derivative
it is 44.1 mW: 39.3 mW in the SRAMs, 4.3 mW in flops, 0.9 mW in clock tree
buffers and 0.1 mW in hold cells, less 0.2 mW in the gates and 0.2 mW more
in combinational cells.

The flops that see every edge while their outputs hardly change fell from
5,441 (9.32 mW) to 2,286 (4.21 mW) at five lanes and 1.5 GHz. Those left
are the registers that load in every cycle and so stay ungated: the stash's
search results and the lanes' stash candidates, the stash's update data, the
write fan-out's data and the check units' carry registers.

Every milliwatt of the SRAM part, 88% of the five-lane saving and 89% of the
derivative's, rests on the SRAM view charging its clock pin's 1.35 pJ on
every edge whether or not ``ce_in`` is high. A macro that charges little for
a disabled edge would give back only the logic part: 6.4 mW at five lanes
and 4.9 mW at four, 3% of the last release's power_mw. The SRAM view is
typical only, so these figures are estimates.

What was not checked
--------------------

The activity comes from the bench's workload run alone, without cell delays,
so glitch power is left out, and other seeds were not run.
