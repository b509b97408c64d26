Bench of release 2.0
====================

Run bench-1 takes release 2.0's RTL (the zero-length rule at the merge) with
the bench of commit 3c8380f. It ran sign-off's function checks with the
default draw and with ``--seed 2``, each with its own output folder, both
benches in both simulators, and 18 mutants of the new lines planted by hand
in copies of the RTL.

Sign-off's function checks:

==========================  ====================  ====================
Figure                      default draw          ``--seed 2``
==========================  ====================  ====================
Bench runs                  16 of 16 items        not run
Lines, branches             99.7%, 99.0%          not run
Mutants, all modules        30 of 30              30 of 30 (was 28)
Mutants, control logic      19 of 20              19 of 20
Survivor                    kloof_engine.sv 563   kloof_engine.sv 563
==========================  ====================  ====================

The uncovered lines are kloof_engine.sv 526 (an else) and 540 to 541.

Survivors of the second draw
----------------------------

Both fell to new cases in test=stash, since sign-off allows 12 bench runs
and design.json lists 12.

* kloof_counters.sv line 82, bit 617 of ``counts`` stuck at 0: bit 9 of the
  stash placement counter. No run had placed 512 entries in the stash. The
  case ``stash_placements`` makes 520 pairs of an insert onto a full bucket
  pair and its invalidate from the stash, then reads every counter. The
  mutant fails with "counter 19 reads 15, the core held 527 to 527".
* kloof_engine.sv line 413, ``do_step4`` stuck at 1 where an insert finds its
  key already in a way. The mutant starts a drain run there on the lowest
  movable resident, which shows only when a lower resident is freed before
  the next idle slot. The case ``drain_order`` builds that with a kick bound
  of 1: stash entry 0 holds a stuck resident and entry 1 a newly placed one,
  both on way-0 bucket b, then an update and an invalidate that frees b come
  back to back. The RTL drains the stuck resident first and the case ends
  with two kicks; the mutant drains the other and ends with one ("counter 18
  reads 10, the core held 11 to 11").

The control survivor at kloof_engine.sv line 563 (``state == S_TARGET``
inverted for ``bucket0`` and ``bucket1``) stays as listed in the README: the
bucket registers are read only at an issue, the mutant reloads them in both
cycles between the choice and the slot, and neither the target index nor
the seeds can change in between. That argument is not proved.

Mutants of the zero-length lines
--------------------------------

Each mutant below was made by hand in a copy of rtl/kloof_lane.sv and run
through all 12 bench runs in Verilator. All 18 are caught. The failing check
is the response check of the bench package in test=zero_length.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs failing
     - First failure in test=zero_length
   * - ``zero_length4`` stuck at 0, inverted, taken from ``stage2``
     - 12
     - cycle 370, status 5 where 0
   * - ``zero_length4`` stuck at 1
     - 12
     - cycle 370, status 0 where 5
   * - ``zero_length4`` over length bits 30 to 0
     - 1
     - cycle 376, status 0 where 5
   * - ``zero_length5`` stuck at 0, inverted; ``zero_length6`` stuck at 0, from ``zero_length4``
     - 12
     - cycle 370, status 5 where 0
   * - ``zero_length5``, ``zero_length6`` stuck at 1
     - 12
     - cycle 370, status 0 where 5
   * - ``bounds_pass`` without the rule, AND for OR, from ``zero_length5``, inverted
     - 12
     - cycle 370, status 5 where 0
   * - ``bounds_pass`` stuck at 1
     - 12
     - cycle 370, status 0 where 5
   * - OR on the stash candidate only
     - 12
     - cycle 370, status 5 where 0
   * - OR on way 0 only
     - 10
     - cycle 2241, status 5 where 0

The mutant over length bits 30 to 0 is caught only by the directed case of
length 0x8000_0000.

Cycle counts of the two simulators
----------------------------------

Verilator clears a class event's fired flag only when a process waits on
it, not at the end of the time step. A clock tick that fired while no
process waited therefore woke the next ``@`` on it at once, without a new
edge. In test=zero_length the bench's wait for the ring ended one ring cycle
early, the first insert was taken in frame cycle 8 rather than 14 and
completed a frame sooner: 3,405 cycles in Verilator against 3,421 in the
team's simulator. The bench's run task now keeps one process waiting on each
tick. All BENCH and FIGURE lines of the 12 runs, test=timing's maintenance
counts included, are now the same in both simulators (test=zero_length
3,421 cycles, test=timing 13,127, test=stash 65,074). Verilator's run time
rose from 2.8 to 4.0 s. A version that waited on the cycle count instead
hung test=workload in Verilator and was not kept.
