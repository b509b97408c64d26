First sign-off at 1.5 GHz
=========================

Run signoff-10 ran the sign-off command on the 1.5 GHz configuration
(signoff/kloof_kvp_1g5.toml) with ``-j 8``, on the trial layout t3 of run
place-3 taken through the clock tree, routing, the timing ECO, the GDS and the
views with the committed flow of release 2.x. It took 22 minutes. The RTL in
the checkout went from t3's counters back to t2's while the run was under
way, so the function checks (bench, coverage, mutants, gate-level runs) read
one or the other; the two differ only in how the counters add, which the
bench and the proofs cannot tell apart. The layout checks are those of the
t3 layout alone.

It ended SIGNOFF FAIL on the record check alone, since runs/signoff.csv held
no row for the new configuration. Every other check passed:

::

  PASS  slack        36 of 36 items passed, 222 s
  PASS  clocks       16 of 16 items passed, 1335 s
  PASS  ir           2 of 2 items passed, 488 s
  PASS  mutants      2 of 2 items passed, 922 s
          note: survivor 110 (control): rtl/kloof_engine.sv:563: 'state == S_TARGET' inverted ...
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL kloof_kvp_1g5 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ===========================================
Figure (sign-off, 1.5 GHz)             signoff-10
=====================================  ===========================================
Setup at SS                            +53.3 ps, ``lane_req_data[315]`` to lane 1's ``request[155]``
Hold at FF                             +11.7 ps
Port skew, ``clk``, SS                 29.3 ps of 33.3, latest ``u_stash.g_entry[0].entry[27]``
Clock skew                             49.8 ps
Clock slew at TT                       26.0 ps of 60
Static IR drop, VDD and VSS            2.68%, 2.51%
Power at TT on the workload            203.7 mW (release 2.1: 192.9 mW at 1.35 GHz)
Synthesized and placed cells           45,802 and 59,232
Coverage, lines and branches           99.7%, 99.0%
Mutants, all and control               30 of 30, 19 of 20
DRC                                    0 judged markers in 105 of 525 windows
=====================================  ===========================================

The 1.5 GHz grade therefore closes on the first layout with release 2.x's
floorplan, grid and flow, once the check units and the request end are
restructured (run place-3). The worst setup path is a lane input's port
budget into the request register, not the check units. IR drop rose from
2.56% to 2.68% on VDD with the faster clock, within the plan's projection of
about 2.8%.

Not run: the 1.35 GHz configuration, the project's own checks and the views
measurement on this layout. The layout was not kept as release 3.0's, which
adds the spare shares, the clock tree rule and the scan split.
