Commit status across a core reset
=================================

Run bench-5 added a case to the core reset run of the bench and ran it on
the RTL before and after the handshake mend of commit 3e1f836, on both
blocks at both grades. It decided that mend.

Cause
-----

A core reset that falls a few cycles after the engine decides a commit
clears the commit handshake's acknowledge at once. When a single
``ring_clk`` edge samples that short acknowledge, the source sees it for one
cycle, drops its request and signals done in the next. ``src_idle`` rose in
that same cycle, while the ring node registers taken and refused from done a
cycle later. For one ring cycle the status read 0x8: no commit running and
no result. A control write in that cycle started a new commit, and the old
result then showed while the new one ran.

The mend keeps ``src_idle`` low while ``src_done`` is high. Without a reset
the acknowledge is still seen high in the cycle after the source finishes,
so the term changes nothing there.

The case
--------

The case runs after the core reset run's own cases and prints only lines
that start with ``ADDED``. Each commit's control write is timed to land in
frame cycles 0 to 10, so the slot of that frame decides it. ``rst_n`` then
falls 1 to 6 core cycles after the start of that slot, at 0.2, 0.5 or 0.8
of a cycle, for its minimum length. Twelve trials alternate between taken
(empty table) and refused (one entry). The ring reads the status back to
back from before the decision until the result shows, at one of three read
phases a trial. A read with bit 0 clear before bit 1 or 2 is set fails the
run, as do a result that never shows, another outcome than the planned one
(or taken, where the reset cut the answer off and the commit was decided
again after the clear) and a ``mnt_cmd_ready`` dip that does not match.

Results
-------

=====================  =============================================  ====================
Block, period          RTL of d33400f (before the mend)               RTL of 3e1f836
=====================  =============================================  ====================
five lanes, 0.6667 ns  fails in trial 3 (refused, 2.2 cycles)         BENCH PASS
five lanes, 0.7407 ns  fails in trial 3                               BENCH PASS
four lanes, 0.6667 ns  fails in trial 3                               BENCH PASS
four lanes, 0.7407 ns  fails in trial 3                               BENCH PASS
=====================  =============================================  ====================

::

  before: [52355130] commit ended with taken 0 and refused 0 newly set in the status
  before, run past the first error: status read 00000008 in ring cycle 2: no commit running and no result
  after:  ADDED reset/commit_status: 12 resets, 12 of them 1 to 6 core cycles after the slot start, 2 answered after the table clear; 82 status reads, 0 with bit 0 clear before bit 1 or 2

The first failure comes from the bench's ring monitor, which the case's
reads feed. Run past it, the case caught the gap in 3, 4, 3 and 3 of its 12
trials (five lanes at 0.6667 and 0.7407 ns, then four lanes), always at one
read phase, with both outcomes caught at every configuration. It failed at
ten further seeds of every configuration before the mend and passed at ten
after it, and it also failed in the four-state simulator at five lanes and
0.6667 ns.

Status by ring cycle after the mend is ``9 9 9 b a`` for a commit without a
reset, so bit 0 stays set for one ring cycle after bit 1 or 2, and ``9 9 9
a`` or ``9 9 9 c`` where a reset cut the acknowledge. The case adds 4,770 of
81,632 cycles to the core reset run at 0.6667 ns and 6.3% to its
instruction count. ``make bench`` passed all twelve runs, and ``make
bench-compare`` matched release 3.0's transcripts line for line, with the 33
added lines left out.

The power proof compares each changed module against release 4.0's, and the
mend is no clock gate, so its reference now takes the mend
(formal/release4_status_mend.sed). Against release 4.0's handshake without
it, the proof at 576 bits fails on ``output_src_idle``. With it, ``make
power-proof`` passed its ten proofs.

What was not run
----------------

The case does not judge a control write in the gap. Reads come every third
ring cycle, so a write in the last frame before the result may legally
start a new commit, and the case cannot tell that from a fault. A trial
finds the gap only at one of its three read phases, so at five lanes and
0.7407 ns two of the further seeds caught it in one trial alone.
