Mutant of the bounds case
=========================

Release 4.0 added a bounds case to ``test=table`` after the run's summary
(run bench-3). A word of ones is overwritten with zeros but one right, then
with zeros and one byte of length, then with ones again, and the requests ask
for a subset of the rights held, so the bounds check decides each status.
Until this run the case had not been seen to fail on a mutant that the
earlier part of the run passes. The one tried in bench-3, bit 0 of the
region start cleared, fails in the earlier part.

Run bench-4 applies a mutant of the check unit to a copy of rtl/ and runs
``test=table`` on it, built and run as ``make bench`` does. The RTL itself is
unchanged.

The mutant
----------

The upper bound is resolved from seven group carries, and the top group
(bits 42 to 48 of the sum) takes its registered carry-in value
``end_carry_in[6]`` whenever a carry reaches it from bit 41. The mutant holds
that register bit at 1, so the bound passes whenever a carry reaches bit 42,
whatever the top group holds. It is a one-line patch,
tests/cases/bench_bounds_top_carry_stuck.patch:

==========================  ====  ============================================
File                        Line  Change
==========================  ====  ============================================
rtl/kloof_check.sv          110   ``end_carry_in <= group_carry_in;`` becomes
                                  ``end_carry_in <= {1'b1,
                                  group_carry_in[GROUPS-2:0]};``
==========================  ====  ============================================

A result changes only for a request that ends past its region with a carry
into bit 42 of the adder. That needs the request to end in a later 2^42-byte
block than the region's start. Of the 125 distinct requests ahead of the
summary whose status the bounds decide, 41 end past their region, as a print
in a scratch copy of the check unit listed them. Of those, 39 end in the
block their region starts in. The other two belong to the region from
0xffff_ffff_f000 that itself runs past 2^48. There the carry leaves bit 41
in the carry-save step, so the top group takes it as an operand bit and the
stuck register is never selected.

The bounds case meets the mutant at tb/kloof_kvp_tests.svh line 2756, its
sixth request and the first after the overwrite with zeros. The region then
starts at 0 with length 0, and the request asks for one byte at
0xffff_ffff_ffff, so it ends at 2^48. The sum's low 48 bits are all ones
plus one, and the carry runs into the top group, which holds 0x3f and does
not carry out. The check unit therefore rules the request out of bounds, but
the mutant passes it and the lane answers success. The request at line 2769
(one byte of length at address 0) meets it too, but the run has already
stopped, because Verilator stops at the first error.

The target
----------

``make bench-companion-mutant`` runs ``test=table`` on the RTL as committed,
copies rtl/ to build/tb/companion_mutant/, applies the patch and runs
``test=table`` there. It passes only when all three of these hold:

* the run fails, and the summary line (``BENCH cycles``) comes ahead of its
  first error
* every line ahead of that error is the same as in the run on the RTL
* the error is a lane response to a request accepted after the summary's
  cycle count

In ``test=table`` only the bounds case runs after the summary. At five lanes
the mutant's run log reads::

  BENCH test table domain core seed 1 core period 667 ps ring period 4000 ps
  FIGURE latency_cycles 10
  BENCH cycles 38931 accepted 735 responses 735 completions 73 commits taken 0
  BENCH zero access: 105 responses
  [26051000] %Error: kloof_bench_pkg.sv:364: Assertion failed in kloof_bench_pkg.kloof_bench.fail: [26051019] lane 0: response 11d9f700 (tag 11d9f70 status 0), expected 11d9f705 (tag 11d9f70 status 5), accepted in cycle 39047
  %Error: tb/kloof_bench_pkg.sv:364: Verilog $stop

and the target reports::

  table: BENCH PASS (0.363 s)
  table: no verdict ()
  BENCH cycles 38931 accepted 735 responses 735 completions 73 commits taken 0
  lane 0: response 11d9f700 (tag 11d9f70 status 0), expected 11d9f705 (tag 11d9f70 status 5), accepted in cycle 39047
  companion_mutant: fails as it must, on a request accepted in cycle 39047, after the summary at cycle 38931; the 4 lines ahead match the run on the RTL

The run prints no verdict line because Verilator stops at the error.
The request was accepted 116 cycles after the summary. That it is the one at
line 2756 was read from a scratch copy of the mutant with a print in the
check unit. Its last bounds result before the error was start 0, length 0,
address 0xffff_ffff_ffff, end 0x1_0000_0000_0000, in bounds, where the
unchanged RTL gives out of bounds. The five requests of the region of ones
ahead of it gave the same results as on the RTL.

================  =========================  ===================  =============
Block             Summary                    First error          After summary
================  =========================  ===================  =============
``kloof_kvp``     cycle 38931, 735 accepted  cycle 39047, lane 0  116 cycles
``kloof_kvp4``    cycle 38619, 588 accepted  cycle 38727, lane 0  108 cycles
================  =========================  ===================  =============

The target also failed on two bad inputs. With ``COMPANION_PATCH=`` (no
patch) it reports ``companion_mutant: the run passed, must fail``. With
tests/cases/bench_start_bit0_cleared.patch, the mutant of bench-3, it reports
``companion_mutant: fails ahead of the run's summary, must fail after it``,
on a request accepted in cycle 4039.

All twelve runs of the bench on the mutant, at both lane counts, pass except
``test=table``, so at these seeds the bounds case is the only check that
catches it. ``make signoff`` and ``make ci`` now run the target beside the
bench comparison and the engine proof.

Release 5.0's RTL
-----------------

At commit e223656 of the branch that adds release 5.0's clock gates,
rtl/kloof_check.sv is the same as here, and the patch applies to that
branch's rtl/ (``patch --dry-run``). The target was not run on that branch.

Open points
-----------

Sign-off's mutant check draws its own mutants and does not run this patch.
The other requests of the bounds case were not tried on mutants of their
own. ``make signoff`` and ``make ci`` were not run with the target added,
and the team's simulator was not run on the mutant. Only the bench's fixed
seed was run.
