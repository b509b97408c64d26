Kloof-KVP interface
===================

Kloof-KVP checks RDMA remote keys for up to five transport pipelines. Each lane
takes one check per core cycle and answers exactly ten cycles later with the
request's tag and a status. Firmware maintains the key table through the
maintenance port, and reads seeds, the kick bound and counters through the
register ring. This page gives everything that is visible at the ports, in the
detail needed to verify the block from outside. ``LANES`` is 5 in the delivered
block, and every lane has its own replica of the table in four SRAM macros, 20
in all. Widths and numbers below are given for five lanes. Release 4.0 adds
a four-lane derivative, ``kloof_kvp4``, whose differences are in the last
section.

Ports
-----

All core ports are sampled and driven on the rising edge of ``clk``. The ring
ports use ``ring_clk``. Every output is driven straight from a register. Each
maintenance and ring input drives one register and nothing else.
``lane_rsp_data``, ``mnt_cpl_data`` and ``ring_out_data`` are zero in every
cycle in which their valid is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.5 GHz (666.7 ps) in the 1.5 GHz grade, 1.35 GHz
       (740.7 ps) in the 1.35 GHz grade
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``lane_req_valid``
     - in
     - 5
     - clk
     - request valid, one bit a lane
   * - ``lane_req_data``
     - in
     - 800
     - clk
     - request of lane k in bits [160k+159:160k]
   * - ``lane_slot_open``
     - out
     - 5
     - clk
     - the lane accepts a request in this cycle
   * - ``lane_rsp_valid``
     - out
     - 5
     - clk
     - response valid, one cycle a response
   * - ``lane_rsp_data``
     - out
     - 160
     - clk
     - response of lane k in bits [32k+31:32k]
   * - ``mnt_cmd_valid``
     - in
     - 1
     - clk
     - maintenance command valid
   * - ``mnt_cmd_data``
     - in
     - 144
     - clk
     - maintenance command
   * - ``mnt_cmd_ready``
     - out
     - 1
     - clk
     - a command is transferred in this cycle if ``mnt_cmd_valid`` is high
   * - ``mnt_cpl_valid``
     - out
     - 1
     - clk
     - completion valid, one cycle a completion
   * - ``mnt_cpl_data``
     - out
     - 16
     - clk
     - completion
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring word valid
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring word valid, two cycles after the input
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - ring word, two cycles after the input
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - scan shift enable; held low in functional mode
   * - ``scan_in``
     - in
     - 16
     - clk [13:0], ring_clk [15:14]
     - input of chain k at bit k
   * - ``scan_out``
     - out
     - 16
     - clk [13:0], ring_clk [15:14]
     - output of chain k at bit k; low in the RTL, which has no
       chains

Lane requests and responses
---------------------------

A request is accepted in a cycle in which ``lane_req_valid[k]`` and
``lane_slot_open[k]`` are both high. A valid request in a cycle with the slot
closed is dropped and counted as ignored. There is no backpressure on
responses.

``lane_slot_open`` is low:

* in frame cycle 15 of the 16-cycle frame (the maintenance slot);
* while the core is in reset, and during the 256-cycle table clear that follows
  every core reset.

The frame is a free-running 4-bit count that all lanes share. It starts at 0 in
the first cycle after the core reset ends, which is the second cycle after the
one in which ``rst_n`` rises (the cycle that begins at the second ``clk`` edge
to sample ``rst_n`` high). The first slot is therefore the seventeenth cycle
after the one in which ``rst_n`` rises. The table clear ends within 260 cycles
of the reset, and from then on ``lane_slot_open`` is high in every frame cycle
but 15. All lanes see the same value of ``lane_slot_open``.

A request accepted in cycle n gets its response with ``lane_rsp_valid[k]`` high
in cycle n + 10, for every outcome and whatever the engine is doing. Requests
are answered in the order accepted, one response a cycle. A request that is
accepted before or during a core reset gets no response.

.. list-table:: Request, 160 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [159:132]
     - tag, returned in the response
   * - [131:108]
     - key index
   * - [107:100]
     - key generation
   * - [99:84]
     - protection domain
   * - [83:80]
     - requested access, one bit a right
   * - [79:32]
     - address
   * - [31:0]
     - length in bytes

.. list-table:: Response, 32 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [31:4]
     - tag of the request
   * - [3:0]
     - status

The check finds the candidate with the valid bit set and the request's index,
among the index's two buckets and the stash. At most one candidate matches,
because the engine keeps every index in one place. The status is the first of
these that applies:

.. list-table:: Lookup status
   :header-rows: 1

   * - Code
     - Name
     - Condition
   * - 1
     - no entry
     - no valid candidate has the index
   * - 2
     - wrong generation
     - the entry's generation differs from the request's
   * - 3
     - wrong domain
     - the entry's protection domain differs from the request's
   * - 4
     - missing rights
     - the requested access (request bits [83:80]) is zero, or has a bit
       that the entry's rights lack
   * - 5
     - out of bounds
     - the length is not zero, and address < start or address + length >
       start + length of the entry, both sums in 49 bits
   * - 0
     - success
     - none of the above

A request of zero length is judged on index, generation, domain and rights
alone, so it passes the bounds check wherever its address lies (from release
1.1 on; release 1.0 gave it code 5 below the start and beyond the end).

A request whose access field is zero asks for no right, and the transport
never sends one. From release 2.1 on it is answered missing rights (code 4)
once index, generation and domain match, so it is never answered out of
bounds or success, whatever its address and length. A request with zero
length and zero access is answered code 4 too. Release 2.0 and earlier
judged the rights of such a request as held, and answered it success, or out
of bounds where its region check failed. Codes 6 to 15 are never returned.

Table entries
-------------

.. list-table:: Entry, 128 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [127:104]
     - index
   * - [103:96]
     - generation
   * - [95:80]
     - protection domain
   * - [79:76]
     - rights
   * - [75]
     - valid
   * - [74:27]
     - start address
   * - [26:0]
     - length in bytes

Each index has two buckets, one in each way. Bucket bit j of way w (j from 0
to 8) is the parity of the index ANDed with seed row j of way w. Bit 8 picks
the bank and bits 7:0 the address in it, so each way holds 512 buckets and the
table holds 1,024. The stash holds four more entries, numbered 0 to 3.

Maintenance commands
--------------------

A command is transferred in a cycle in which ``mnt_cmd_valid`` and
``mnt_cmd_ready`` are both high. The block registers the command port before it
looks at it, so the engine acts on a transfer one cycle later, and
``mnt_cmd_ready`` is never high in two cycles in a row. A command is outstanding from its transfer cycle through its completion cycle,
and the engine holds one at a time. ``mnt_cmd_ready`` is a register and is high
in cycle t+1 exactly when all of these hold:

* ``lane_slot_open`` is high in cycle t+1, so ready is low during a core reset,
  during the table clear, and in every slot (frame cycle 15);
* ``mnt_cmd_ready`` was low in cycle t;
* no command is outstanding in cycle t, except one that completes in cycle t;
* cycle t+1 is not one of the four cycles after a slot in which a seed commit
  was taken.

For example, an idle port shows ``mnt_cmd_ready`` high in every other cycle and
low in each slot. After a transfer in cycle t, ready is low from t+1 through
the completion cycle, and it is high in the cycle after the completion unless
that cycle is a slot or one of the four cycles after a taken commit.

.. list-table:: Command, 144 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [143:140]
     - opcode: 1 insert, 2 invalidate, others refused
   * - [139:128]
     - command tag, returned in the completion
   * - [127:0]
     - entry (insert), or the index and generation to remove (invalidate)

.. list-table:: Completion, 16 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [15:4]
     - command tag
   * - [3:0]
     - status

.. list-table:: Completion status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - inserted
     - a new index was written into one of its buckets
   * - 1
     - updated
     - the index was present, and its entry was overwritten in place
   * - 2
     - stashed
     - a new index was placed in the stash, because both buckets were full
   * - 3
     - invalidated
     - an entry with the index and generation was removed
   * - 8
     - full
     - both buckets and the whole stash are taken, and no stash resident can
       move; nothing was written
   * - 9
     - not found
     - no entry has the index and generation; nothing was changed
   * - 10
     - bad opcode
     - the opcode is neither 1 nor 2; nothing was changed

Insert ignores command bit 75 and always stores the entry with the valid bit
set. An insert of an index that is present overwrites every field, the
generation included. Invalidate matches index and generation, both; an entry
with the index and another generation stays as it is and the command completes
with not found.

Every command gets exactly one completion, in the order taken. A completion
that changes the table (inserted, updated, stashed, invalidated) comes in the
cycle after the slot in which the change was made. Every lookup accepted after
that slot, so from the completion cycle on, sees the change, and every lookup
accepted before it does not. A command with bad opcode transferred in cycle t
completes in cycle t+3. Not found and full write nothing, and complete in the
eighth cycle after the slot of the command's last bucket read.

The engine chooses its next read in frame cycle 11, four cycles before the
slot. A command transferred in frame cycle 9 or earlier can therefore have its
bucket read in the slot of the same frame, if no drain step is under way. One
transferred in frame cycles 10 to 14 waits for the next frame's slot. A seed
commit decided in the same slot does not delay the read, because the commit
decision uses no table operation (Seed commit).

Placement rules
---------------

The engine works in the slot (frame cycle 15) and does one bucket read or one
write in each slot. A write stores one bucket in every replica and may update
one stash entry in the same slot, so a lookup sees the table either before or
after the whole write. The engine's moves of entries between buckets and the
stash never change what a lookup returns.

For an insert the engine reads both buckets and searches the stash:

1. If the index is present in a bucket or in the stash, that entry is
   overwritten (updated).
2. Otherwise, if the way 0 bucket is free it takes the entry, else if the way 1
   bucket is free it takes it (inserted).
3. Otherwise, if a stash entry is free, the lowest-numbered free one takes the
   entry (stashed).
4. Otherwise, if a stash resident is not marked stuck, the engine keeps the
   command, runs the drain below until the resident that it drains is placed
   or marked stuck, and starts again at step 1.
5. Otherwise the command completes with full.

The drain moves stash residents into the table. It runs in slots in which the
engine holds no command, or from step 4. A drain run starts on the
lowest-numbered resident that is not stuck and stays with its stash entry until
the resident there is placed or marked stuck. One drain step reads the
resident's two buckets; in the next slot, if a bucket is free (way 0 first) the
resident is written there and its stash entry is cleared. If both are full and
fewer kicks than the kick bound have been made in this run, the resident is
written over one bucket and the entry evicted from it moves into the resident's
stash entry, in the same slot, and the next step starts from the evicted entry.
The first kick of a run evicts from way 0, and every later kick from the way
that the current resident was not evicted from. When the kick bound is reached
the current resident stays in its stash entry, which is marked stuck. A
successful invalidate clears every stuck mark. An update of a stuck resident
overwrites its stash entry and keeps the entry's stuck mark.

A command taken while a drain step is under way waits for that step's write,
if it makes one, in the slot after its read. A write decided on a read from
before the command's change would undo the change, for example by kicking an
invalidated key back into the stash. The command is then served, and the drain
run goes on afterwards from its stash entry and kick count. If the command
wrote a stash entry, the next drain step starts a new run.

Seed commit
-----------

Firmware writes new seed rows and a kick bound into the ring's shadow registers
and then starts a commit. The core decides the commit in the first slot after
it sees the request. It takes the commit only if no command is outstanding in
that slot cycle and neither the table nor the stash holds an entry, and
otherwise refuses it. The ring's status reports the decision. A command
transferred in the cycle just before the slot therefore makes the commit
refused, and none can be transferred in the slot itself. The decision uses no
table operation, so its slot still serves the held command or a drain step, and
a commit decided in such a slot is refused. A request that the core sees during
its reset or the table clear is decided in the first slot after the lanes open.
A taken commit copies all eighteen seed rows and the kick bound at once, and
``mnt_cmd_ready`` stays low for four cycles after that slot. Lookups accepted
after the slot hash with the new seeds. A kick bound of 0 is taken as 1.

Register ring
-------------

The ring inputs are registered at the pins and the node registers each word
once more, so ``ring_out_*`` is ``ring_in_*`` two ``ring_clk`` cycles later,
with the changes below. Every rule on frames applies to the words as they
arrive at ``ring_in_*``. A frame is a
header word and a data word in two consecutive valid cycles. Frames are
separated by at least one idle cycle (``ring_in_valid`` low). An idle cycle
after a header abandons the frame, and a third consecutive valid word is passed
on and not decoded. After a ring reset the node passes words on without decoding
them until it has seen an idle cycle.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:24]
     - node number; this node answers 0x01
   * - [23]
     - 1 write, 0 read
   * - [22]
     - served: set by the node that answers the frame
   * - [21:8]
     - passed on unchanged
   * - [7:0]
     - register address

The node sets the served bit in every header with its number and the served
bit clear. The header leaves before the next word arrives, so the bit is set
also in a header that an idle cycle then abandons. In a frame with such a
header, a read replaces the data word with the register's value, and a write
passes the data word on unchanged and writes the register one cycle after the
data word arrives. Other frames pass unchanged.

.. list-table:: Ring registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00 to 0x08
     - seed rows, way 0
     - read, write
     - see below
     - bits [23:0]: row 0 to 8 of way 0; bits [31:24] read 0
   * - 0x09 to 0x11
     - seed rows, way 1
     - read, write
     - see below
     - bits [23:0]: row 0 to 8 of way 1
   * - 0x12
     - kick bound
     - read, write
     - 32
     - bits [7:0]
   * - 0x13
     - control
     - write
     - 0
     - writing bit 0 as 1 starts a commit, unless one is running; reads 0
   * - 0x14
     - status
     - read, write 1 to clear bits 1 and 2
     - 0
     - bit 0 commit running, bit 1 commit taken, bit 2 commit refused,
       bit 3 a counter snapshot has arrived since the ring reset
   * - 0x15
     - information
     - read
     - 0x1505
     - bits [3:0] number of lanes (5), bits [15:8] number of counters (21)
   * - 0x20 to 0x34
     - counter snapshots
     - read
     - 0
     - one counter a register, in the order below

Other addresses read 0, and writes to them are ignored.

Status bit 0 never clears before bit 1 or 2 is set. At the specified clocks
(``ring_clk`` at 250 MHz, ``clk`` at 1.35 or 1.5 GHz) it clears one ring cycle
after that, or in the same cycle if a core reset acted in the few ring cycles
after the core's decision (Resets). A start written before bit 0 clears is
ignored, so firmware waits for bit 0 to clear before it starts the next commit.
A result that arrives in the cycle of a write 1 to clear is kept.

The seed rows reset to these values, which are also the core's seeds after a
core reset:

.. list-table:: Reset seeds
   :header-rows: 1

   * - Row
     - Way 0
     - Way 1
   * - 0
     - 0x36ed59
     - 0xbe66b4
   * - 1
     - 0x45d16e
     - 0xf9e190
   * - 2
     - 0xef7011
     - 0x03ae7e
   * - 3
     - 0x5d98d0
     - 0x14b327
   * - 4
     - 0x4a347f
     - 0x5a03c8
   * - 5
     - 0x847441
     - 0xbfbc6f
   * - 6
     - 0xc96773
     - 0xef2879
   * - 7
     - 0xf5cde6
     - 0xdefa15
   * - 8
     - 0x894970
     - 0x5e188e

Counters
--------

The core keeps 32-bit counters that wrap, and copies all of them into the ring
domain again and again. Each snapshot is one consistent copy taken in one core
cycle. While the core runs, a new snapshot arrives at least every 40 ring
cycles. A snapshot can still arrive up to the third ``ring_clk`` edge after
``rst_n`` falls. After that none arrives while ``rst_n`` is low, and the
snapshot registers keep their values. Snapshots resume, with the cleared
counters, within 40 ring cycles after ``rst_n`` rises.

There are 3 x LANES + 6 = 21 counters, numbered from 0 at address 0x20:

.. list-table::
   :header-rows: 1

   * - Number
     - Address
     - Counts
   * - 0 to 4
     - 0x20 to 0x24
     - accepted requests of lane 0 to 4
   * - 5 to 9
     - 0x25 to 0x29
     - responses with status success, lane 0 to 4
   * - 10 to 14
     - 0x2A to 0x2E
     - responses with any other status, lane 0 to 4
   * - 15
     - 0x2F
     - requests ignored in closed cycles, all lanes together
   * - 16
     - 0x30
     - insert commands completed as inserted, updated or stashed
   * - 17
     - 0x31
     - invalidate commands completed as invalidated
   * - 18
     - 0x32
     - kicks, one for each entry evicted by the drain
   * - 19
     - 0x33
     - new entries placed in the stash by an insert
   * - 20
     - 0x34
     - insert commands completed as full

Every count rises within three cycles of its event: acceptance, the
response leaving, the ignored request, or the completion. A counter reads the
same in every snapshot until its next event.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is synchronized
into its own clock and acts on the clock edge, so both clocks must run during a
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 24 ns (6 ``ring_clk`` periods, 33 core cycles)
     - lane pipelines (responses in flight are lost), the engine and any
       command it holds (no completion), the stash, the core seeds and kick
       bound (back to their reset values), the core counters; the table is
       cleared after the reset ends
   * - ``ring_rst_n``
     - 64 ns (16 ``ring_clk`` periods)
     - the ring node, its shadow registers, status and counter snapshots

Each minimum is the reset's own synchronizer (two cycles of its clock), two
more cycles of its clock, and the longest handshake that the reset must see
out. For ``ring_rst_n`` that is a commit the core has already seen: up to
three core cycles to synchronize the request, up to a 16-cycle frame to its
slot, one cycle to copy the seeds, three ring cycles for the acknowledge, and
then the same again for the request's fall and the acknowledge's fall, about
49 ns in all, rounded up to 64 ns. For ``rst_n`` it is the ring side seeing
the core's handshake signals fall, three ring cycles. Shorter resets are not
supported, because a reset pulse that falls between two edges of its own clock
resets nothing.

At power-up each reset must be applied for at least its minimum time, with
its clock running, and no port may be used until both resets have risen.
The two crossings between the clocks start in an unknown state, and only the
resets of both their sides clear them. With ``rst_n`` alone applied at
power-up, for example, the core can decide an unknown commit request once its
table clear ends.

A reset of one domain leaves the other working. After a core reset alone the
ring keeps its registers. A commit that the core decided in the last few ring
cycles before its reset acted may be reported with that decision. Any other
commit that the ring started before a core reset is answered after the table
clear, by the rules above. Since a core reset returns the core seeds and kick
bound to their reset values, firmware commits again after one, whatever the
status reports. After a ring reset alone the core keeps its seeds, kick bound
and counters, and the ring's shadow registers hold their reset values. A commit
in progress at a ring reset is abandoned by the ring; the core may still have
taken it.

No port takes a transfer while the logic behind it is in reset. The reset
reaches the logic through its two-flop synchronizer, and the port signals are
registers, so the lanes and ``mnt_cmd_ready`` close from the third core edge
after ``rst_n`` falls and stay closed until the table clear ends. A request or
command taken in the two cycles before that gets no response or completion,
and neither does a command that is outstanding when the engine's reset acts.
Likewise ``ring_out_valid`` is low from the third ``ring_clk`` edge after
``ring_rst_n`` falls until the third edge after it rises. Words sampled at
``ring_in_*`` from the second edge after the fall through the first edge after
the rise are neither passed on nor decoded, since their landing register feeds
a node in reset. The word sampled at the second edge after the rise is the
first to leave again, at the third.

In the layout ``scan_out[k]`` is driven from the last register of chain k,
which its domain's reset sets, so ``scan_out[13:0]`` is known from the third
``clk`` edge after ``rst_n`` falls and ``scan_out[15:14]`` from the third
``ring_clk`` edge after ``ring_rst_n`` falls.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup of an index in the slot that inserts, updates, kicks or
       invalidates it
     - No lookup is accepted in the slot. A lookup accepted before the slot
       sees the entry as it was, and one accepted after it sees the change.
       A kick moves an entry with its contents, so both see the same entry.
   * - Two lanes look up one key in one cycle
     - Both read their own replica and get the same status.
   * - The engine reads while lanes look up
     - The engine reads only in the slot, through the ports of replica 2 (lane
       2's), which no lookup uses in that cycle.
   * - A ring write to a seed row while a commit is running
     - The commit carries the copy taken when it started; the write lands in
       the shadow register and waits for the next commit.
   * - A completion and later lookups
     - Lookups accepted in or after the completion cycle see the command's
       change; the order among lookups of one cycle is free.
   * - Two commands
     - Served one at a time, in order; the second is taken after the first
       completes.

Four-lane derivative
--------------------

Release 4.0 adds ``kloof_kvp4``, the same block built with ``LANES = 4``: four
lanes, each with its own replica in four SRAM macros, 16 in all. Its ports
have the five-lane block's names, and every rule on this page holds for it.
Only the lane buses, the throughput and the ring's information and counter
registers change with the lane count. The engine still reads through the
ports of replica 2 (lane 2's). Release 3.0's five-lane block is unchanged.

.. list-table:: Ports that differ at four lanes
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Bits
   * - ``lane_req_valid``
     - in
     - 4
     - [3:0]
   * - ``lane_req_data``
     - in
     - 640
     - [639:0], lane k in [160k+159:160k]
   * - ``lane_slot_open``
     - out
     - 4
     - [3:0]
   * - ``lane_rsp_valid``
     - out
     - 4
     - [3:0]
   * - ``lane_rsp_data``
     - out
     - 128
     - [127:0], lane k in [32k+31:32k]

All other ports have the widths, clocks and meanings of the Ports table.

Throughput
~~~~~~~~~~

Each lane accepts a request in 15 cycles of every 16-cycle frame, so the
four lanes together take at most 4 x 15/16 = 3.75 checks a cycle, or 3,750
checks in 1,000 cycles. That is exactly what the four transport pipelines
need, with nothing to spare. A throughput measurement must therefore count
whole frames: a window of 15 cycles that misses the slot shows 4 checks a
cycle, and one that holds two slots shows less than 3.75.

Ring map at four lanes
~~~~~~~~~~~~~~~~~~~~~~

The seed rows, kick bound, control and status registers, the node number and
the reset seeds are those of the five-lane block. The information register
and the counters follow ``LANES``:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x15
     - information
     - read
     - 0x1204
     - bits [3:0] number of lanes (4), bits [15:8] number of counters (18)
   * - 0x20 to 0x31
     - counter snapshots
     - read
     - 0
     - one counter a register, in the order below

Addresses 0x32 to 0x34, which hold counters at five lanes, read 0 like every
other unused address, and writes to them are ignored. There are
3 x LANES + 6 = 18 counters, numbered from 0 at address 0x20:

.. list-table::
   :header-rows: 1

   * - Number
     - Address
     - Counts
   * - 0 to 3
     - 0x20 to 0x23
     - accepted requests of lane 0 to 3
   * - 4 to 7
     - 0x24 to 0x27
     - responses with status success, lane 0 to 3
   * - 8 to 11
     - 0x28 to 0x2B
     - responses with any other status, lane 0 to 3
   * - 12
     - 0x2C
     - requests ignored in closed cycles, all lanes together
   * - 13
     - 0x2D
     - insert commands completed as inserted, updated or stashed
   * - 14
     - 0x2E
     - invalidate commands completed as invalidated
   * - 15
     - 0x2F
     - kicks, one for each entry evicted by the drain
   * - 16
     - 0x30
     - new entries placed in the stash by an insert
   * - 17
     - 0x31
     - insert commands completed as full

For example, firmware that reads 0x2C gets lane 2's responses with a status
other than success on the five-lane block, and the ignored requests on the
derivative. Drivers should take
the lane count and counter count from the information register rather than
from the part number.
