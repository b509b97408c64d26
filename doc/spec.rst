Kloof-KVP specification
=======================

Kloof-KVP validates RDMA remote keys for the NIC's four transport pipelines. Each
lane hashes a key index two ways, reads one bucket per way from its own replica
of a two-way cuckoo table, searches a four-entry stash, and answers exactly ten
core cycles later. A maintenance engine owns one cycle in every sixteen, in
which it reads or writes the table, so a lookup's timing never depends on table
changes made for another tenant. A register ring in its own clock domain holds
the hash seeds, the kick bound and counter snapshots. The block is closed flat
on ASAP7 with the metal stack cut to M1 to M7.

The port-level behaviour is in the interface page (Kloof-KVP interface). This
page describes how the block is built: pipeline, units, clocking and resets,
floorplan and budgets.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Registers
   * - ``clk``
     - 740.7 ps
     - 10 ns
     - lanes, ways, stash, engine, fan-out, counters, core side of both
       handshakes
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - ring node, snapshot registers, ring side of both handshakes

The two clocks are asynchronous. Only the two handshakes cross between them,
each through two-flop synchronizers (``kloof_sync``) on its request and
acknowledge, with data held in registers that do not change while the request
is high.

Every register resets synchronously or not at all, because ASAP7's scan flops
have no asynchronous reset. ``rst_n`` and ``ring_rst_n`` each pass through a
two-flop synchronizer of their own clock; the synchronized reset is active high
inside the block. Every clock gate's enable includes its domain's synchronized
reset, so gated registers see the reset edge (DR-5).

Clock gates (``kloof_clock_gate`` around ``ICGx1_ASAP7_75t_L``) hold the lane
request registers, the way address and way registers, the stash entries and the
ring node's registers. ``scan_en`` drives their test enable.

Frame and slot
--------------

A free-running 4-bit frame count starts at 0 in the first cycle after the core
reset. Frame cycle 15 is the slot. ``lane_slot_open`` is a register loaded with
"table ready and the next frame cycle is not 15", so it is low in every slot.
The engine changes the table only through operations issued in the slot.

Lane pipeline
-------------

A request accepted in cycle n (the request register loads at the end of cycle
n) passes these registers. "Loads at n+k" means at the clock edge that ends
cycle n+k.

.. list-table::
   :header-rows: 1

   * - Loads at
     - Register
     - Work in the cycle before
   * - n
     - request register (gated), valid
     - port to register
   * - n+1
     - bank and address of both ways, request end, request fields
     - H3 hash of the index for both ways; address + length in 49 bits
   * - n+2
     - way address register in each pair channel; stash search index
     - transport to the channel
   * - n+3
     - SRAM captures the address; stash unit registers this lane's stash match
     - SRAM and stash read: both at this one edge, in every lane (DR-4)
   * - n+4
     - way register (bank select mux of the two banks' read data)
     - SRAM clock to output, bank mux
   * - n+5
     - first check stage of way 0, way 1 and stash candidates
     - index, generation and domain compares; rights; address >= start;
       region end = start + length
   * - n+6
     - second check stage
     - request end <= region end
   * - n+7
     - merged status and tag
     - pick the matching candidate, status by priority
   * - n+8
     - transport
     - wire hop east
   * - n+9
     - response register (port)
     - wire hop east

So ``lane_rsp_valid`` rises in cycle n+10 (L = 10). The two transport stages
carry the status across the band to the east edge.

Table update timing
-------------------

The engine loads an operation register at the end of the slot s. The write
fan-out registers it in the band at s+1 and in each pair channel at s+2, and
the SRAM captures it at s+3, the edge at which a lookup accepted in the slot
would have read. A stash update passes two registers inside the stash unit and
lands at s+3, the edge at which such a lookup would have registered its stash
match. A lookup accepted at s-1 therefore sees the old table and stash, and one
accepted at s+1 the new ones, never a mix.

An engine read fetches both buckets of one index from the last replica in the
slot. Its data is in that replica's way registers in cycle s+5 only, and the
engine registers it at the end of s+5. The engine reads the stash entries
directly from the stash registers: only the engine writes them, and its own
writes have landed long before its next decision.

After a core reset the engine clears the table. It issues one clear operation
in each of 256 cycles (every cycle, since the lanes are closed), each writing
zeros at one address of every bank of every way. The lanes and
``mnt_cmd_ready`` open once the last clear has been issued; a lookup accepted
after that reads after the last clear lands.

Engine
------

The engine is a state machine that issues at most one table operation a slot
and has fifteen cycles between the read data and its next slot, so its
decisions can take several cycles. It keeps: the command register, the number
of valid entries in the table, one stuck mark per stash entry, the drain state
(stash entry, kick count, way of the last eviction), the core seed rows and the
kick bound. The placement and drain rules are the interface page's
(Placement rules). The slot's work has this priority: a pending seed commit
decision, then the held command, then a drain step.

Completions are registered at the end of the command's last write slot and are
valid in the next cycle. ``mnt_cmd_ready`` is a register: high when the table is
ready, no command is held, and no seed distribution is running.

Register ring and crossings
---------------------------

The ring node passes each word through one register. It keeps the shadow seed
rows, the shadow kick bound, the status bits and the counter snapshots, all in
the ring domain.

``kloof_handshake`` is a four-phase handshake used twice. The source copies its
data into hold registers without reset and raises the request; it raises a new
request only after it has seen the acknowledge low. The destination acts once
it sees the request, raises the acknowledge with a result, and drops it after
the request falls.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Source
     - Data
     - Destination acts
   * - commit
     - ring (control write)
     - 432 seed bits and kick bound
     - engine, in its next slot: take or refuse
   * - snapshot
     - core (whenever idle)
     - every counter
     - ring, at once: copies into the snapshot registers

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Count
     - Job
   * - ``kloof_kvp``
     - 1
     - top: reset synchronizers, frame count, slot open, unit wiring
   * - ``kloof_lane``
     - LANES
     - request register, hashes, pipeline, merge, response register
   * - ``kloof_hash``
     - 2 x LANES + 2
     - H3 hash of one index for one way
   * - ``kloof_way``
     - 2 x LANES
     - way address and write register, two banks, bank mux, way register
   * - ``kloof_check``
     - 3 x LANES
     - match and checks of one candidate, two register stages
   * - ``kloof_stash``
     - 1
     - four entries, a registered search port per lane, update pipeline
   * - ``kloof_engine``
     - 1
     - table clear, commands, drain, seed registers, commit decision
   * - ``kloof_write_fanout``
     - 1
     - band register of the engine's operation and its decode per way
   * - ``kloof_ring_node``
     - 1
     - ring words, shadow registers, status, snapshots
   * - ``kloof_counters``
     - 1
     - 32-bit event counters of the core
   * - ``kloof_handshake``
     - 2
     - commit and snapshot crossings
   * - ``kloof_sram``
     - 4 x LANES
     - wrapper of ``fakeram_256x128``
   * - ``kloof_clock_gate``
     -
     - wrapper of ``ICGx1_ASAP7_75t_L``
   * - ``kloof_sync``
     -
     - two-flop synchronizer

The simulation model of ``fakeram_256x128`` is the project's own: a write
replaces the word (the kit's model ORs it in, DR-3), and a read returns the
word as it was before a write at the same edge.

Protocol model
--------------

The table update protocol was model-checked with Rumur (Murphi) before the
engine's RTL was written. Two models are kept in the ``model`` folder, and
``make -C model`` builds and runs them. The checker's C output is compiled with
``-O2 -mcx16`` and runs on eight threads. The target fails on any violation, on
a cover point that is never reached, and on a run longer than 300 seconds.
Fields that hold nothing in a state, such as the index of an empty entry or the
data of a finished command, are undefined so that they do not multiply the
states.

The message model treats each slot as one atomic table operation, a read or a
write. Firmware commands, the engine's slots and the three messages of the
seed commit (request, taken or refused, release) interleave freely, so any
number of messages can fall between a command's read and its write. A message
that its receiver does not expect in its present state is an error.

The pipeline model runs cycle by cycle. It holds the frame and its slot, the
command port with ``mnt_cmd_ready``, the engine's read that returns in s+5, the
decision, the bucket write and stash update that land at the edge ending s+3,
the completion in s+1, the four-cycle hold after a taken commit, and lookups
that read SRAM and stash at the edge ending n+3. It checks every lookup at once:
in each cycle it compares, for every index, what a lookup accepted three cycles
earlier reads with the reference map of that earlier cycle. A second command
may wait at the port while one is held.

.. list-table:: Model sizes, from one ``make -C model`` run
   :header-rows: 1

   * - Model
     - Indexes
     - Buckets
     - Stash
     - Kick bound
     - States
     - Run time
   * - message
     - 6
     - 2 per way
     - 2
     - 1 and 2
     - 11,830,540
     - 109 s
   * - pipeline
     - 4
     - 2 per way
     - 2
     - 1
     - 23,910,816
     - 170 s

In the message model seed set 0 puts five indexes on one pair of buckets, so
that an insert can be refused, and seed set 1 spreads them so that a drain run
can place its resident after two kicks. A commit switches between the two.
Seed set 0 comes with a kick bound field of 0, which is taken as 1, and seed
set 1 with a bound of 2. The pipeline model puts three indexes on one pair and
a fourth on a pair that shares the way 0 bucket.

The models check:

* ownership: an index is present at most once among buckets and stash, every
  table entry sits in one of its own buckets under the core seeds, stuck marks
  are only on residents, and the engine's count of valid entries matches the
  table;
* data: every lookup returns the entry that the reference map held for its
  index when the lookup was accepted, with at most one match. The reference map
  changes with the completion, so a lookup accepted in the completion cycle
  sees the change, and one accepted in the cycle before the slot does not;
* completions: firmware expects each one, its status agrees with the
  reference map, and in the pipeline model its tag is the oldest outstanding
  command's. Full is allowed only
  when every stash resident is stuck and every bucket of the residents and of
  the new index is taken, which is the case of four stuck residents in a nearly
  empty table once an invalidate has freed room;
* the seed commit: it is taken only with no command held or being taken, no
  read under way and an empty table and stash, and in the message model a
  command's read and write use the same seeds (DR-1);
* deadlock: from every state the engine can get back to taking commands, and
  in the message model a command is held for a bounded number of slots.

A command is held for at most S (2K + 2) + 4 slots, with S stash entries and
kick bound K: a drain write ahead of it, its read, S drain runs of at most
2K + 2 slots each, and a read and the stash write at the end. The message model
asserts this bound (16 slots at its size) and reached 11. At full size, with
four stash entries, an insert completes within 268 slots at the reset bound of
32 and within 2,052 slots (about 32,800 cycles) at a bound of 255.

Decisions
~~~~~~~~~

The models made us settle these points. The interface page states the first
three.

* A command taken while a drain step is under way waits for that step's write.
  Serving the command first and writing the drain's decision afterwards brings
  an invalidated key back (see the counterexamples below).
* Step 4 of the placement rules goes on with a drain run that is under way, and
  only starts a new one on the lowest-numbered movable resident. Any stash
  write made by a command ends the run, so a run never kicks for a resident it
  did not start with.
* A command taken in the slot cycle counts as held for the commit decision, so
  the commit is refused. The pipeline model reached this case.
* A completion that writes nothing (full, not found) leaves the next slot free
  for the drain.

The engine answers each commit request once. The handshake drops its request
the cycle after the answer, and the message model treats a second answer as an
unexpected message.

Counterexamples
~~~~~~~~~~~~~~~

Each change below was made to a copy of a model to see that the checks catch
it. The figures come from one run of each copy.

.. list-table::
   :header-rows: 1

   * - Change
     - Model
     - What the checker reported
     - States
     - Bench case (``test=model``)
   * - Stash update lands at s+4 instead of s+3
     - pipeline
     - a key stashed by an insert is missed by a lookup accepted in the
       completion cycle
     - 129,845
     - ``model/stash_at_completion``
   * - Bucket write and stash update both land at s+4
     - pipeline
     - an inserted key is missed by a lookup accepted in the completion cycle
     - 3,372
     - ``model/bucket_at_completion``
   * - A newly taken command goes ahead of the drain write decided before it
     - pipeline
     - a kick decided before an invalidate moves the invalidated key back into
       the stash
     - 2,880,574
     - ``model/drain_write_first``
   * - An invalidate clears no stuck marks
     - message
     - full while a stash resident has a free bucket
     - 6,510,283
     - ``model/invalidate_clears_stuck``
   * - Full without the drain of step 4
     - message
     - full while a resident can still move
     - 64,011
     - ``model/drain_before_full``
   * - Commit taken while a command is held
     - message
     - an insert writes under other seeds than it read with
     - 61
     - ``model/commit_while_held``

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Core and ring resets, and the table clear after a core reset.
* The real sizes: 1,024 buckets, four stash entries, kick bounds above 2 and
  24-bit indexes. Generation 1 is used for index 0 only.
* Replicas and lanes. One table stands for every replica, because the fan-out
  writes all of them at one edge, and the lookup check stands for every lane,
  because all lanes read at the same stage. That the engine's read never meets
  a lookup at the last replica follows from the frame positions and is checked
  once, on the constants.
* The full frame. The pipeline model uses a six-cycle frame and decides in the
  slot, where the engine takes up to ten cycles between its read data and the
  next slot. The order of slot, lookups, landing edge and read return is kept.
* Seed changes in the pipeline model, which keeps the seeds and a kick bound
  of 1. A commit there only holds the port and is refused or taken.
* Tags and a second command in the message model, which has one command
  outstanding at a time.
* Entry fields other than index, generation and valid, the lookup checks
  behind a match, and the event counters.
