Release 2.1 bench
=================

Run bench-2 ran release 2.1's bench (eco/zero_access_bench.patch) on copies
of the sources with the patches applied: sign-off's design and bench checks
(Verilator), and ``make bench-sim`` in the other simulator, at the default
seed.

======================================  ==========================  =====================
Sources                                 Sign-off (Verilator)        Other simulator
======================================  ==========================  =====================
release 2.1 RTL, patched bench          design 14 of 14 (12 runs),  12 of 12 runs pass
                                        bench 16 of 16
release 2.0 RTL, patched bench          bench 0 of 12               12 of 12 runs fail
======================================  ==========================  =====================

On release 2.0's RTL the model comparison and the model-free check fire on
the same responses in every run, for example 2,611 in ``test=workload`` and
650 in ``test=zero_fields`` (540 answered 0 and 110 answered 5 where 4 was
due), and the watched insert and invalidate fail as well. The first failure
of ``test=zero_fields`` is its first zero-access case, at cycle 4385; its
zero-length part still passes there.

The directed part adds 420 cases a lane, 45 of them with no access bit, and
plays them without and with 14 maintenance commands (9 inserts, 2 of them to
the stash, and 2 invalidates). Responses with no access bit make 4 to 47% of
each run's responses (the share is above a tenth because absent indexes draw
a random access and some random entries have no rights).

Thirteen mutants of the two new RTL lines were planted by hand, each in a
copy, and run through all 12 runs in Verilator:

===================================================  ============  =========================
Mutant                                               Runs failing  ``zero_fields`` failures,
                                                                   zero-length / zero-access
===================================================  ============  =========================
``rights_ok <= rights_held;``                        12 of 12      0 / 1,308
``access_given5 <= 1'b1;``                           12 of 12      0 / 1,308
``access_given5 <= 1'b0;``                           12 of 12      458 / 1,800
``access_given5 <= (stage4.access == '0);``          12 of 12      458 / 3,108
``rights_ok <= rights_held || access_given;``        12 of 12      20 / 3,258
one access bit alone (each of the four)              12 of 12      55 to 383 / 900
``stage4.access[3:1] != '0``                         12 of 12      0 / 150
``rights_ok <= rights_held && !access_given;``       12 of 12      458 / 3,108
``(~stage4.access != '0)``                           12 of 12      20 / 1,408
rule one cycle late, from ``access`` at n+5          12 of 12      13 / 120
===================================================  ============  =========================

Three of them pass the old zero-length cases and are caught by the new cases
alone. The bench's new checks were each seen to fail once on a bad input: a
flipped tag in the second play, a second play without maintenance, and the
model without the rule.

Verilator evaluates a call's arguments right to left, and both arms of a
conditional wider than 64 bits, where the other simulator goes left to
right. Random draws inside such expressions therefore differed between the
simulators; release 2.0's counts agreed by chance, and with the new rule two
runs ended 10 and 16 cycles apart. Each draw now has a statement of its own,
and every BENCH, FIGURE and CASE line of all 12 runs is the same in both
simulators.

Run time: 397,944 cycles before and 401,414 after (+0.9%); ``zero_fields``
grew from 3,421 to 6,654 cycles. Sign-off's simulation took 3.03 s before and
3.14 s after, within the bench's 40 s.

Not run here: coverage, sign-off's mutant draw and gate-level simulation on
release 2.1's sources (run release-5 has them), and other seeds. In
``test=table`` the case that overwrites a word of ones with zeros no longer
reaches the bounds check, since an entry of zeros has no rights; it still
shows the overwrite through the generation and rights checks.
