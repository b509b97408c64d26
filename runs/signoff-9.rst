Sign-off of release 2.1
=======================

Run signoff-9 ran the sign-off command on release 2.1's configuration
(signoff/kloof_kvp_eco.toml) with ``--record -j 6``, on the layout of run
eco-2: the patched RTL and bench, the resynthesized patched RTL as the
synthesized netlist, the metal-only stage's DEF and its GDS. It ended
SIGNOFF PASS with 29 checks passed; antenna, rebuilt, levels and faults had
nothing to judge, and the record check wrote the 16 figures that
runs/signoff.csv keeps for ``kloof_kvp_eco``.

::

  PASS  frozen       8 of 8 items passed, 234 s
          note: clock_tree: frozen.except allows 5 changes
  PASS  equiv        6 of 6 items passed, 331 s
  PASS  rtl          6 of 6 items passed, 633 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS kloof_kvp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================  ======================  ======================
Figure (sign-off)                       Release 2.0             Release 2.1
                                        (signoff-8)             (signoff-9)
======================================  ======================  ======================
Setup at SS                             +59.7 ps                +59.8 ps
Hold at FF                              +11.3 ps                +11.3 ps
Port skew, ``clk``, SS                  34.4 ps                 33.8 ps
Clock skew                              60.9 ps                 60.7 ps
Static IR drop, worst rail              2.56%                   2.56%
Power, TT, workload                     192.9 mW                192.9 mW
Synthesized cells                       47,857                  47,223
Placed cells                            62,551                  62,551
Cells added, removed, resized, moved    n/a                     0, 0, 0, 0
Nets rerouted                           n/a                     90 (goal: at most 90)
Coverage, lines and branches            99.7%, 99.0%            99.7%, 99.0%
Mutants, all and control                30 of 30, 19 of 20      30 of 30, 19 of 20
======================================  ======================  ======================

The synthesized count is the patched RTL's own synthesis with release 2.0's
script, which equiv compares the layout with. It differs from release 2.0's
netlist by more than the five new registers, because synthesis met the clock
by other choices (its estimate read -47 ps where release 2.0's read +6 ps);
the layout keeps release 2.0's logic and adds only the 40 spare cells'
connections, and equiv and rtl proved it against both the new synthesis and
the patched RTL.

Frozen against release 2.0's routed DEF (build/pnr/6_eco.def): base layers,
placement, clock tree (with the five spare flops as allowed new sinks), ports,
pins, pin order and outline unchanged, and 90 nets rerouted, the stage's own
count. The DRC deck judged the default 105 windows and found nothing; run
drc-3 has four further draws.
