SRAM clocks hung by target arrival
==================================

Run clock-3 tried to bring every SRAM's clock arrival back within 5 ps of
the last release's at SS and FF, the one own check that run signoff-13 left
open. It built the clock, route and ECO stages of both blocks at four
threads on run signoff-13's placement (its ``2_place.odb``, built at eight
threads) with ``SRAM_CLOCK_TARGETS=1``, then ran ``make check-clocks`` and
``make report-hold-cells`` on each ECO layout. No sign-off command was run.

Cause
-----

On signoff-13's layouts every SRAM missed, from -24.6 to +46.1 ps at SS and
-20.0 to +22.0 ps at FF on the five-lane block, and from -17.4 to +34.5 ps
and -9.9 to +13.3 ps on the derivative. The trees built over the new clock
gates moved the write gate nets on which the SRAM gates hang, and the SRAM
clock rule put 12 and 14 SRAMs behind a driver buffer of about 35 ps at SS.
An earlier attempt hung each gate directly on a net one to three levels up
and loaded the trunk nets with the SRAM wires.

Method
------

With ``SRAM_CLOCK_TARGETS=1`` the clock stage, after the SRAM gates are hung
and before repair, takes each SRAM gate off its net again and tries a list
of hangs against the SRAM's row of the reference table:

* the present hang, and directly on a leaf net within 40 um that leads to no
  port register;
* a buffer (``BUFx2``, ``BUFx3``, ``BUFx4``, ``BUFx6f`` or ``HB1xp67`` to
  ``HB4xp67``, all LVT) that taps the write gate's net, one of the four
  buffer-tree nets nearest the SRAM pin (within 60 um), or a net one or two
  levels above these, placed beside the net's driver or beside its sink
  nearest the SRAM.

A tapped net sees only one buffer input, the long wire is the buffer's own,
and every new net leads to its gate alone, so the SRAM clock rule holds on
both layouts. Each hang is timed at SS and FF with both corners loaded and
``estimate_parasitics -placement``. Candidate k of every SRAM is tried in one
round (170 and 162 rounds, about 70 s), and each SRAM is then tried alone
among its eight best with the others in place, since neighbours in a round
moved an arrival by up to 6 ps. The score is the largest difference of the
four figures (arrival and slew at SS and FF).

The placement estimate missed the routed extraction by -3.8 to +12.1 ps at
SS, so the ECO stage sizes each such buffer again before its repairs, on the
extraction of the routed layout: 24 cells (the list above with ``BUFx4f``,
``BUFx5``, ``BUFx8`` and ``BUFx10``, in LVT and SLVT, which share their
footprints). The ECO's reroute leaves that choice within 3 ps.

Results
-------

SRAM arrivals on the five-lane block against release 3.0's, layout minus
reference in ps. ``Before`` is signoff-13's layout; ``after`` is this run's.

=======================  ==========  ========  ========  ==========  ========  ========
SRAM                     Ref. SS     Before    After     Ref. FF     Before    After
=======================  ==========  ========  ========  ==========  ========  ========
rep 0, way 0, bank 0     309.8       -15.0     +4.1      189.0       -15.9     -4.6
rep 0, way 0, bank 1     309.7       -14.8     +4.6      188.9       -15.7     -4.3
rep 0, way 1, bank 0     332.1       +39.1     +4.8      200.4       +15.9     -3.4
rep 0, way 1, bank 1     330.4       +40.0     +0.4      199.5       +16.3     -3.8
rep 1, way 0, bank 0     315.1       +46.1     -0.4      187.9       +22.0     -2.7
rep 1, way 0, bank 1     314.9       +45.5     -1.3      187.7       +21.7     -3.4
rep 1, way 1, bank 0     315.3       +16.3     -1.2      188.9       +10.7     -3.8
rep 1, way 1, bank 1     315.1       +16.3     +4.6      188.8       +10.7     -0.6
rep 2, way 0, bank 0     341.7       +17.6     -1.0      206.1       +4.2      -6.4
rep 2, way 0, bank 1     339.6       +22.2     +1.1      205.1       +6.5      -4.1
rep 2, way 1, bank 0     326.8       -24.6     +3.5      199.8       -20.0     -4.5
rep 2, way 1, bank 1     325.0       -22.9     +1.9      198.8       -19.1     -5.1
rep 3, way 0, bank 0     333.9       +30.5     +0.9      201.2       +15.3     -3.1
rep 3, way 0, bank 1     332.5       +31.2     +0.3      200.4       +15.6     -1.7
rep 3, way 1, bank 0     330.7       +25.9     -2.7      197.8       +12.7     -6.4
rep 3, way 1, bank 1     329.1       +28.0     -0.5      196.9       +13.8     -5.2
rep 4, way 0, bank 0     342.8       -20.0     +1.3      205.9       -14.0     -1.5
rep 4, way 0, bank 1     341.0       -18.2     +0.2      204.9       -13.2     -2.0
rep 4, way 1, bank 0     296.2       -15.3     +0.5      177.3       -12.9     -3.8
rep 4, way 1, bank 1     285.3       +7.9      -1.5      170.1       +3.6      -0.6
=======================  ==========  ========  ========  ==========  ========  ========

::

  FAIL sram-arrivals: 4 SRAMs beyond 5.0 ps of the reference or unmatched, worst first: g_rep[3].u_way1.u_bank0.u_macro arrival/FF 191.4 against 197.8; g_rep[2].u_way0.u_bank0.u_macro arrival/FF 199.7 against 206.1
  FAIL sram-arrivals: 2 SRAMs beyond 5.0 ps of the reference or unmatched, worst first: u_kvp.g_rep[1].u_way0.u_bank0.u_macro arrival/SS 329.8 against 322.2; u_kvp.g_rep[2].u_way0.u_bank1.u_macro arrival/FF 166.0 against 172.4

=========================================  ======================  ======================
Figure (five lanes / four lanes)           Run signoff-13          This run
=========================================  ======================  ======================
SRAMs beyond 5 ps                          20 / 16                 4 / 2
SRAM arrival at SS, layout - reference     -24.6 to +46.1 /        -2.7 to +4.8 /
                                           -17.4 to +34.5          -3.0 to +7.6
SRAM arrival at FF, layout - reference     -20.0 to +22.0 /        -6.4 to -0.6 /
                                           -9.9 to +13.3           -6.4 to +2.8
SRAM slew at SS, layout - reference        -1.8 to -0.5 /          -1.9 to -0.6 /
                                           -1.6 to -0.4            -1.7 to +0.4
Setup at SS / hold at FF, flow             +52.3 / +13.2 ps /      +49.1 / +13.2 ps /
                                           +46.1 / +13.7 ps        +49.4 / +10.7 ps
Hold cells (own report)                    8,962 / 6,543           9,841 / 7,266
SRAM write data hold cells                 858 / 923               1,493 / 1,469
``clk`` offset from the mean, SS / FF      17.6 / 12.1 ps /        17.1 / 10.8 ps /
                                           18.1 / 11.1 ps          17.8 / 12.2 ps
=========================================  ======================  ======================

Every other item of the clock check passed on both layouts, the SRAM clock
rule among them, and every register stayed well inside the check's 33.3 ps
of the mean. The buffers ended on leaf nets for 9 and 15 SRAMs and one
or two levels up for 11 and 1, and two of the derivative's are delay cells
(``HB4xp67`` LVT and ``HB3xp67`` SLVT).

The six misses are all of one kind: the arrival at FF is early while the
arrival at SS is close, or the other way round. A cell's delay grows by
about 1.7 from FF to SS and a wire's does not, so resizing the buffer moves
both arrivals along one slope, and what lies off that slope stays. On
``g_rep[3].u_way1.u_bank0`` the ECO stage found -2.7 and -6.4 ps with
``BUFx2`` LVT and nothing between it and the next slower cell.

The SRAMs are now clocked as late against their write registers as in the
last release, while those registers moved with the new trees, and hold
repair on the write data took 635 and 546 more cells than in run signoff-13.

Estimate against the routed layout
----------------------------------

========================================  ==================  ==================
Error, ps (five lanes / four lanes)       At SS               At FF
========================================  ==================  ==================
Clock stage's placement estimate          -3.8 to +10.4 /     -3.4 to +5.9 /
                                          -2.0 to +12.1       -1.5 to +5.9
Mean of the same                          +3.3 / +4.0         +0.8 / +2.5
ECO's sizing on the extraction            -2.3 to +1.2 /      -1.2 to +0.7 /
                                          -2.9 to +2.9        -1.6 to +1.7
========================================  ==================  ==================

The clock stage's estimate is read against the extraction of the routed
layout before the ECO, and the ECO's sizing against the layout after it,
each with the same SRAM buffers. The placement estimate alone cannot meet a
5 ps rule. A first trial without the ECO sizing and without the second pass
left 12 SRAMs beyond 5 ps (-11.9 to +12.2 ps at SS). A trial that scored the clock stage's hangs by the part
of the offset off the cell slope, leaving the level to the ECO, left 11:
the level drifted out of the ECO's reach (+29.0 ps at SS on replica 0's way
0). The ECO sizing among the first 16 cells alone (without ``BUFx4f`` to
``BUFx10``) left 7 on the five-lane block. A fourth trial, which kept the
largest difference as the score but weighted the part off the slope three
times, stopped in the clock stage when the machine's disk filled, and was
not repeated.

What was not run
----------------

Sign-off (port skew, clock slew and skew by sign-off, hold and setup at
every configuration), the other own checks, and the 1.35 GHz constraints were
not run on these layouts. Whether sign-off's clock checks accept delay cells
on an SRAM clock branch is not known. The five-lane clock and route stages
ran before a rename of a local variable in the clock stage, and its ECO
after it. The default flow was checked only on the derivative:
``make eco BLOCK=kloof_kvp4 NUM_THREADS=8`` on signoff-13's placement (its
floorplan stage ran again and gave the same database) still gives the DEF
sha256 ed006162.... That run used the committed flow but for the ECO's
sizing procedure, which the default flow does not call. Each result is one
run.
