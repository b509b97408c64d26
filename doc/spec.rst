Kloof-KVP specification
=======================

Kloof-KVP validates RDMA remote keys for the NIC's four transport pipelines. It
is built with ``LANES = 5``. Each lane hashes a key index two ways, reads one
bucket per way from its own replica of a two-way cuckoo table (four SRAM
macros, so 20 in the block), searches a four-entry stash, and answers exactly
ten core cycles later. A maintenance engine owns one cycle in every sixteen, in
which it reads or writes the table, so a lookup's timing never depends on table
changes made for another tenant. A register ring in its own clock domain holds
the hash seeds, the kick bound and counter snapshots. The block is closed flat
on ASAP7 with the metal stack cut to M1 to M7.

The port-level behaviour is in the interface page (Kloof-KVP interface). This
page describes how the block is built: pipeline, units, clocking and resets,
floorplan, power grid, clock trees and timing budgets, and the model check of
the table update protocol. Release 4.0's four-lane derivative, ``kloof_kvp4``,
has its own section at the end.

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
two-flop synchronizer of their own clock. The synchronized reset is active high
inside the block. Every clock gate whose registers reset has the domain's
synchronized reset in its enable, so those registers see the reset edge (DR-5).

Clock gates (``kloof_clock_gate`` around ``ICGx1_ASAP7_75t_L``) hold the way
address and way registers, the stash entries, the ring node's registers and
the landed command data. ``scan_en`` drives their test enable.

The lane request registers have no gate and load in every cycle. A gate on
the request valid port failed its enable check, because a gate's clock comes
early in the tree while the input budget counts from the mean arrival. A gate
on ``lane_slot_open`` alone would save one cycle in sixteen, and its own tree
clocked the request register apart from the stage after it, which cost 1,489
hold cells on that one link (signoff-5 layout).

Landing registers
-----------------

The maintenance and ring pins sit on the south edge below a tier of SRAMs, so
their nets cross about 86 um where no cell can stand. Each of these inputs
therefore goes straight into a register in the top module, with no gate
between the pin and the register's D pin and no other load on the pin (DR-12).
The floorplan finds these registers by the pattern ``*landed*``.

.. list-table::
   :header-rows: 1

   * - Register
     - Input
     - Clock
     - Loads
   * - ``cmd_landed_valid``
     - ``mnt_cmd_valid``
     - ``clk``
     - every cycle
   * - ``cmd_landed_data``
     - ``mnt_cmd_data``
     - ``clk``, gated
     - in every cycle in which ``mnt_cmd_ready`` is high
   * - ``ring_landed_valid``, ``ring_landed_data``
     - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - every cycle

None of them has a reset, because a reset is logic in front of the D pin. The
logic behind them ignores what they hold until its own reset has ended: the
engine acts on the landed valid only together with a registered copy of
``mnt_cmd_ready``, which is low during and after a reset, and the ring node
decodes nothing while it is in reset. The gate of ``cmd_landed_data`` is
enabled by a copy of the ready register (``u_engine.cmd_ready_copy``), so the
data register loads in every cycle in which a transfer can happen and holds a
taken command until its completion. The engine reads its command straight from
it.

Every output is driven by a register: ``mnt_cmd_ready``, ``mnt_cpl_valid`` and
``mnt_cpl_data`` by the engine, ``ring_out_*`` by the ring node, and the lane
ports by each lane and the top. The ready register drives only its port. The
logic inside uses its copy.

Frame and slot
--------------

A free-running 4-bit frame count starts at 0 in the first cycle after the core
reset. Frame cycle 15 is the slot. ``lane_slot_open`` is a register loaded with
"table ready and the next frame cycle is not 15", so it is low in every slot.
``mnt_cmd_ready`` uses the same condition, so no command is transferred in the
slot either. The engine changes the table only through operations issued in the
slot.

With five lanes each open for 15 cycles of 16, the block checks
5 x 15/16 = 4.6875 keys per cycle, or 4,687.5 per 1,000 cycles, against the
4 x 15/16 that the NIC needs.

Because the engine works only in the slot, a lookup's timing and answer do
not depend on maintenance traffic for other keys. The bench run
``test=timing`` shows it: one request trace of 4,800 cycles, the same on all
five lanes, runs once without and once with maintenance traffic (20 inserts,
10 invalidates, 5 bad opcodes, 13 stash placements, 58 kicks, 8 drains and 47
refused seed commits), and all 20,565 responses of each pass come in the same
cycle with the same data (sign-off's bench check, run signoff-6). Sign-off's
gate-level check runs the same bench on the synthesized and the routed
netlist.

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
     - request register, valid
     - port to register
   * - n+1
     - bank and address of both ways, request fields
     - H3 hash of the index for both ways
   * - n+2
     - way address register in each pair channel; stash search index
     - transport to the channel
   * - n+3
     - SRAM captures the address; stash unit registers this lane's stash
       match; low 32 bits of the request end and their carry; zero-length
       mark
     - SRAM and stash read: both at this one edge, in every lane (DR-4);
       address + length in 32 bits; length = 0
   * - n+4
     - way register (bank select mux of the two banks' read data); request
       end
     - SRAM clock to output, bank mux; high 17 bits of the request end plus
       the carry, in the band
   * - n+5
     - first check stage of way 0, way 1 and stash candidates: compare
       results and group carries; ``access_given5``; a copy of the
       zero-length mark
     - index, generation and domain compares; rights; carries of
       address - start and of start + length - request end by groups
   * - n+6
     - second check stage; a third copy of the zero-length mark
     - bounds: carry out of each group chain
   * - n+7
     - merged status and tag
     - pick the matching candidate, status by priority; a zero-length request
       passes the bounds check
   * - n+8
     - transport
     - wire hop east
   * - n+9
     - response register (port)
     - wire hop east

So ``lane_rsp_valid`` rises in cycle n+10 (L = 10). The two transport stages
carry the status across the band to the east edge.

Bounds check
------------

From release 3.0 on, the check units never form the region end. The upper
bound ``request_end <= start + length`` holds exactly when
``start + length + ~request_end + 1`` reaches 2^49, all in 49 bits. The three
operands pass one level of full adders (carry-save form), which leaves a sum
and a carry vector, and the +1 takes the carry vector's free bit 0. The first
stage then registers, for each of seven 7-bit groups, the group's carry out
with no carry in and with one, and the top carry bit by itself. The lower
bound ``address >= start`` is the carry out of ``address + ~start + 1`` in 48
bits, registered likewise for six 8-bit groups. The second stage passes each
carry along its chain of groups, seven or six multiplexers deep, and
registers ``bounds_ok``.

For example, with start 0x1000, length 0x100 and a request from 0x10F0 of
length 0x10, the request end is 0x1100. Then ``start + length + ~request_end
+ 1`` is exactly 2^49, so the carry leaves the top group and the request is
in bounds. One byte more (length 0x11) ends at 0x1101, the sum falls one short
of 2^49, no carry leaves the top, and the request is out of bounds.

Release 2.x added the region end at n+5 and compared it at n+6, and that
49-bit add from the way register was the block's slowest path (+59.7 ps at
740.7 ps, about -14 ps at 666.7 ps, run signoff-8). The groups need 27
registers a check unit where the region end and the lower bound took 50, and
no carry chain in the first stage is longer than a group (run place-3).

Zero-length requests
--------------------

A request of zero length touches no byte of its region, so its address
passes the bounds check wherever it lies, and the request is judged on index,
generation, domain and rights alone (interface page, Lookup status). Latency,
slots, throughput and the response-timing isolation are those of any other
request, since no stage is added.

The lane registers ``zero_length3`` (length = 0) at n+3 beside the low half
of the request end, and carries it as ``zero_length4``, ``zero_length5`` and
``zero_length6`` to the merge. The
merge takes a candidate's bounds check as passed when its bounds register is
set or ``zero_length6`` is. The OR sits at the merge, which starts from registers
and has slack to spare, so the bounds check keeps its depth.

Release 1.1 (commit d152747) brought the rule as an ECO on release 1.0's
routed layout, with the OR in front of each bounds register and two registers
per lane, and lost about 20 ps of setup at SS on that compare (run eco-1).
Release 2.0 takes the rule into the RTL in the form above and lays the block
out anew, with spare cells (Spare cells).

Zero-access requests
--------------------

A request whose access field is zero asks for no right. From release 2.1 on
it fails the rights check, so it is answered missing rights once index,
generation and domain match, and never out of bounds or success (interface
page, Lookup status). Latency, slots and throughput do not change.

Each lane registers ``access_given5`` (access field not zero) at n+5, from
``stage4.access``, beside the ``rights_held`` registers of its three checks.
Each check's ``rights_ok`` register at n+6 then takes ``rights_held`` and
``access_given5``. The merge and the order of the status table are those of
release 2.0.

Release 2.1 made the change in metal alone on release 2.0's layout, with
the lane's spare cells. Release 3.0 takes it into the RTL in the same form,
which is also the best for timing now that it is RTL: the AND sits between
two registers, and the zero detect has a cycle of its own, so no path of
the check unit grows. Release 2.1 chose the form for its spare cells. The obvious form, an AND of ``access != 0`` into
the ``rights_held`` register, needs no register, but the spares of a lane sit
at the median of its checks, up to 84 um from a given rights register, and
that register ends the request's slowest check path after the bounds
compare (117.8 ps of setup slack at SS in lane 1). Taking the AND to the
cluster and back cost 450 ps on that path (run eco-2). In the form above
the AND sits between two registers with over 480 ps of slack, and the zero
detect has a cycle of its own. It costs one spare flop a lane and its clock
pin on an existing leaf, and 40 spare cells in all.

The reference model applies the rule ahead of the bounds check. The bench
run ``test=zero_fields`` (``test=zero_length`` up to release 2.0) carries the
directed cases on all five lanes: every access value from 0 to 15 against
keys with no, some and every right, in way 0, way 1 and the stash, inside
the region, across each end and at zero length, and no access bit behind a
wrong generation, a wrong domain and an absent index. Its 420 requests a lane
are played once with the engine idle and once with inserts, invalidates and
stash placements on the same bucket pair, and every response must come in
the same cycle with the same data. Lookups with no access bit are also made
in every open cycle while a key is inserted and then invalidated. One
present-key lookup in ten of every random and workload run asks for no
access bit, and apart from the model the bench fails any such response of 0
or 5. The run fails on release 2.0's RTL and on each of 13 mutants of the new
lines (run bench-2).

Table update timing
-------------------

The engine loads an operation register at the end of the slot s. The write
fan-out registers it in the band at s+1 and in each pair channel at s+2, and
the SRAM captures it at s+3, the edge at which a lookup accepted in the slot
would have read. A stash update passes two registers inside the stash unit and
lands at s+3, the edge at which such a lookup would have registered its stash
match. A lookup accepted at s-1 therefore sees the old table and stash, and one
accepted at s+1 the new ones, never a mix.

An engine read fetches both buckets of one index from replica 2 in the slot.
The floorplan places the engine beside that replica. The read passes the same
fan-out registers as a write, so its data is in replica 2's way registers in
cycle s+5 only, and the engine registers it at the end of s+5. A lookup
accepted in the slot would have used those way registers in that cycle, and
none is accepted there. The engine reads the stash entries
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
decisions can take several cycles. It keeps: the command flags, the number
of valid entries in the table, one stuck mark per stash entry, the drain state
(stash entry, kick count, way of the last eviction), the core seed rows and the
kick bound. The placement and drain rules, with the order in which the held
command and drain steps use the slots, are the interface page's (Placement
rules). A pending seed commit is decided in a slot as well. The decision uses
no table operation, so its slot also serves the held command or a drain step,
and a commit decided in such a slot is refused.

The engine works from the landed copy of the command port. A transfer at the
port is a cycle t with ``mnt_cmd_valid`` and ``mnt_cmd_ready`` both high. The
engine sees it in cycle t+1 as the landed take, ``cmd_landed_valid`` AND
``ready_delayed``, where ``ready_delayed`` is the ready copy one cycle later. It
sets its command flags at the end of t+1 and keeps reading the opcode, tag and
entry from ``cmd_landed_data`` until the completion.

Because the engine learns of a transfer one cycle late, ``mnt_cmd_ready`` is
never high in two cycles in a row. The register loads this at the end of
cycle t:

.. code-block:: text

   ready(t+1) = table ready and frame cycle(t) != 14
                and not ready(t) and not landed take(t)
                and not (command held(t) and not completion(t))
                and not commit taken(t) and commit hold(t) <= 1

So an idle port shows ready high in every other cycle and low in the slot. The
interface page (Maintenance commands) gives the same rule at the ports.
Completions are registered at the end of the command's last write slot and are
valid in the next cycle. A bad opcode completes in t+3, from a register loaded
in t+2 by the landed take.

The seed-commit decision in the slot reads registers only: the commit request
from the handshake, the landed take and the engine's own state. The commit is
taken only if no command is held, none lands in the slot cycle (which means one
was transferred in the cycle before), no read is under way, and the table and
stash are empty (DR-1). A transfer in the slot cycle itself cannot happen, since
ready is low there. Otherwise the commit is refused. No path runs from
``mnt_cmd_valid`` to the decision or to the enables of the seed and kick-bound
registers within a cycle.

Register ring and crossings
---------------------------

Each ring word passes two registers, the landing register in the top and the
ring node's output register, so it leaves on ``ring_out_*`` two ``ring_clk``
cycles after it arrived. The node decodes the landed word. It keeps the shadow
seed rows, the shadow kick bound, the status bits and the counter snapshots,
all in the ring domain.

``kloof_handshake`` is a four-phase handshake used twice. The source copies its
data into hold registers without reset and raises the request. The destination
acts once it sees the request, raises the acknowledge with a result, and drops
it after the request falls. The source shows itself idle, and so takes a new
start, only after it has seen the acknowledge low and once the cycle in which
it signals done has passed. A reset of the destination clears the acknowledge
at once and may cut it to one source cycle, and the done cycle then still
keeps the source busy until its user has registered the result. The ring
node's commit running bit follows the source's idle, so it never clears before
taken or refused is set.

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
     - top: reset synchronizers, frame count, slot open, landing registers,
       unit wiring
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
   * - ``kloof_sram_clock_gate``
     - 4 x LANES
     - wrapper of ``ICGx4_ASAP7_75t_L``, one in front of each SRAM
   * - ``kloof_sync``
     -
     - two-flop synchronizer

At ``LANES = 5`` that makes 12 hash units, 10 ways, 15 checks and 20 SRAMs. Each
check stays its own instance (``g_rep[k].u_lane.g_candidate[c].u_check``, with c
= 0 and 1 for the ways and 2 for the stash), so the floorplan can place it at
the band end of its way's channel. The write fan-out takes the engine's replica
as a parameter, 2 here. The ring's information register and counter count
follow ``LANES``.

The simulation model of ``fakeram_256x128`` is the project's own: a write
replaces the word (the kit's model ORs it in, DR-3), and a read returns the
word as it was before a write at the same edge.


Clock gating
------------

Release 5.0 cuts the clock power of registers and SRAMs that hold their
state. The function is release 4.0's, and the gates are a power feature only.

Each SRAM is clocked through a clock gate of its own (``u_bank0_gate`` and
``u_bank1_gate`` in each way), enabled by the registered chip enable that also
drives its ``ce_in``. A bank therefore sees a rising edge exactly in the cycles
in which it reads or writes. An edge with ``ce_in`` low does nothing in the
macro, so a gate that opens in a wrong cycle changes no data. The gate is an
``ICGx4_ASAP7_75t_L`` because it takes the place of the BUFx4 that drove the
SRAM's clock pin in release 4.0 (Clock trees). With about 25 fF at SS the
BUFx4 gives 64 ps and an 80 ps edge, the ICGx4 56 ps and 78 ps, and the
block's ICGx1 about 150 ps and a 300 ps edge, which would clock every SRAM
about 80 ps later (DR-31).

A register takes a gate only when it already has a load condition. The gate
is enabled by that condition, or by the domain's synchronized reset where the
register has a reset, and the condition stays in the register's data path, so
a gate that is stuck open changes no output. A counter's gate takes the event
register that drives its increment, and a zero step still holds the count.
The test enable of every gate is ``scan_en``, which opens it in ``shift``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Flops, five and four lanes
     - Load condition and gate enable
   * - ``kloof_way``
     - each SRAM's clock
     - 20 and 16 SRAMs
     - ``chip_enable[0]``, ``chip_enable[1]``
   * - ``u_snap_xing``
     - ``hold`` (``clk``)
     - 672 and 576
     - ``launch``
   * - ``u_commit_xing``
     - ``hold`` (``ring_clk``)
     - 440 and 440
     - ``launch``
   * - ``kloof_counters``
     - each counter, one gate each (21 and 18 gates)
     - 672 and 576
     - its event register (``accept_q``, ``success_q`` or ``fault_q`` of a
       lane, any ``ignored_q`` bit, or its ``engine_q`` bit), or reset
   * - ``kloof_engine``
     - ``seed0``, ``seed1``, ``kick_bound``
     - 440
     - ``commit_now``, or reset
   * - ``kloof_engine``
     - ``target_index``
     - 24
     - ``choose``
   * - ``kloof_engine``
     - ``bucket0``, ``bucket1``
     - 18
     - ``state == S_TARGET``
   * - ``kloof_engine``
     - ``read0``, ``read1``, ``resident``
     - 384
     - ``state == S_READ`` in the read's return position
   * - ``kloof_engine``
     - plan registers
     - 264
     - ``deciding``
   * - ``kloof_engine``
     - operation registers
     - 276
     - ``clearing || issue``

That is 3,190 flops behind 29 gates at five lanes and 2,998 behind 26 at four,
besides the SRAMs. Registers that load in every cycle stay on ungated leaves:
the stash's search copies and each lane's stash candidates (DR-33), and also
the stash's update data and the fan-out's data, which copy their source in
every cycle and so have no load condition to gate on. Groups of a few flops
(the engine's compare results and flags, the crossings' one-bit results)
are left ungated, since a gate would cost more area than it saves.

``make power-proof`` proves each unit that changed since release 4.0 equal to
release 4.0's from reset, with ``scan_en`` low, and ``make test-power-proof``
sees the proof fail on a stash whose search copy is gated on a hit alone. The
proof does not cover ``shift``, the SRAM arrays (their accesses are compared
instead) or the timing of the gates' enables, which sign-off's gating check
times.

Floorplan
---------

Layout figures in this and the next three sections come from the flow logs
and the sign-off of run signoff-6, the layout that commit ed4af61 with the flow of commit 8bb6909 builds,
unless another run is named.

The die is a rectangle 1.2 times as wide as it is tall. The cells fill 58% of
the core that the SRAMs, their halos and the keep-out leave, and the keep-out
takes 5% of the area, so the core area is (A_cells / 0.58 + A_macros) / 0.95.
A_cells is the standard-cell area of the synthesized netlist with every flop
counted at the size of its scan twin. A_macros counts each SRAM with a 1 um
halo on every side.

For the frozen netlist the floorplan log gives A_cells = 8,775.5 um2. An SRAM
is 16.72 x 84.0 um, or 18.72 x 86.0 = 1,609.9 um2 with its halo, so
A_macros = 20 x 1,609.9 = 32,198.4 um2, and the core needs
(8,775.5 / 0.58 + 32,198.4) / 0.95 = 49,819.5 um2. The floorplan script solves
the same balance with the keep-out measured from the die edge, rounds the
core up to whole sites (0.054 um) and rows (0.27 um), and adds a 0.54 um
margin on every side. The outline is never enlarged to make the SRAMs fit.

========  ==================  ==========
Outline   Size (um)           Area (um2)
========  ==================  ==========
Core      244.566 x 203.850   49,854.8
Die       245.646 x 204.930   50,340.2
Keep-out  49.140 x 51.300     2,520.9
========  ==================  ==========

Release 2.0 keeps this outline, so that the block stays a drop-in: the flow
takes the die as given (``DIE_WIDTH`` and ``DIE_HEIGHT``) and reports the
utilization that it gives. For release 2.0's netlist A_cells = 8,809.5 um2,
which fills 58.2% of the free core, and the rule alone would have given a
core of 244.728 x 203.850 um (run signoff-8, floorplan log).

The keep-out covers 48.60 x 50.76 = 2,466.9 um2 of the core, so the cells fill
8,775.5 / (49,854.8 - 32,198.4 - 2,466.9) = 57.8% of the free core. The
keep-out, for the chip's process-monitor cluster, starts at 0.8 W and 0.75 H
rounded down to the site and row grid (x = 196.506 um, y = 153.630 um). It is
a hard placement blockage and a routing obstruction on M1 to M7. Rows and
grid stop at its edges.

The twenty SRAMs stand in two tiers of 86 um with a band between them. A pair
is one way of one replica, bank 0 west and bank 1 east, with their pin edges
facing a channel that holds that way's address, write and way registers, its
bank mux and its candidate check. The SRAMs block M1 to M4, so wires cross
them on M5 to M7. The orientations put ``rd_out``, the lower 37 um of the pin
edge in R0, next to the band.

West of the keep-out the north tier has room for four pairs and one single
SRAM, and the south tier for five pairs and one, so one way is split.
Replica 4's way 1 stands as two single banks in one column at the west end of
both tiers, pin edges facing the west strip, and its registers sit in the band
between the two ``rd_out`` groups.

=====  ================================  ===========================  ==================
Tier   Replica/way(/bank), west to east  Orientation                  Extent (um)
=====  ================================  ===========================  ==================
North  4/1/0, then 0/0, 0/1, 1/0, 1/1    single R0, pairs MY and R0   x 10.026 to 196.506
South  4/1/1, then 4/0, 3/0, 3/1, 2/0,   single MX, pairs R180 and    x 10.026 to 238.446
       2/1                               MX
=====  ================================  ===========================  ==================

Extents include the halos. A pair is 2 x 18.72 + 4.5 = 41.94 um wide, so the
north tier, which ends at the keep-out, is 18.72 + 4 x 41.94 = 186.48 um and
starts 9.49 um from the core's west edge. The south tier starts at the same x
and has one pair more (228.42 um), which leaves a 6.66 um strip between it and
the core's east edge, under the keep-out. Each tier is moved inward until the
SRAM pins sit on M4 tracks, which leaves the band 31.82 um high between halos
(y 86.56 to 118.38 um).

======================  ========  =====================================
Margin                  Width     Rule
======================  ========  =====================================
West strip, both tiers  9.49 um   at least 5.4 um
Channels                4.50 um   narrowed in 0.1 um steps, to no less
                                  than 3.8 um, only while the west strip
                                  would be under 5.4 um
Band                    31.82 um  what the two tiers leave
East strip              6.66 um   what the south tier leaves
======================  ========  =====================================

Regions and cell budget
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan has thirteen regions: the west strip over the full height, the
split way's piece of the band between its two single banks, the band, the
east area (the band's east end and the free area below the keep-out, with the
strip east of the south tier), and the nine channels.

Each region's cell budget comes from its free area, the area that the SRAMs,
their halos and the keep-out leave in it. Cells may fill 65% of it after
global placement, and at most 75% of the west strip and of every channel on
the final layout, once port buffers, repair, the clock tree, hold cells and
spares are in. The routed limits bind first (DR-20): the west strip takes the
port buffers and hold cells of about 800 request inputs, and a channel is
4.5 um wide and holds its way's registers, which cannot leave it. The band,
the split way and the east area have room to spare after routing, so their
routed densities are reported and not held.

Before placement the flow plans every unit into one region. Synthesis keeps
module names on registers and clock gates only, so a unit's area is its
registers and clock gates and the logic in their input cones, a shared cell
split evenly, all with scan flops counted. A lane is cut into its ingress
(request register, hashes and bank address, cycles 1 and 2), its band logic,
its two way checks and its response registers. Ingress goes to the west
strip, each way and its check to the way's channel (the split way's to its
piece of the band), the engine, ring node, counters, commit crossing, ring
reset synchronizer, landing registers and responses to the east area, and
everything else to the band.

The table gives run spares-2, a layout built with ``make eco`` at four
threads. The planned area is the flow's plan before
placement (place log). The densities are the floorplan check's, on the global
placement's DEF and on the final DEF (``6_eco.def``). They count every placed
cell but fill, taps included, and the spares only on the final layout, since
they are inserted after global placement.

===========  =========  ========  ========  =========  =========  ==========
Region       Free       Budget    Planned   Global     Routed     Routed
             (um2)      at 65%    (um2)     placement             limit
                        (um2)
===========  =========  ========  ========  =========  =========  ==========
West strip   1,933.7    1,256.9   1,104.7   56.5%      72.6%      75%
Split way    595.6      387.1     178.6     56.4%      59.3%      not held
Band         5,337.5    3,469.4   3,147.8   60.5%      65.1%      not held
East area    3,832.5    2,491.1   2,444.1   60.8%      65.2%      not held
Channel 0/0  387.0      251.6     178.0     58.8%      66.0%      75%
Channel 0/1  387.0      251.6     178.2     57.5%      64.9%      75%
Channel 1/0  387.0      251.6     178.6     57.7%      64.3%      75%
Channel 1/1  387.0      251.6     178.6     57.6%      64.5%      75%
Channel 4/0  387.0      251.6     178.4     57.5%      64.2%      75%
Channel 3/0  387.0      251.6     178.4     57.8%      64.9%      75%
Channel 3/1  387.0      251.6     178.2     54.7%      60.9%      75%
Channel 2/0  387.0      251.6     178.3     49.0%      55.3%      75%
Channel 2/1  387.0      251.6     178.5     54.3%      60.2%      75%
===========  =========  ========  ========  =========  =========  ==========

The plan leaves out the taps (about 2.4 points of a channel) and does not
follow the placer, which spreads a unit's logic beyond its region and other
units' logic into it. Global placement therefore puts 3 to 13 points more
into a channel than its plan, and 26 points more into the split way. The
fullest region after routing is the west strip, at 72.6%, 2.4 points under
its limit. The fullest channel is way 0/0's, at 66.0%. Global routing ends
with 164 gcell edges over the capacity left by the 0.25 adjustment, and the
router and the timing ECO end with no violation.

With the snapshot crossing as well, the east area would have held 73.2% at
global placement (run place-2), so the crossing (356.7 um2) is planned into
the band's east end beside it, where the snapshot data leaves the counters.
The engine reads replica 2, whose pairs end the south tier below the east
area. The per-lane counters stay in ``kloof_counters`` with the shared ones,
because the snapshot crossing copies all of them at once, so they are planned
into the east area too.

The placer gets no region constraints. Three cell moves follow global
placement. The port buffers and landing registers of the maintenance and
ring pins, which lie under replica 2's SRAMs, go to the tier's north edge
right above their pins, so each net crosses the tier straight north on M5 or
M7 and replica 2's channels keep their tracks. Each clock gate goes to the
median place of its registers. Each check unit's ``rights_ok`` and
``bounds_ok`` registers go to the spare share beside them (Spare cells).

The floorplan check (``make check-floorplan``) fails a region at 65% or more
on the global placement's DEF, the west strip or a channel at 75% or more on
the final DEF, and a missing DEF of either. Its bad cases crowd channel 0/0
and the east area of a global placement, and add 160 um2 of buffers to the
west strip of a copy of the final DEF (80.9%).

Pins
~~~~

=====  ==========================================  ====  ======  =====================
Edge   Ports, in order                             Pins  Layers  Span (um)
=====  ==========================================  ====  ======  =====================
West   ``lane_slot_open``, ``lane_req_valid``,     810   M4, M6  y 0.54 to 204.39
       ``lane_req_data``, lane 0 northmost
East   ``lane_rsp_*``, lane 0 northmost            165   M4, M6  y 86.56 to 153.63
South  ``scan_in``, ``scan_out``                   32    M5, M7  west of x 45.3
South  ``mnt_*``, ``ring_in_*``, ``ring_out_*``    229   M5, M7  x 154.62 to 238.45
South  ``scan_en``, ``rst_n``, ``clk``             3     M5      x 49.77, 91.71, 133.65
South  ``ring_rst_n``, ``ring_clk``                2     M5      x 240.83, 242.83
=====  ==========================================  ====  ======  =====================

The requests cover the whole west edge, so lanes 0 and 1 enter beside the
north tier and lanes 3 and 4 beside the south tier, near their replicas. The
maintenance and ring pins lie under replica 2, below the engine and the ring
node, and their nets cross 86 um of SRAM on M5 and M7 to their landing
registers. ``scan_en``, ``rst_n`` and ``clk`` stand at the south ends of the
channels of ways 4/0, 3/0 and 3/1, ``clk`` in the middle of the tier, and the
ring clock and reset at the south end of the east strip, so the root buffer
or the first synchronizer stage stands beside each pin. Pins alternate
between their two layers and are spread evenly over their span. Signals
route on M2 to M7 and clocks on M4 to M7.

Each row piece is cut into equal parts of at most 25 um with a tap in the
middle of each, so no site is more than 12.5 um from a tap in its own row.
The floorplan placed 5,258 taps in 4,075 row pieces.

Spare cells
-----------

Release 1.1's zero-length change needed new cells in every lane, and the
layout had none to spare, so it cost a full mask set. From release 2.0 the
layout carries spare cells beside the logic that later fixes are most likely
to touch, so that such a fix can be made in metal alone. Release 2.1's fix
showed that the check units are that logic, and that a cluster for a whole
lane can stand 84 um from a check's registers, a detour that cost 332.6 ps
of setup slack in its first trial (run eco-2). Release 3.0 therefore puts one
share of spares beside each of the 15 check units (DR-21).

Sizing
~~~~~~

The unit is a group: the cells of one small fix in one place. Release 1.1's
change, per lane, was two pipeline registers, a zero detect over the 32
length bits, an inverter each and a gate at the status. Mapped onto cells
with at most two or three inputs that is two scan flops, about eight
NAND/NOR gates and an inverter or two; one group holds it.

======  =====  ===================  ==========  ===============================
Kind    Count  Cell                 Area (um2)  Use in a fix
======  =====  ===================  ==========  ===============================
Flop    2      ``SDFHx1``           0.729       pipeline or state bit; QN only,
                                                so an inverter goes with each
Inv     4      ``INVx2``            0.233       output polarity, mux select
NAND    2      ``NAND2x1``          0.175       decode, zero detect
NOR     2      ``NOR2x1``           0.175       decode, zero detect
AND-OR  1      ``AO21x1``           0.088       set term, enable
OR-AND  1      ``OA21x2``           0.102       clear term, qualify
XOR     1      ``XOR2x1``           0.175       compare bit, parity
Mux     2      ``AO22x1``           0.262       2:1 select with an inverter
                                                (the kit has no mux cell)
Ties    2      ``TIELOx1``          0.087       hold every input low
======  =====  ===================  ==========  ===============================

A group is 15 cells and 1.939 um2, ties aside. All are LVT, the main flavour,
at drives that need no buffer over a cluster's span.

Shares and clusters follow the fixes that the block is most likely to need.
A check unit is named by its lane L and candidate c (0 the way-0 check, 1
the way-1 check, 2 the stash check), and its share is ``laneL_checkc``.

============================  ==========  ======  =================================
Cluster                       Region      Groups  Sized for
============================  ==========  ======  =================================
lane0_check0 to lane4_check2  band        2 each  one change in the check unit,
(15 shares)                                       and a second change or one of up
                                                  to four flops
stash                         band        6       a change to the stash's entry or
                                                  match logic over its search ports
engine                        east area   10      two changes to a maintenance
                                                  command: its decode, a state and
                                                  a bound or counter bit (5 each)
ring                          east area   6       one new ring register of up to 8
                                                  bits with its decode and read
                                                  select
west_north, west_south        west strip  3 each  a request-side mark at ingress in
                                                  every lane (one group a lane), and
                                                  one more
============================  ==========  ======  =================================

That is 58 groups: 870 cells and 112.5 um2, with 116 tie cells, against
release 2.0's 68 groups, 1,020 cells and 131.9 um2 (136 tie cells). The 15
shares take the place of release 2.0's five lane clusters of eight groups,
and the other clusters are release 2.0's. In run spares-2 the spares are
1.23% of the placed layout's logic (floorplan check) and 1.17% of the final
layout's (spare report), inside the 1 to 2% aimed for.

Release 2.1's rule, made at one check unit, takes one group: two NOR gates
and a NAND for "some access bit set", the flop and its inverter, and the AND
in front of ``rights_ok``. Two groups hold such a change and a second one, or
one change with up to four flops. One group a share would leave no room for
a second change and bring the set to 0.9% of the logic. A lane's three
shares stand within 21 um of one another in run spares-2, so a change that
needs more than its share can take the lane's other two, six groups in all.

No share stands in a channel. A channel is the region with the least room
after routing, and two groups with their ties (4.2 um2) would add 1.1 points
to it. The shares stand in the band instead, at the band end of the channels,
so the share size does not move the channels: run spares-2 leaves the
fullest channel at 66.0% after routing, and a trial with three groups a share
(73 groups, 1,241 cells with ties) left it at 66.1% and the band at 65.8%.

Insertion
~~~~~~~~~

The placement stage inserts the spares after the timed global placement and
the clock gate move. The region densities of the floorplan check's global
placement DEF are those of the logic, without the spares.

* Each cluster stands at the median place of the registers of its own units
  (the stash, the engine, the ring node, the ingress registers of lanes 0
  and 1 or 3 and 4), moved inside its region where the median falls outside
  it (run spares-1).
* Each share stands at the midpoint of its check unit's ``rights_ok`` and
  ``bounds_ok`` registers, moved to the nearest point of the band or of the
  split way's piece of it. Where its rows would cover another cluster's, it
  moves by its own width or height, the shortest move first, because the
  shares of one lane often meet at one point.
* The unit's ``rights_ok`` and ``bounds_ok`` registers then move to the
  centre of their share, before the global placement DEF is written.
* The cells of a cluster are laid out in rows around its centre at about
  half density.
* Two ``TIELOx1`` cells in each group tie every input, the flops' D, SI, SE
  and CLK included, and drive nothing else. No output has a load.
* Cells and tie nets are marked do-not-touch, so repair, hold fixing and
  timing ECOs neither size nor buffer them.
* The whole design is legalized once with the spares, and the spares and
  the moved registers are then fixed. Later legalization, the clock tree,
  repair and the ECO place around them.

The register move is needed because timed global placement pulls a check
unit's two result registers apart. The three ``rights_ok`` registers of a
lane gather at the access register that they share, wherever each unit's
``bounds_ok`` stands. In the layout that commit 8d50003 builds, the last
without shares, the two stood up to 84 um apart, and the ``rights_ok``
registers of lanes 0, 1 and 3 about 38 um deep in a channel, so no share
could stand within 20 um of both. In run spares-2 the move takes
``rights_ok`` 3 to 66 um and ``bounds_ok`` 3 to 23 um. Their paths keep at
least 116 ps of setup slack at SS into the registers and 214 ps out of them,
on the flow's extraction, against 116 and 210 ps in that earlier layout.

Scan stitching runs before the timed global placement, so no spare flop is
on a chain, and the tree builder takes its sinks from the clock nets, which no
spare touches. The spare flops are not stitched afterwards either.

A spare flop that a fix uses is clocked from a leaf of its own check unit:
a net driven by a clock buffer that already clocks a register of that unit,
hangs from ``clk`` through buffers and inverters alone, and has no SRAM
clock pin, clock gate or port register on it. A port register is one whose
data input an input port reaches, or whose output reaches an output port,
through logic alone, since the port registers set the port skew. Of those
leaves the spare report names the one whose nearest register is nearest a
flop of the share, with its driver, and that register must stand within
20 um of a flop of the share.

The tree builder clusters sinks by place alone. In the band beside lane 0's
shares it mixes each unit's registers with request and response tag
registers of other lanes, which wire length keeps there, so on release
3.0's layout no leaf of lane 0's units within 20 um of their shares was
free of port registers, and the nearest clean one was 23.9 to 44.6 um
away (run spares-3). The routing stage therefore checks every unit on the tree before
global routing. A unit whose nearest clean leaf is farther than 20 um from
its share gets a leaf of its own: a ``BUFx12`` at the share
(``clkbuf_share_lane0_check0`` driving ``clknet_share_lane0_check0``, for
example), driven from the same tree net as the unit's old leaf, which clocks
its ``rights_ok`` and ``bounds_ok`` registers. A result register that is a
port register, as a chain's last register is, stays on its leaf.

=============  =========  =========  ================================  ==========
Share          rights_ok  bounds_ok  Clock leaf                        Branch
               (um)       (um)                                         (um)
=============  =========  =========  ================================  ==========
lane0_check0   6.2        4.8        ``clknet_share_lane0_check0``     0.4
lane0_check1   5.7        6.2        ``clknet_share_lane0_check1``     1.3
lane0_check2   5.8        6.0        ``clknet_share_lane0_check2``     1.2
lane1_check0   5.9        4.9        ``clknet_leaf_214_clk``           0.5
lane1_check1   6.3        6.0        ``clknet_leaf_271_clk``           0.3
lane1_check2   6.9        5.5        ``clknet_leaf_267_clk``           0.5
lane2_check0   5.5        5.2        ``clknet_leaf_270_clk``           0.7
lane2_check1   5.4        5.4        ``clknet_leaf_264_clk``           0.4
lane2_check2   5.6        5.6        ``clknet_leaf_264_clk``           0.7
lane3_check0   5.3        5.5        ``clknet_leaf_126_clk``           0.4
lane3_check1   5.6        5.8        ``clknet_leaf_126_clk``           0.3
lane3_check2   5.8        5.7        ``clknet_leaf_126_clk``           3.2
lane4_check0   5.8        6.0        ``clknet_leaf_89_clk``            1.9
lane4_check1   6.0        4.7        ``clknet_leaf_90_clk``            0.3
lane4_check2   5.7        5.4        ``clknet_leaf_55_clk``            0.8
=============  =========  =========  ================================  ==========

The table gives run spares-3's final layout (spare report). The distances
are from the share's farthest cell to each register, along x plus y between
cell centres. Each tree leaf is driven by the ``BUFx12`` of the same number
(``clkbuf_leaf_126_clk`` for ``clknet_leaf_126_clk``). The branch is from
the nearest flop of the share to the nearest register on the leaf. Leaf
names and places change with every layout, so a fix takes them from the
spare report of its own base.

Release 2.1
~~~~~~~~~~~

Release 2.1's zero-access fix (Zero-access requests) was made on release
2.0's layout, which had a cluster of eight groups for each lane in the band.
It took eight cells from one group of each lane's cluster, 40 of the 1,020,
and left the other seven groups of each lane free:

==========  ==================================  =============================
Cell        Function                            Inputs
==========  ==================================  =============================
``nor20``   NOR of access bits 0 and 1          taps of the bits
``nor21``   NOR of access bits 2 and 3          taps of the bits
``nand20``  access field not zero, n+4          both NOR outputs
``flop0``   ``access_given5``                   D from ``nand20``, clock
                                                from the band leaf
``inv0``    ``access_given5`` from QN           ``flop0`` QN
``oa210``   AND into ``rights_ok`` of check 0   A1 and A2 ``access_given5``,
                                                B the former D net
``ao210``   AND into ``rights_ok`` of check 1   A1 ``access_given5``, A2 the
                                                former D net, B tied low
``mux0``    AND into ``rights_ok`` of check 2   A1 ``access_given5``, A2 the
                                                former D net, B1 and B2
                                                tied low
==========  ==================================  =============================

Each access bit reaches the checks through a tree of inverters and buffers
from its ``stage4`` register, whose only output is QN at x1 drive. The fix
taps each bit at the net of that tree, in the bit's own polarity, that passes
nearest the group, 6 to 35 um from it (run eco-2), so that no register
gains a long load.
The group is the free one nearest the taps and the ``rights_ok`` registers
together.

The spare flop keeps its scan enable and scan input on the tie net, so it
loads D in shift mode as well and holds no test state of its own. Stitching
it would cut one link of a chain and change the chain's length and order,
which the scan report and the test program follow, for five flops whose
logic the bench and the equivalence proof already cover. Its D logic and the
three AND gates are tested by the functional patterns only. Each flop's clock
pin adds a branch to its leaf, and the leaf's 30 to 33 registers get the
clock 8 to 15 ps later at SS on sign-off's extraction (run eco-2). None of
these leaves holds a port register, so the port skew did not take the shift.

Equivalence and simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The synthesized netlist holds no spare, and the final netlist holds them all.
Since no spare output drives anything, no compared point (port, register
input, macro pin) has a spare in its cone. Sign-off's equiv and rtl checks
proved every register, output and macro input of the synthesized netlist and
of the RTL, and the project's own proof passed, with the spares in place
(run signoff-8). In four-state simulation a spare flop's clock is 0 from the start, so
its QN stays X for the whole run; the gates' outputs are constants. No X
leaves a spare, and the power-up check from X passes with them in place.
Once a fix uses a spare, the netlist after the fix is proved against the
resynthesized RTL like any other. Release 2.1's spare flops keep their spare
names in the layout, so the project's own proof takes a copy of the netlist
in which each bears the name of the RTL register that it implements, from the
fix's stage. Without it the prover paired no register with them and gave no
verdict. Sign-off's equiv and rtl checks pair them by behaviour.

Checks
~~~~~~

The floorplan check (``make check-floorplan``) holds the set on the placed
layout: the count of each kind in every cluster and share, each cell at its
planned master, each cluster inside its region and each share inside the
band or the split way's piece of it, each share's farthest cell within
20 um of its check unit's ``rights_ok`` and ``bounds_ok`` registers (along x
plus y between cell centres), the spares' share of the logic's area (1 to
2%), every input on a spare tie, spare ties driving spares alone, no output
read, no pin on a scan chain or a clock net, and every spare fixed. Its bad
cases remove one cell, size one up, move a spare flop's clock pin onto a
register's clock net, splice a spare flop into a chain, and move the share
of lane 2's way-1 check 25 um along the band. ``make report-spares`` runs
the same items on the final layout, lists the spares by cluster, region and
kind, used and free, and gives each share's distances and clock leaf as in
the table above. It fails a check unit that has no leaf by the rule, or
whose leaf is more than 20 um from its share. ``make test-report-spares``
runs it on two bad copies of the final layout, which must fail: one with
lane 2's way-1 share moved 60 um north, and one with a request register of
lane 2 hung on every leaf of that check unit.

A metal fix names the spares that it uses in a list from its stage (cluster,
instance, master, role). The spare report and the scan count take that list:
a named spare may leave its ties, drive a net and take a clock, but stays off
the chains, and must be in use. Any other spare that is in use fails them.
Release 2.1's stage had a bad case that left one spare flop out of the list,
and both failed on it.

Power grid
----------

The grid carries one supply pair, VDD and VSS, and shares M6 and M7 with
signals.

=======  ==========  ==========  =========================  ==============================
Layer    Direction   Width (um)  Pitch per net              Pairing
=======  ==========  ==========  =========================  ==============================
M1, M2   horizontal  0.018       0.54 um                    a rail on every row boundary
M5       vertical    0.216       3.896 um                   VDD and VSS 0.288 um apart
M6       horizontal  0.544       5.4 um                     VDD and VSS 2.7 um apart
M6 edge  horizontal  0.544       5.4 um, in two zones       one strap between each two
                                                            grid straps, of one net
M7       vertical    7 x 0.544   20 um                      seven straps 1.2 um apart,
                                                            VDD and VSS groups 10 um apart
=======  ==========  ==========  =========================  ==============================

The M5 pitch is the channel width less one pair and 0.1 um,
4.5 - (2 x 0.216 + 0.072) - 0.1 = 3.896 um, so a whole pair falls in every
channel wherever the comb starts. Over the SRAMs the M5 straps connect to the
SRAMs' M4 supply bars. V6 cuts are drawn at a 0.08 um pitch, because the
default pitch breaks the kit's 45 nm V6 spacing rule.

The chip feeds each rail on M7 in the pattern of the integration notes
(Power), and every feed point lies on the centre line of the middle strap of
a group of its own net. For this outline the floorplan log puts VDD at
(37.823 + 40i, 2.465 + 40j) um and VSS at (7.823 + 40i, 2.465 + 40j) um.
Points in the keep-out are dropped, which leaves 32 VDD and 34 VSS points,
and the sign-off configuration lists these as the supply sources. The
abstract has its supply pins on M7.

Static IR drop must stay within 3% of the 0.7 V supply (21 mV) on each rail,
and the grid is designed for about 2.7% so that the margin survives the ECO.
It was sized with the power grid analysis on the placed layout of run
place-2, fed at these points, with an assumed power of 261 mW: the four-lane
workload (156.7 mW at TT, signoff-4) scaled to five lanes, spread over the
cells by area, and 7.3 mW in each SRAM (its own Liberty power and the 3.5 mW
of the limits on top). Those estimates were scaled by the ratio that the same
analysis and the sign-off gave on the signoff-4 layout (0.67 on VDD, 0.69 on
VSS).

The four-lane grid fails on this die. At 245.6 um the centred feed pattern
leaves the west 37.8 um without a VDD column and the east 37.8 um without a
VSS column, and the east end is where the engine, the ring node and the
counters sit. The kit allows M6 and M7 straps no wider than 0.544 um, so
metal was added first by width and then by more straps:

==============================================  ==============  ==============
Grid (place-2 layout, estimate)                 VDD             VSS
==============================================  ==============  ==============
Four-lane grid (M6 0.416 um, one M7 strap)      32.6 mV (4.7%)  48.6 mV (6.9%)
M6 0.544 um at 2.7 um, M7 groups of five        16.0 mV (2.3%)  22.1 mV (3.2%)
M6 0.544 um at 5.4 um, groups of seven, edge    16.1 mV (2.3%)  18.6 mV (2.7%)
straps (this grid)
==============================================  ==============  ==============

The edge straps go where a rail's outermost feed column lies more than half
a feed pitch from the die edge, from that edge to one feed pitch and half a
group step inside the column: VDD over x 0.54 to 78.42 um and VSS over
x 167.22 to 245.11 um, 148 straps, clear of the keep-out. They end in the
gap after the column's centre strap, since an array of cuts that reached only
part of that strap broke V6 spacing beside the full one (run route-1). The M7
groups take 38% of M7, and each 0.66 um gap inside a group leaves ten tracks
for signals crossing the tiers.

The sign-off analysis on the routed layout takes the power of the workload
run (193.2 mW at TT, 145.4 mW of it in the SRAMs) and adds 3.5 mW to
each SRAM's own power. It reads a worst drop of 2.46% (17.3 mV) on
VDD and 2.49% (17.4 mV) on VSS (signoff-6). The chip's drop above
M7 adds to this. The drop rests on the SRAM's typical-only view and is an
estimate.

Clock trees
-----------

Each clock has one tree of ``BUFx12_ASAP7_75t_L`` under a
``BUFx16f_ASAP7_75t_L`` root, built for 20 ps of skew. Clock gates are held in
place while the trees are built, because the tree builder, left free, moves
each gate beside its registers and away from the logic of its enable.

The SRAM clock pins are taken off the net before the trees are built, since
the builder would give the SRAMs a tree of their own, balanced apart from the
registers around them. Afterwards each pin gets its own ``BUFx4_ASAP7_75t_L``
beside it, driven from the input net of the clock gate that clocks most of the
registers launching the SRAM's inputs, which for every SRAM is the gate of its
128 write data registers. The SRAM is then clocked about a gate and a leaf
buffer ahead of those registers, which eases hold into it.

An SRAM clock wire on the tree's net delays every register below that net.
In release 2.0 the split way of replica 4 had its clock pins 91 and 121 um
from their write gate, whose net also clocked 7,066 registers, among them
every lane's request registers, and made them 26 ps late at SS (run
clock-1). An SRAM clock pin more than 40 um from its write gate
(``CTS_MACRO_DRIVER_DISTANCE``) is therefore driven through a second
``BUFx4_ASAP7_75t_L`` beside the gate. So is every SRAM clock pin whose
gate's net also leads to a port register, that is, a register that captures
from an input or launches to an output. The nets that clock port registers
then carry no SRAM clock wire, only the input of a buffer beside the gate,
and the request registers stay near the mean arrival that the port budgets
count from. An SRAM behind a second buffer is clocked one buffer later,
which makes hold into it harder. Our clock check fails where an SRAM clock
pin is not clocked or where its buffer hangs on a net that leads to a port
register.

The 16 scan chains are stitched by place after global placement and
reordered leaf by leaf once the tree exists, since a chain link between two
leaves needs hold buffers and one within a leaf does not. On this layout that
cut the links across leaves from 7,642 to 1,183.

Port budgets count from the mean clock arrival, and after an ECO any register
can be on a port path. Our clock check (``make check-clocks``) therefore holds
every register within 5% of its clock's period of the mean arrival (37.0 ps
for ``clk``, 200 ps for ``ring_clk``), which caps the skew at 10% of the
period, and holds the insertion delay under one core period (740.7 ps). The
sign-off holds the port registers within the same 5%.

Three skew figures are reported, and they measure different things:

* The tree builder's skew is the spread of its own latency estimate over
  the registers, on placement wires and before repair: 18.6 ps for ``clk``
  (latency 330.3 to 348.9 ps). It leaves out the registers behind clock
  gates whose early clock the builder counts apart.
* Our clock check's skew is the spread of the arrivals at every register's
  clock pin, midway between early and late, with the flow's extraction and
  no derate, at each corner.
* Sign-off's ``clock_skew_ns`` comes from its own extraction and timer with
  the 5% derates, and is not split by register in its report, so it is given
  as read.

===============================  ==================  ==================  ================
Figure                           ``clk``             ``ring_clk``        Run
===============================  ==================  ==================  ================
Skew at build, placement wires   18.6 ps             11.4 ps             signoff-6 layout
Arrival at SS, min/mean/max      329.7/347.0/371.8   243.5/247.6/254.5   signoff-6 layout
Arrival at FF, min/mean/max      196.5/207.6/223.7   144.7/150.3/159.4   signoff-6 layout
Own check skew, SS / FF          42.1 / 27.1 ps      11.1 / 14.7 ps      signoff-6 layout
Sign-off skew, latency at SS     42.2 ps, 349.4 ps   not given           signoff-6
Port register skew at SS         19.0 ps (limit 37)  8.1 ps (limit 200)  signoff-6
===============================  ==================  ==================  ================

Arrivals are in ps, from our clock check on the extracted layout. The worst
clock slew at TT is 23.8 ps against sign-off's limit of 60 ps (signoff-6).

From release 5.0 each SRAM has a clock gate of its own (Clock gating), and
the gate takes the place of the ``BUFx4_ASAP7_75t_L`` beside the SRAM's
clock pin. The gates' clock pins come off the tree before it is built, and
each gate is hung afterwards by the same rule, with the second buffer where
the SRAM is over 40 um from its write gate or the gate's net leads to a port
register. Both blocks order their scan chains by leaf before the SRAM gates
are hung, so that a chain head, which captures from ``scan_in``, counts as a
port register. Our clock check also holds each SRAM's clock arrival and
slew at SS and FF within 5 ps of the last release's, against tables written
from release 3.0's and 4.0's routed layouts (``make sram-clock-reference``).
Every slew holds, within 3.4 ps, and 18 of the 20 arrivals and all 16 miss
(run signoff-14), which stays open (README, Release 5.0). The trees over the
new gates give these figures on release 5.0's layouts:

===============================  ====================  ====================  ==========
Figure, ``clk``                  Five lanes            Four lanes            Run
===============================  ====================  ====================  ==========
Arrival at SS, min/mean/max      338.8/354.4/380.7     311.0/322.0/336.7     signoff-14
Arrival at FF, min/mean/max      202.4/216.7/240.8     187.2/196.9/208.4     signoff-14
Own check skew, SS / FF          41.9 / 38.4 ps        25.7 / 21.1 ps        signoff-14
Sign-off skew, latency at SS     46.7 ps, 355.4 ps     26.7 ps, 320.7 ps     release-9
Port register skew at SS         16.2 ps (limit 33.3)  11.1 ps (limit 33.3)  release-9
===============================  ====================  ====================  ==========

Scan chains
-----------

Every register except the spare flops is a scan flop on one of 16 chains.
Each chain holds the registers of one clock, so that its ports are timed
against that clock (Timing budgets). Chains 0 to 13 hold the 13,469 ``clk``
registers and chains 14 and 15 the 1,642 ``ring_clk`` registers. The longest
chain sets the shift cycles of every pattern, and of the ways to split 16
chains between the two clocks this one gives the shortest longest chain:

=====================  ==============  ===================  ============
Chains, clk + ring     ``clk`` chain   ``ring_clk`` chain   Shift cycles
=====================  ==============  ===================  ============
15 + 1                 897 or 898      1,642                1,642
14 + 2                 962 or 963      821                  963
13 + 3                 1,036 or 1,037  547 or 548           1,037
=====================  ==============  ===================  ============

These are even cuts. On the layout the ``clk`` chains hold 961 to 964 flops
and the ``ring_clk`` chains 821 each, so a pattern takes 964 shift cycles, or
9.64 us at 100 MHz. With one ``ring_clk`` chain the same netlist gave chains
of 896 to 899 and 1,642 flops, and 1,642 cycles (run scan-1, stitching reports).

Each chain ends on a register that holds a known value from its reset on,
because ``scan_out`` shows the chain's last register in functional operation
and must be known once the reset has acted (the power-up check of the
layout's netlist). Stitching finds these registers with the timer's logic
simulation. Both reset ports are held low and every other input is unknown,
and three clock edges pass the two synchronizer stages and load every
register that the synchronized reset sets. Such a register can end a chain
when the registers before its data input are set too, or are fed from ports
and constants within two stages. A synchronizer stage never ends a chain, and
neither does a register that drives an output port, since the wire to the
scan pins would load the port path. Each chain takes the nearest free one as
its last register, from whichever chain holds it.

Synthesis folds most synchronous resets into the data logic and names only a
few registers after a reset (``$_SDFF_``). Stitching used to take the reset
from those names. In the first five-lane netlist they marked one
``ring_clk`` register, so the ring domain had one chain (chain 15) up to
release 2.1, and in the present netlist they mark two, of which only one
settles. The simulation finds 1,155 of the 1,642 ``ring_clk`` registers set by
the reset, 446 of which can end a chain, and 2,041 of the 13,469 ``clk``
registers, 837 of which can (run scan-1, placement log). The two
``ring_clk`` chains end on ``frame_open`` and a shadow seed bit of the ring
node.

Timing budgets
--------------

One layout serves two grades. ``clk`` has a period of 666.7 ps in the 1.5 GHz
grade and 740.7 ps in the 1.35 GHz grade, and ``ring_clk`` of 4,000 ps in
``func`` at both. Both clocks run at 10,000 ps in ``shift``. Every clock has
22 ps of setup and 8 ps of hold uncertainty in both modes. On-chip variation
is a derate of 5% on every cell and net (late 1.05, early 0.95). The SRAM has
only a typical view, which every corner reads, so its delays take twice that
(1.10 and 0.90) and every SRAM path is an estimate. The layout is built and
repaired at 666.7 ps, and every budget below is derived there first. The
1.35 GHz grade's budgets are the same shares of a longer period, so the
layout meets them with more room, and sign-off checks it at both.

A port budget is the share of its clock's period that the logic outside the
block takes, counted from the mean clock arrival at the block's registers. The
integration notes (Port budgets) state what that asks of the chip's clock
tree. Every input is driven by ``BUFx2_ASAP7_75t_L``, every output loads
10 fF, and every minimum delay is 0. ``scan_en`` has input delays against
both clocks, but both modes hold it constant by case analysis (low in ``func``,
high in ``shift``), so no path from it is timed.

=====================================  ========  =======  ==========  ==========  =========
Ports                                  Clock     Share    1.5 GHz     1.35 GHz    ``shift``
=====================================  ========  =======  ==========  ==========  =========
``lane_req_valid``, ``lane_req_data``  clk       in 45%   300.0 ps    333.3 ps    4,500 ps
``lane_slot_open``, ``lane_rsp_*``     clk       out 40%  266.7 ps    296.3 ps    4,000 ps
``mnt_cmd_valid``, ``mnt_cmd_data``    clk       in 50%   333.4 ps    370.4 ps    5,000 ps
``mnt_cmd_ready``, ``mnt_cpl_*``       clk       out 50%  333.4 ps    370.4 ps    5,000 ps
``ring_in_*``                          ring_clk  in 50%   2,000 ps    2,000 ps    5,000 ps
``ring_out_*``                         ring_clk  out 50%  2,000 ps    2,000 ps    5,000 ps
``scan_*``, chains 0 to 13             clk       40%      266.7 ps    296.3 ps    4,000 ps
``scan_*``, chains 14 and 15           ring_clk  40%      1,600 ps    1,600 ps    4,000 ps
=====================================  ========  =======  ==========  ==========  =========

For example, at 1.5 GHz a lane request bit may arrive 0.45 x 666.7 =
300.0 ps after the mean clock arrival, which leaves the block 666.7 - 300.0 -
22 = 344.7 ps, with its delays 5% late, to reach the request register
(385.4 ps at 1.35 GHz). The reset inputs and the handshake crossings are
held within one period of the destination clock by maximum delays, without
a hold check.

The budgets count from the register that the constraints find nearest the
mean arrival when they are read, so every stage of the flow reads them again
once its parasitics are in place. Read before them, they counted from a
register 17 ps late at FF and hid hold misses of up to 4.5 ps on the request
inputs. Likewise the case analysis on ``scan_en`` hides its buffer tree's
slew from the timer, so the flow repairs that tree with ``scan_en`` free.

The flow repairs to 10 ps of setup and 10 ps of hold slack after the clock
tree and after global routing, and in the ECO on the extracted layout to
45 ps of setup and 10 ps of hold. The margins are there because the sign-off
extracts the layout again with its own rules and reads hold a little lower.
The ECO repairs setup first, and its hold repair then keeps 75 ps of setup
slack (``ECO_HOLD_SETUP_MARGIN``), so that a hold cell does not take a setup
endpoint below the 45 ps aimed at. The 30 ps between them cover the nets
that the router lays again around every cell that hold repair sized, which
took 37 ps from one input path in run spares-3.
The hand-off views are extracted as the sign-off extracts (integration
notes), so only the layout stages read the flow's extraction.

==============================  =========  ========  ==========================
Stage, 1.5 GHz                  Setup, SS  Hold, FF  Run
==============================  =========  ========  ==========================
Routed, before the ECO          52.1 ps    6.6 ps    signoff-11 layout
After the ECO, flow extraction  52.1 ps    12.4 ps   signoff-11 layout
Sign-off extraction             66.4 ps    8.4 ps    signoff-11 (kloof_kvp_1g5)
Sign-off at 1.35 GHz            107.8 ps   8.4 ps    signoff-11 (kloof_kvp)
==============================  =========  ========  ==========================

At 1.5 GHz the worst setup path at SS is the increment of lane 2's fault
counter, and at 1.35 GHz ``mnt_cmd_data[63]`` into its landing register. The
hold slack of 8.4 ps at FF is into an SRAM address pin of lane 2's way 0 and
rests on the SRAM's typical-only view. At TT the slacks are 141.8 ps of setup
and 20.5 ps of hold at 1.5 GHz. In ``shift`` the setup slack is 4,737.4 ps at
SS and hold is as in ``func`` (signoff-11).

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
number of messages can fall between a command's read and its write. A command
passes the landing register on its way in: the transfer into it and the
engine's take are separate steps, and a slot can fall between them. A message
that its receiver does not expect in its present state is an error.

The pipeline model runs cycle by cycle. It holds the frame and its slot, the
command port with the ready rule, the landing register from which the engine
takes a command one cycle after its transfer, the bad-opcode completion in
t+3, the engine's read that returns in s+5, the decision, the bucket write and
stash update that land at the edge ending s+3, the completion in s+1, the
four-cycle hold after a taken commit, and lookups that read SRAM and stash at
the edge ending n+3. The landed valid and the delayed ready are one bit there,
since the engine only ever uses their AND. It checks every lookup at once:
in each cycle it compares, for every index, what a lookup accepted three cycles
earlier reads with the reference map of that earlier cycle. A second command
may wait at the port while one is held.

.. list-table:: Model sizes, from one ``make model`` run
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
     - 15,938,320
     - 192 s
   * - pipeline
     - 4
     - 2 per way
     - 2
     - 1
     - 28,769,688
     - 258 s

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
* A command that lands in the slot cycle (transferred in the cycle before)
  counts as held for the commit decision, so the commit is refused, and
  ``mnt_cmd_ready`` is low in the slot so that no transfer meets the decision.
  Both models reached the refusal, and the pipeline model checks that no
  transfer happens in a slot.
* A completion that writes nothing (full, not found) leaves the next slot free
  for the drain.

The engine answers each commit request once, unless a core reset cuts the
answer short before the ring has seen it (interface page, Resets). The
handshake drops its request the cycle after the answer, and the message model
treats a second answer as an unexpected message.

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
  a lookup at replica 2 follows from the frame positions and is checked once,
  on the constants.
* The full frame. The pipeline model uses a six-cycle frame and decides in the
  slot, where the engine takes up to ten cycles between its read data and the
  next slot. The order of slot, lookups, landing edge and read return is kept.
* Seed changes in the pipeline model, which keeps the seeds and a kick bound
  of 1. A commit there only holds the port and is refused or taken.
* Tags and a second command in the message model, which has one command
  outstanding at a time.
* Entry fields other than index, generation and valid, the lookup checks
  behind a match, and the event counters.

Four-lane derivative
--------------------

Release 4.0 adds ``kloof_kvp4`` for the cost-reduced NIC, which needs four
lanes and no more. Its top is a wrapper that builds the core at
``LANES = 4`` as the instance ``u_kvp``: four lanes, eight ways and 16 SRAMs.
The core is release 3.0's frozen RTL (commit 8d50003), and the wrapper
``rtl/kloof_kvp4.sv`` is the only new RTL. The pipeline, units, clocking,
resets, timing budgets, clock tree rules and scan rules of the sections above
hold for it unchanged, with L exactly 10 at both grades. It is laid out once
at 666.7 ps and signed off at 1.5 GHz (configuration ``kloof_kvp4_1g5``) and
1.35 GHz (``kloof_kvp4``). ``make BLOCK=kloof_kvp4`` builds it into
``build/kloof_kvp4``, with its own floorplan, region, spare and clock
settings, which the five-lane build does not read.

Synthesis at four lanes gives 38,716 cells with the 16 SRAMs, 12,917
registers and 28,302.0 um2 (run synth-3), against a plan of about 38,500
cells and a ceiling of 78,000. Sign-off counts the same netlist as 38,700
cells, SRAMs aside (run signoff-12).

Layout figures in this section come from the layout that run signoff-12
signed off (routed DEF sha256 79296082...). Run place-4 is the placement stage
of the same build, so its placement figures belong to this layout too.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of the Floorplan section. The floorplan log
gives A_cells = 7,228.6 um2 with scan flops counted, and
A_macros = 16 x 1,609.9 = 25,758.7 um2, so the core needs

   (7,228.6 / 0.58 + 25,758.7) / 0.95 = (12,463.1 + 25,758.7) / 0.95
   = 40,233.5 um2,

which at 1.2:1 is 219.73 x 183.11 um. The floorplan script solves the same
balance with the keep-out measured from the die edge, puts the core on whole
sites and rows, and adds the 0.54 um margin:

========  ==================  ==========
Outline   Size (um)           Area (um2)
========  ==================  ==========
Core      219.780 x 183.060   40,232.9
Die       220.860 x 184.140   40,669.2
Keep-out  44.172 x 46.170     2,039.4
========  ==================  ==========

The die is 830.8 um2 under the derivative's ceiling of 41,500 um2. It was
fixed at RTL freeze, so the flow now takes it as given (``DIE_WIDTH`` and
``DIE_HEIGHT``), as the five-lane block takes its own. The keep-out starts
at x 176.688 um and y 137.970 um and covers 43.632 x 45.630 = 1,990.9 um2 of
the core, so the cells fill 7,228.6 / (40,232.9 - 25,758.7 - 1,990.9) =
57.9% of the free core.

The floorplan check holds the placed utilization within 7 points of 58% on
the derivative, where it allows 5 on the five-lane block. The 5 points cover
the repair buffers that placement adds. The rule also leaves out the 1,018
port buffers and the 100.8 um2 of spares, about two points more of the
derivative's free core. The five-lane block keeps the outline that was sized
for release 1.0's netlist, while the derivative's outline is the rule's own
solution for its netlist, so the derivative carries all of these on top of
58% and its band is 7 points. The placed layout gives 7,823.2 um2 of cells in
12,489.2 um2 free, 62.6%, or 4.6 points over 58% (run place-4), which a
5 point band would also pass.

Tiers of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

Eight ways make eight pairs, four in each tier, so no way is split and no
single bank stands at the west end. The replicas stand in lane order, the
north tier first, except that replica 2 ends the south tier beside the east
area, because the engine reads replica 2's way registers. Orientations are
the five-lane block's, with ``rd_out`` toward the band.

=====  ============================  ===================  ===================
Tier   Replica/way, west to east     Orientation          Extent (um)
=====  ============================  ===================  ===================
North  0/0, 0/1, 1/0, 1/1            pairs MY and R0      x 10.128 to 176.688
South  3/0, 3/1, 2/0, 2/1            pairs R180 and MX    x 10.128 to 176.688
=====  ============================  ===================  ===================

A pair is 2 x 18.72 + 4.2 = 41.64 um wide, so each tier is 166.56 um and the
north tier ends exactly at the keep-out. The south tier ends there too, and
the area east of it, below the keep-out, is the east area.

======================  ===================  =====================================
Margin                  Width                Rule
======================  ===================  =====================================
West strip, both tiers  9.59 um              at least 5.4 um
Channels                4.20 um              never under 4.2 um (DR-29)
Band                    11.03 um             y 86.560 to 97.592 um, what the two
                                             tiers leave
East area               43.63 x 137.43 um    x 176.688 to 220.320 um, below the
                                             keep-out
======================  ===================  =====================================

The five-lane arrangement with a lane taken out does not work on this
outline. At a core height of 183.06 um the two 86 um tiers leave a band of
11.03 um instead of 31.82 um, and the north tier must end at the keep-out,
so four pairs with 4.5 um channels (167.76 um) leave a west strip of
8.39 um. The band's free area is then 1,837.5 um2, or 1,194.4 um2 at 65%,
while four lanes' band logic in release 3.0's region plan is about
2,500 um2 (DR-27). The derivative therefore keeps two tiers but narrows the
channels to 4.2 um, which widens the west strip to 9.59 um, and plans most
of the lanes' logic out of the band (next section).

A second arrangement, each replica as one row of its four SRAMs turned R90
(172.0 x 41.94 um), was dropped before placement. Four such rows need
167.8 um of height, but only 137.4 um of core lies below the keep-out, so the
top row must end at the keep-out's west edge and leaves a west strip of at
most 4.1 um, under the 5.4 um minimum. Lane 0's ingress, 221.2 um2 in the
placement budget, would fill its piece of that strip to about 128% (DR-28).

Regions of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has eleven regions: the west strip, the band, the east area
and the eight channels. Budgets and limits are release 3.0's: 65% of the free
area at global placement in every region, and at most 75% after routing in
the west strip and every channel.

The band holds only 1,837.5 um2, so each lane is cut finer than in the
five-lane plan, and each cut goes where its wires run:

* Ingress (request register, hashes and bank address) and the lane's request
  end and zero-length marks go to the west strip.
* Each way with its candidate check goes to its channel.
* The request fields that ride along to the checks, the stash candidate and
  its check stay in the band.
* The tag and status stages from n+5 on, the merge and the transport go to
  the east area with the response registers, which the transport cycles
  reach.
* The engine, ring node, counters, commit crossing, ring reset synchronizer,
  landing registers, stash, snapshot crossing and the write fan-out's band
  stage go to the east area.

The planned area is the flow's plan before placement (the ``budget`` lines of
the placement log). The densities are the floorplan check's, on the global
placement's DEF of run place-4 and on the DEF after the timing ECO of the
signoff-12 layout.

===========  ========  ========  ========  =========  =========  ========  ========
Region       Free      Budget    Planned   Planned    Global     Routed    Routed
             (um2)     at 65%    (um2)     density    placement            limit
                       (um2)
===========  ========  ========  ========  =========  =========  ========  ========
West strip   1,755.2   1,140.9   1,085.2   61.8%      61.9%      74.6%     75%
Band         1,837.5   1,194.4   1,110.8   60.5%      63.0%      72.3%     not held
East area    5,996.3   3,897.6   3,605.5   60.1%      62.0%      66.4%     not held
Channel 0/0  361.2     234.8     178.4     49.4%      59.4%      67.5%     75%
Channel 0/1  361.2     234.8     178.2     49.3%      59.1%      68.0%     75%
Channel 1/0  361.2     234.8     178.3     49.4%      58.9%      68.2%     75%
Channel 1/1  361.2     234.8     178.4     49.4%      57.7%      65.6%     75%
Channel 3/0  361.2     234.8     178.1     49.3%      59.0%      64.8%     75%
Channel 3/1  361.2     234.8     178.5     49.4%      58.5%      68.9%     75%
Channel 2/0  361.2     234.8     178.5     49.4%      54.2%      65.6%     75%
Channel 2/1  361.2     234.8     178.7     49.5%      51.6%      59.4%     75%
===========  ========  ========  ========  =========  =========  ========  ========

Every region stays under 65% at global placement, and the band is fullest at
63.0%. As at five lanes, the placer puts more into the channels than their
plan, here 2 to 10 points. After routing the fullest channel is 3/1 at
68.9%, and the west strip stands at 74.6%, only 0.4 points under its limit.
The plan's own projection with repair and hold cells had put the west strip
at 84.1%, so it overstates the growth there, but a change that adds more than
7.4 um2 of cells to the west strip will fail the floorplan check.

After the placement stage's repair and before the clock tree, the band
stands at 66.9%, over 65%, and the west strip at 65.7%. The floorplan check
holds only the global placement to 65% and reports the placed figures, so
this does not fail it, but the band has less room for later changes than
the table suggests.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

=====  ==========================================  ====  ======  ======================
Edge   Ports, in order                             Pins  Layers  Span (um)
=====  ==========================================  ====  ======  ======================
West   ``lane_slot_open``, ``lane_req_valid``,     648   M4, M6  y 0.68 to 183.44
       ``lane_req_data``, lane 0 northmost
East   ``lane_rsp_*``, lane 0 northmost            132   M4, M6  y 86.75 to 137.74
South  ``scan_in``, ``scan_out``                   32    M5, M7  x 0.97 to 26.32
South  ``scan_en``, ``rst_n``                      2     M5      x 30.97, 72.59
South  ``mnt_*``, ``ring_in_*``, ``ring_out_*``,   230   M5, M7  x 93.61 to 176.51
       with ``clk`` among them
South  ``ring_rst_n``, ``ring_clk``                2     M5      x 197.48, 199.50
=====  ==========================================  ====  ======  ======================

Spans are pin centres in the DEF after the timing ECO. Lanes 0 and 1 enter
beside the north tier and lanes 2 and 3 beside the south tier. The
maintenance and ring pins lie under replica 2's two pairs, from the west edge
of its way-0 pair to the east end of the tier. ``scan_en``, ``rst_n`` and
``clk`` stand at the south ends of the channels of ways 3/0, 3/1 and 2/0
(channels at x 28.85 to 33.05, 70.49 to 74.69 and 112.13 to 116.33 um), and
``ring_rst_n`` and ``ring_clk`` at the south end of the east area, as DR-12
asks. ``clk`` stands on M5 at x 114.25 um between ``mnt_cmd_data[88]`` and
``mnt_cmd_data[87]``, and the clock's root buffer stands 7.8 um north of it
in channel 2/0. The pin placement finds the channels from the tiers, and the
floorplan check fails a clock, reset or scan enable pin that is not at a
channel's or the east area's south end (its bad case moves ``clk`` under an
SRAM, to x 84.05 um).

The rule places the pin, not its first buffer. In the signoff-12 layout the
first buffer on ``rst_n`` is a repair buffer at the south end of channel
2/0, so the net runs 42.4 um east along the south edge on M4 to reach it. ``rst_n`` is
held within one period by its maximum delay, which sign-off met, but a layout
change can move that buffer again and nothing checks where it stands.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid has the layers, widths and M6 and M7 pitches of the Power grid
section. The M5 pitch follows the channel width again,
4.2 - (2 x 0.216 + 0.072) - 0.1 = 3.596 um, so that a whole VDD and VSS pair
falls in every channel. The feed pattern is the chip's centred 40 um pattern:
VDD at (5.430 + 40i, 12.070 + 40j) um and VSS at (15.430 + 40i, 12.070 + 40j)
um, 29 points of each rail outside the keep-out, each on the middle strap of
an M7 group of its own net (floorplan log). The outermost feed columns stand
5.43 um from the side edges, within half a feed pitch, so the grid needs no
M6 edge straps.

Sign-off's static analysis on the routed layout, with each SRAM at 3.5 mW on
top of its own power, reads (run signoff-12):

========  ===================  ===================  ===============================
Rail      1.5 GHz              1.35 GHz             Worst point
========  ===================  ===================  ===============================
VDD       2.31% (16.2 mV)      2.15% (15.1 mV)      (70.7, 182.8) um, the north end
                                                    of channel 0/1
VSS       2.47% (17.3 mV)      2.30% (16.1 mV)      (116.1, 2.2) um, the south end
                                                    of channel 2/0
========  ===================  ===================  ===============================

Both worst points are SRAM clock buffers at channel ends by the north and
south die edges, outside the outermost feed rows (y 12.07 and 172.07 um).
The limit is 3% on each rail. The drop rests on the SRAM's typical-only view
and is an estimate, and the chip's drop above M7 adds to it.

Clock trees of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees, the SRAM clock rule and our clock check are those of the Clock
trees section. The derivative's clock stage orders the scan chains by clock
leaf before it hangs the SRAM clocks. The chain heads capture from
``scan_in`` and so are port registers, and the SRAM clock rule has to see
them where they finally stand. The first layouts ordered the chains after
the SRAM clocks were hung. The ordering then put a chain head behind
replica 0's way-0 write gate, so the leaf net that feeds the gate, where the
buffers of replica 0's four SRAM clocks hung, led to a port register, and
our clock check failed them (run signoff-12).

The write gate of every SRAM is within 40 um of its clock pin (10.7 to
31.6 um), so only the port register part of the rule applies. Six SRAMs get a
driver buffer beside their write gate:

===================  =================  ===============  ==========================
SRAMs                Gate to pin        Port registers   Clocked through
                                        on gate's net
===================  =================  ===============  ==========================
Replica 0, all four  10.7 to 31.6 um    1                own buffer, on a driver
                                                         beside the gate
Replica 1, way 0     26.6 and 28.3 um   13               the same
Other ten            11.3 to 29.2 um    0                own buffer, on the gate's
                                                         leaf net
===================  =================  ===============  ==========================

Distances and counts are from the clock stage's log. In the table below the
sign-off figures are on its own extraction with the 5% derates, and our
check's are arrivals at every register's clock pin, midway between early and
late, without derate.

=================================  ==================  ===================  =================
Figure                             ``clk``             ``ring_clk``         Run
=================================  ==================  ===================  =================
Skew at build, placement wires     16.1 ps             5.7 ps               signoff-12 layout
Arrival at SS, min/mean/max        307.5/314.0/327.8   203.9/207.3/212.0    signoff-12 layout
Arrival at FF, min/mean/max        180.1/190.3/204.9   116.4/119.9/127.2    signoff-12 layout
Own check skew, SS / FF            20.3 / 24.8 ps      8.0 / 10.8 ps        signoff-12 layout
Sign-off skew, latency at SS       23.8 ps, 310.7 ps   not given, 206.2 ps  signoff-12
Port register skew, SS / TT / FF   11.5 / 8.8 / 7.9    4.2 / 6.3 / 7.7      signoff-12
=================================  ==================  ===================  =================

Arrivals and port register skews are in ps. Our check allows 33.3 ps from the mean for ``clk`` at
666.7 ps, and sign-off allows the port registers 33.3 ps at 1.5 GHz and
37.0 ps at 1.35 GHz. The latest port register at SS is a maintenance landing
register (``cmd_landed_data[141]``), 11.5 ps after the mean. The worst clock
slew at TT is 27.4 ps against sign-off's limit of 60 ps.

Hold cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make report-hold-cells`` counts each hold cell once, by the endpoint class
of the loads that it delays and by whether the launching and capturing
registers share a clock leaf. A launch through logic is counted as "other".
On the signoff-12 layout:

==========================  =========  ==========  =====================================
Class                       Cells      Area (um2)  Cause
==========================  =========  ==========  =====================================
Flop data, from a port      2,685      192.1       minimum input delay of 0 from the
                                                   mean arrival, so every input bit
                                                   needs about three cells at FF
SRAM write data             1,034      69.1        write data registers and SRAMs on
                                                   different leaves, six SRAMs one
                                                   buffer later by the SRAM clock rule
Flop data, through logic    1,004      59.0        short paths through logic
Scan links across leaves    937        57.3        the chain links that the ordering
                                                   by leaf leaves between leaves
Flop data, across leaves    543        32.3        leaf to leaf skew
Other                       197        12.1        logic inputs (157), mixed loads (23),
                                                   SRAM control and address (12), scan
                                                   links from a port (5)
All                         6,400      421.7
==========================  =========  ==========  =====================================

Release 3.0 has 6,946 hold cells (477.1 um2), with 3,143 on data from the
ports and 1,121 on SRAM write data (run signoff-11). The derivative has
839 input bits against 1,000, and its ports take 458 fewer cells. The SRAM
write data class was not split by SRAM, so how much of it the six later
SRAM clocks cause is not known.

Spares and scan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare rules of the Spare cells section hold, with one share of two
groups beside each of the 12 check units: 52 groups, 884 cells with their
ties and 100.8 um2. That is 1.31% of the placed layout's logic (floorplan
check, run place-4) and 1.22% of the final layout's (spare report,
signoff-12 layout), inside the 1 to 2% aimed for. Every share's farthest
cell stands within 6.6 um of its check unit's ``rights_ok`` and
``bounds_ok`` registers, against the limit of 20 um.

Five shares (lane 1's three and lane 2's way-1 and stash checks) stand in
the east area, where the placer put those units' result registers, and so
does the stash's cluster, since the derivative plans the stash there. The
derivative's floorplan targets take a share in the band or the east area.

The spare report also names the clock leaf that a used spare flop of each
share would take: a leaf of its own check unit that is ungated and carries
no SRAM clock, clock gate or port register. One of that leaf's registers
must stand within 20 um of a flop of the share. The farthest is 15.0 um
(lane 1's stash check) and the next 8.4 um (lane 1's way-0 check), and the
other ten are within 0.9 um. Of the bad cases (Spare cells), the moved
share fails with 41.4 um, and the request registers on lane 2's way-1 check
unit leave none of its 14 leaves by the rule (run spares-3).

The 12,917 scan flops stand on 16 chains: 11,371 ``clk`` flops on chains 0
to 13 (809 to 814 each) and 1,546 ``ring_clk`` flops on chains 14 and 15
(772 and 774), so a pattern takes 814 shift cycles (stitching report, run
place-4). Ordering by leaf cut the links across leaves from 6,390 to 1,133.

Timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO repairs to 45 ps of setup and 10 ps of hold slack on the flow's
extraction, and its hold repair keeps the setup margin, as on the five-lane
block.

==============================  =========  ========  ==========================
Stage, 1.5 GHz                  Setup, SS  Hold, FF  Run
==============================  =========  ========  ==========================
Placed, ideal clocks            59.0 ps              place-4
Clock tree, after repair        47.7 ps    10.0 ps   signoff-12 layout
Global route, after repair      25.1 ps    10.0 ps   signoff-12 layout
Routed, before the ECO          43.4 ps    6.8 ps    signoff-12 layout
After the ECO, flow extraction  48.3 ps    11.0 ps   signoff-12 layout
Sign-off extraction             54.6 ps    7.5 ps    signoff-12 (kloof_kvp4_1g5)
Sign-off at 1.35 GHz            95.3 ps    7.5 ps    signoff-12 (kloof_kvp4)
==============================  =========  ========  ==========================

At both grades the worst setup path at SS is a lane request input,
``lane_req_data[449]`` into bit 129 of lane 2's request register, so it
rests on the 45% input budget. The hold slack of 7.5 ps at FF is into a
write data pin of an SRAM of replica 2's way 1 and rests on the SRAM's
typical-only view. At TT the slacks at 1.5 GHz are 133.1 ps of setup and
19.3 ps of hold. In ``shift`` the setup slack is 4,726.7 ps at SS and hold
is as in ``func`` (signoff-12).

The placed figure is the output ``mnt_cpl_data[12]`` against its 50% budget,
and the first register endpoint is lane 3's bucket register
(``lk_bucket0[7]``) at +61.3 ps. Global routing first read -20.7 ps of setup
at SS and -12.6 ps of hold at FF, which its repair brought back.
