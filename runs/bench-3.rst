Bench of release 4.0
====================

Run bench-3 lets one bench check both blocks: release 3.0's five-lane
``kloof_kvp`` and the four-lane derivative ``kloof_kvp4``. The bench takes its
lane count and the module name of the design under test from two defines,
``KLOOF_LANES`` and ``KLOOF_DUT`` (5 and ``kloof_kvp`` when they are not
given). Every design description passes both in its bench section, and the
bench makefile passes the block's ``LANES`` and ``DESIGN_NAME``, so
``make bench BLOCK=kloof_kvp4`` runs the derivative. The lane queues, the
counter numbers, the ring's counter map and information register, and every
figure that names the lanes follow the define.

The run covers ``make bench`` and ``make bench-sim`` at both lane counts, the
comparison with release 3.0's bench, the engine mutant proof with its bad
case, and sign-off's design, bench, coverage and mutant checks on
signoff/kloof_kvp_1g5.toml and signoff/kloof_kvp4_1g5.toml, each with its own
output folder.

Workload figure
---------------

The workload counts accepted checks over 500 whole frames. The count starts
at frame cycle 0 and ends after the slot of the last frame, so every frame
holds 15 open cycles on every lane, and the run fails unless the count is
exactly 15 a frame a lane.

==============  =====  ==========================  ======================
Block           Lanes  Checks in 8,000 cycles      Checks per 1,000 cycles
==============  =====  ==========================  ======================
``kloof_kvp``   5      37,500                      4,687.5
``kloof_kvp4``  4      30,000                      3,750.0
==============  =====  ==========================  ======================

Added cases
-----------

Sign-off allows twelve runs and the list is full, so the new cases join three
existing runs. Each starts after its run's summary lines (``FIGURE
latency_cycles`` and ``BENCH cycles``), draws random numbers only from then
on, and prints only lines that start with ``ADDED``. The earlier part of
every run, its FIGURE lines included, is therefore unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Run
     - Case
     - What it covers
   * - ``test=table``
     - bounds subset
     - The companion of the DR-3 overwrite. A word of ones is overwritten
       with zeros in every field but one right, then with zeros and one byte
       of length, then with ones again. Requests ask for a subset of the
       rights held, so the bounds check decides: 5 in bounds and 10 out of
       bounds, on every lane.
   * - ``test=model``
     - step4_order
     - Step 4 of the placement rules in order. An insert meets a full stash
       with no resident stuck, and the drain run must end before the insert
       reads its buckets again. The run takes one kick and one placement, so
       the insert completes exactly 97 cycles after its first slot (seven
       slots).
   * - ``test=zero_fields``
     - stash pass
     - A maintenance pass of 240 commands under kick bound 3 on six bucket
       pairs of three keys and four keys of their own, while every lane looks
       the keys up in every open cycle with every aim, zero length and no
       access bit among them. Each command waits for the drain to settle, so
       the model follows every kick and drain.

The stash pass, as the runs of bench-3 counted it:

================================  ===========  ===========
Figure                            5 lanes      4 lanes
================================  ===========  ===========
Inserts (stashed of them)         166 (26)     172 (29)
Full                              0            2
Invalidates                       68           57
Kicks                             360          465
Drains                            18           13
Responses with no access bit      16,982       15,966
================================  ===========  ===========

The pass that ``test=zero_fields`` had before has 14 commands, 2 of them
stash placements at five lanes and 3 at four. The stash pass fails below 20
stash placements or with no kick or drain, and that floor failed once on an
earlier draft of the pass, which placed 19 entries in the stash at four
lanes.

Comparison with release 3.0
---------------------------

``make bench-compare`` takes release 3.0's bench from commit 9d1303d with
``git show``, builds it and the current bench with Verilator on the five-lane
RTL (``CORE_RTL_FILES``), runs all twelve tests of each at 0.6667 ns and
compares the transcripts line for line. Verilator's closing lines (the source
line of ``$finish``, the simulated time and the wall time) are left out, as
are lines that start with ``ADDED``. All 12 transcripts are the same, with 5
to 11 compared lines each and 7 added lines left out. Every transcript holds
its run's ``BENCH cycles`` line (cycles, accepted requests, responses,
completions and commits), so the earlier part of each run matches to the
cycle.

``make test-bench-compare`` changes one line of a transcript copy
(tests/cases/bench_transcript_line_changed.py raises the cycle count of
``test=table`` by one) and the comparison fails on it::

  table: FAIL, transcripts differ from line 3 of the compared lines
    -BENCH cycles 38931 accepted 735 responses 735 completions 73 commits taken 0
    +BENCH cycles 38932 accepted 735 responses 735 completions 73 commits taken 0
  line_changed: fails as it must, on 3 of table.log

Both targets also ran in a fresh clone with no build folder.

Surviving mutants
-----------------

Release 3.0's control survivor inverts ``state == S_TARGET`` for ``bucket1``
at kloof_engine.sv line 563, so that ``bucket1`` loads in every cycle but
S_TARGET. It survives again in the five-lane draw, and sign-off's prover still
gives up on it. The four-lane draw differs (the engine sits one level lower),
and on the bench before ``step4_order`` its survivors were two other
control mutants:

* kloof_engine.sv line 524, ``step4`` stuck at 0 where it holds its value in
  S_DECIDE. The engine then reads the command again after every drain step
  instead of after the whole run. The outcome is the same, one frame later,
  and no check timed it. The case ``step4_order`` catches it: a hand copy of
  the mutant completes after 113 cycles instead of 97, and sign-off's second
  mutant run on the four-lane block reports it caught in ``test=model``.
* kloof_engine.sv line 711, ``issue`` inverted for ``op_data``. The register
  then loads the plan in every cycle but an issue. It feeds the SRAM write
  data, which the ways take only for a write, one cycle after an issue, or
  in reset. The five-lane draw's mutant of the same line (``issue`` stuck at
  1) was set aside by sign-off's RAM rule.

``make bench-proof`` proves both by k-induction on a copy of the engine, with
the checks of tb/formal/engine_mutants.svh included and the slot taken from
a copy of the top's frame counter on the same reset. The proof carries each
mutant's registers beside the engine's and shows that ``op_bucket1`` is the
same in every cycle and ``op_data`` in every cycle after an issue. It passes
in a few seconds. ``make test-bench-proof`` runs a trace from reset with
tests/cases/bench_bucket1_load_idle.svh, a ``bucket1`` that loads only while
the engine is idle, and checks only the ``op_bucket1`` goal. It fails at step
273, at the first issue after the table clear::

  load_idle: fails as it must: failed assertion kloof_engine._witness_.check_575 at engine_mutants.svh:97.7-97.62 step 273

The proof settles the engine's outputs. That ``op_data`` reaches an SRAM only
through a write follows from reading kloof_write_fanout.sv and kloof_way.sv
and is not proved. Sign-off does not read the proof, so both mutants still
count as survivors whenever its draw picks them.

Sign-off
--------

==========================  ====================  ====================
Check                       ``kloof_kvp_1g5``     ``kloof_kvp4_1g5``
==========================  ====================  ====================
Design                      14 of 14              14 of 14
Bench                       16 of 16              16 of 16
Checks per 1,000 cycles     4,687.5               3,750.0
Latency, cycles             10                    10
Lines, branches             99.7%, 99.0%          99.7%, 99.0%
Mutants, all modules        30 of 30              30 of 30
Mutants, control logic      19 of 20              19 of 20
Survivor                    kloof_engine.sv 563   kloof_engine.sv 711
==========================  ====================  ====================

The uncovered lines are the same at both lane counts: kloof_engine.sv 526
(an else) and 540 to 541. Before ``step4_order`` the four-lane control draw
caught 18 of 20, with survivors at lines 524 and 711.

The design and bench checks also passed on the 1.35 GHz configurations
(signoff/kloof_kvp.toml and signoff/kloof_kvp4.toml), with the same checks
per 1,000 cycles and a latency of 10 cycles.

Run time
--------

At five lanes the twelve runs took 410,114 cycles before and 441,076 after
(+7.5%), and at four lanes 442,788. In sign-off's bench check the simulations
took 3.57 s at five lanes and 3.63 s at four, within the bench's 40 s, on a
machine under load. Run one after the other in ``make bench-compare``,
release 3.0's bench took 3.88 s and the current one 4.41 s.

Both simulators gave the same BENCH, FIGURE, CASE and ADDED lines in every
run at both lane counts.

Open points
-----------

The 1.35 GHz configurations' coverage and mutants, gate-level simulation,
and other seeds were not run. The stash pass gave no full completion at five
lanes. The bounds case of ``test=table`` was not seen to fail on a mutant of
its own: the one tried (bit 0 of the region start cleared in
kloof_check.sv) already fails the earlier part of the run. The engine mutant
proof and the comparison are make targets, which ``make signoff`` and ``make
ci`` run with their bad cases, but the sign-off command does not read them,
so its mutant draw can still list lines 563 and 711 as survivors.
