Design review
=============

The plan was reviewed before any design work, against the requirements alone,
once more later from the requirements and the plan, a third time when the
floorplan was redrawn for five lanes, and again for the plans of releases
2.1, 3.0, 4.0 and 5.0. Each row of the review tables is a fault that was shown
with a concrete case, the fix that the plan or the specification now
carries, and the test or run that covers it. Severity is serious where the
block would return a wrong answer, hang or fail sign-off, and minor
otherwise. The last two tables list the cases of the zero-length and
zero-access rules.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A seed commit lands between an insert's bucket read and its write. The
       key is stored in its old-seed bucket, every later lookup and invalidate
       misses it, and a later kick can bring a revoked key back.
     - serious
     - The core takes a commit only in a slot where the engine holds no
       command and neither the table nor the stash holds an entry, and holds
       ``mnt_cmd_ready`` low while the seeds are copied.
     - Bench run ``test=commit``: commits at every offset from -20 to +20
       cycles around a first insert. Commit message in the protocol model.
       Bench run ``test=model``, case ``commit_while_held``: a commit request
       before an insert's read and one between its read and its write.
   * - DR-2
     - With a kick bound of 1, four failed inserts fill the stash. An insert
       whose buckets are both empty is then rejected as full for ever.
     - serious
     - A free bucket takes a new entry directly. Only an insert with both
       buckets full uses the stash or can be refused, and idle slots drain
       residents back into the table.
     - Bench run ``test=stash``: kick bound 1, full stash, insert with free
       buckets succeeds on every lane, drain seen in the counters.
   * - DR-3
     - The kit's SRAM model ORs each write into the word, so the table clear
       leaves X, an invalidate leaves the valid bit set and an update mixes
       generations.
     - serious
     - The project's own model replaces the word, and sign-off names it as
       the macro model.
     - Bench run ``test=table``: a word overwritten with zeros and an
       invalidated key answer no entry.
   * - DR-4
     - A stash search that compares in one cycle and fetches in the next can
       match key X and return key Y that a kick moved in between. A lane with
       an extra wire hop before its SRAM read tears the same way.
     - serious if built so
     - One fixed SRAM read edge and one fixed stash read edge, the same in
       every lane. A lookup registers the stash entry it uses at that edge.
     - Protocol model (pipeline part). Bench run ``test=kick``: the key being
       kicked is looked up in every frame cycle on every lane. Bench run
       ``test=model``, cases ``stash_at_completion`` and
       ``bucket_at_completion``: lookups on every lane in the cycle before the
       slot and in the completion cycle.
   * - DR-5
     - A register behind a clock gate whose enable is idle during reset never
       sees the synchronous reset, and a random stash entry answers success
       for a key that was never inserted.
     - serious
     - Every clock gate's enable includes its domain's synchronized reset.
     - Sign-off gate-level simulation from random and all-ones starts.
       Bench run ``test=reset +domain=core``: a lookup and a commit right after reset.
   * - DR-6
     - In ``shift`` every port was held to 40% of 10 ns, below the 45% and
       50% budgets, so the shift mode could never pass the constraint check.
     - serious
     - Functional ports keep their own share in both modes, and only scan
       ports use 40%.
     - Early sign-off on the placed DEF, constraint check in both modes.
   * - DR-7
     - A core reset shorter than one ``ring_clk`` period is missed by the ring
       side of a handshake, which then mixes old and new snapshot data or
       takes a stale acknowledge.
     - minor
     - Minimum reset lengths cover both clocks and the longest handshake.
       Handshake data is a copy taken when the request rises, and a new
       request waits for the acknowledge to fall.
     - Bench runs ``test=reset`` with ``+domain=core``, ``ring`` and
       ``both``: each reset alone and both together at the minimum length,
       in every cycle of a snapshot and of a commit. These read the status
       only after the table clear. The core reset run's added status case
       reads it back to back across a core reset 1 to 6 cycles after the
       commit decision (run bench-5).
   * - DR-8
     - At 10,000 um2 of cells the band between the macro rows had to hold
       6,000 um2 of cells in 5,350 um2.
     - serious
     - The south row moves flush east under the keep-out, the engine, ring
       node and counters take the freed south-west corner, and channels
       narrow to about 4.5 um. Region densities are held under 65%.
     - Floorplan check with each region's density after global placement.
   * - DR-9
     - The outline rule and two rows of 84 um macros agree only at LANES = 4.
     - serious
     - The floorplan was for LANES = 4, and another value needed a new
       arrangement and review. The block is now built at LANES = 5 on the
       two-tier arrangement of the third table.
     - Floorplan check: no macro overlaps another, the keep-out or the die
       edge.
   * - DR-10
     - Moving pairs between rows makes no room, and five pairs cover the
       engine's corner.
     - minor
     - Channels narrow, never below 3.8 um, with four pairs in each row.
     - Floorplan check reports the channel width and fails below 3.8 um.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Four inserts reach the kick bound and fill the stash. Firmware
       invalidates everything but the four residents and their eight
       occupants. The drain only looks at a resident's own buckets, so it
       never moves, and an insert whose buckets hold two occupants is refused
       as full in a table of 12 entries.
     - serious
     - The drain kicks as well, up to the kick bound, using the resident's
       own stash entry for the evicted key. A resident that reaches the bound
       is marked stuck until a successful invalidate. An insert with both
       buckets full and no free stash entry first drains every resident that
       is not stuck, and is refused only when all are.
     - Protocol model. Bench run ``test=stuck`` (from release 1.1 on it runs
       inside ``test=stash``). Bench run ``test=model``, cases
       ``invalidate_clears_stuck`` and ``drain_before_full``.
   * - SR-2
     - Ring frames had no boundary, so a ring reset between a header and its
       data word left the node one word out, and the next header could be
       written to the commit control.
     - serious
     - A frame is a header and a data word in consecutive cycles, with an
       idle cycle between frames. An idle cycle abandons a partial frame, and
       after a ring reset the node decodes nothing until it has seen an idle
       cycle. Each counter is one 32-bit register, read in one frame.
     - Bench run ``test=ring``: a ring reset between header and data, and a
       counter read across 0x0000FFFF.
   * - SR-3
     - Invalidate did not say whether the generation must match, and an
       insert with bit 75 clear completed but was never found.
     - serious
     - Invalidate matches index and generation and otherwise completes with
       not found. Insert ignores bit 75 and stores the entry as valid.
     - Bench run ``test=table``.
   * - SR-4
     - A ring reset of three core periods plus two synchronizer cycles is
       shorter than one ring period and can reset nothing, and it does not
       cover a commit the core has already seen.
     - serious
     - Each reset's minimum is given in nanoseconds: its own synchronizer,
       two more own cycles and the longest handshake it must see out (24 ns
       for ``rst_n``, 64 ns for ``ring_rst_n``).
     - Bench runs ``test=reset +domain=core`` and ``+domain=ring``, at those
       lengths in every cycle of a commit.

.. list-table:: Review of the five-lane floorplan
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - With the engine, ring node and counters in the band's west third, about
       1,680 um2 of cells at 65% held them beside the split way's registers,
       lane 4's checks and the ingress of about 210 request pins. The four-lane
       layout spent about 2,800 um2 on them, so that third sat far above 65%.
     - serious
     - The engine, ring node and shared counters stand in the east area
       between the band and the keep-out, beside replica 2, which the engine
       reads. Each way's candidate check stands in its own channel. Every
       region gets a cell budget before placement, and a region over budget
       sheds whole units to a neighbour.
     - Region budget table in the specification (Floorplan). Floorplan check
       (``make check-floorplan``, in CI) with each region's density after
       global placement under 65%, and the route stage's report of each
       region after routing. Detailed routing with no marker (run signoff-5).
   * - DR-12
     - The maintenance pins sit under 86 um of SRAM. The longer net slows
       ``mnt_cmd_valid`` by about 55 ps at SS, and that port fed the engine's
       commit decision and about 200 register enables. A clock pin there
       would give the root buffer a 137 ps edge.
     - serious
     - Every maintenance and ring input lands in a register with no logic
       ahead, the commit decision reads registers alone, and ready, the
       completion and the ring outputs come from registers. Clock, reset and
       ``scan_en`` pins sit at the south end of a channel or of the east
       strip.
     - Sign-off slack and clocks checks in both modes at SS on the routed
       layout (run signoff-5). Bench runs ``test=commit`` and ``test=model``
       with the landing register, and both protocol models (``make model``).
       Synthesis of the five-lane RTL: -200.7 ps before the change, +21.4 ps
       after it (run synth-2).

.. list-table:: Review of the release 2.1 plan
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - A directed run ``test=zero_access`` of its own makes thirteen bench
       runs, and sign-off's design check allows twelve, which release 2.0
       already lists.
     - serious
     - The zero-access cases join the zero-length run, renamed
       ``test=zero_fields`` for both rules, and all runs stay within the
       bench's time.
     - Sign-off's design and bench checks on release 2.1's configuration
       (run release-5), and the patched bench failing on release 2.0's RTL
       (run bench-2).
   * - DR-14
     - A spare flop clocked from the nearest leaf lands on a clock gate's
       output in the band, and loads only when that gate is enabled, or on
       the branch with lane 1's ``request[144]``, which sets the port skew
       at 34.4 of 37 ps.
     - serious
     - Each used spare flop is clocked from an ungated leaf that already
       clocks its own lane's band pipeline registers and holds no port
       register, SRAM clock or clock gate. The run record gives each leaf's
       arrival before and after.
     - Sign-off's equiv, rtl and clocks checks and the port skew on release
       2.1's layout (run release-5), and the leaf arrivals in run eco-2.
   * - DR-15
     - The GDS keeps cells as instances, so a comparison of the top cell's
       shapes, or one that takes "below M1" by layer number, passes a cell
       swapped for its SLVT twin. The kit numbers its threshold-voltage
       layers above M1.
     - serious
     - The mask comparison flattens both layouts and compares them layer by
       layer, compares the instance list (cell, place, orientation), and
       takes the front-end layers by name from the kit's layer map.
     - ``make eco-compare`` with its two bad cases, a shape on a front-end
       layer and an instance swapped for its SLVT twin (run release-5).
   * - DR-16
     - The scan count and the spare report treat every spare as unused, so a
       correct layout with a used spare fails them.
     - minor
     - Both take the list of used spares from the fix's stage and still fail
       on a used spare that it does not name.
     - ``make signoff`` on release 2.1, with ``make eco-test-report-spares``
       leaving one spare flop out of the list (run release-5).
   * - DR-17
     - With no bound on rerouted nets and no rule on untouched wires, a
       reroute of clock leaves goes unseen by the frozen clock tree check
       (cells, places and sinks only), while 2.6 ps of port skew is left.
     - minor
     - Every net that the fix does not touch keeps its wires, clock nets
       included: the router works on the touched nets alone, with every
       other wire held, and a goal bounds ``nets_rerouted`` by the stage's
       own count of 90.
     - Sign-off's frozen check and goals, and the port skew (run release-5).
   * - DR-18
     - The base DEF's digest is given by its first eight hex digits alone,
       and a digest taken from the fix's own first run would prove nothing
       about release 2.0.
     - minor
     - The stage holds release 2.0's full digest from its recorded run
       release-4, and refuses any other start.
     - ``make eco-test-start``, which changes one line of the start DEF
       (run release-5).

.. list-table:: Review of the release 3.0 plan
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - With L raised to 11, a request accepted in cycle n answers in n+11.
       The chip takes n+10's empty slot and then an unexpected response,
       while the bench reads the latency from the design's package and the
       limits only cap it at 12, so every check passes.
     - serious
     - L stays exactly 10 at both grades. Added work uses the transport
       cycles, never the read cycle, and each configuration holds the
       bench's latency at exactly 10 by a goal.
     - Sign-off's goals on both configurations, and the bench's
       ``test=timing`` on the RTL and both netlists (runs signoff-11 and
       release-6).
   * - DR-20
     - Release 2.x's 77.1% is the whole core with SRAMs and taps, not the
       logic (67.1% of the free core). A 128-bit stage in the fullest
       channel (68.5% of 387 um2) takes it to about 80%.
     - serious
     - Budgets per region from the floorplan's free area; the west strip and
       every channel stay under 75% after routing; added registers are
       narrow (group carries, a carry bit), never an entry.
     - Floorplan check with each region's density after global placement
       and after routing, and its bad case of a crowded routed west strip
       (runs spares-2 and release-6).
   * - DR-21
     - A lane's spares within 20 um of all three checks' ``rights_ok`` and
       ``bounds_ok`` cannot hold, since the checks stand up to 84 um apart,
       and a spare flop on the band leaf delayed 30 registers by 8 to 15 ps.
     - serious
     - One share beside each of the 15 check units, with the unit's two
       registers fixed beside it; a spare flop takes that unit's own
       ungated leaf.
     - Spare report with each share's distances and leaf, and the floorplan
       check's bad case of a share moved away (runs spares-2 and
       release-6).
   * - DR-22
     - Strap metal added on M7 where the IR map shows drop changes the
       abstract's supply pins, so the drop-in comparison fails.
     - minor
     - Grid changes on M5 and M6 only. Release 3.0 needed none: the grid is
       release 2.x's.
     - ``make compare-abstract`` against release 2.1's abstract built from
       its commit, and sign-off's ir check at 1.5 GHz (runs signoff-11 and
       release-6).
   * - DR-23
     - Release 2.1's bench also renames a run in the design description and
       the bench makefile, so tb/ alone fails with "no test named
       zero_length".
     - minor
     - Both design descriptions and tb/bench.mk take the rename with tb/.
     - Sign-off's design and bench checks on both configurations (run
       signoff-11, and CI).
   * - DR-24
     - The standalone constraints hold port budgets as numbers, and the
       bench runs at the design description's first clock, so one set of
       files cannot serve two grades.
     - minor
     - One design description, one set of standalone constraints and one
       clock line in the interface and integration notes per grade; one set
       of Liberty views from the layout.
     - Both configurations, and the views check at each grade (runs
       views-2 and release-6).
   * - DR-25
     - The n+2 transport from the west strip to lane 2's way-1 channel runs
       about 212 um and may not close at 666.7 ps, while no stage may be
       added before the read.
     - minor
     - If it runs short, the address register moves along the wire; the
       read cycle stays.
     - Placed and routed slack at SS on that path (runs place-3 and
       signoff-11). It closed with the address register where it was.
   * - DR-26
     - At 1.5 GHz the ring clock is 6.0 core periods within 0.3 ps, so in
       simulation the phase between the domains drifts about 2 ps a ring
       cycle and the crossings see few phases.
     - note
     - The integration notes require the two clocks to stay asynchronous;
       the crossings do not rely on the ratio.
     - Sign-off's crossings check, and the bench's reset runs at both
       grades (run signoff-11).

The release 4.0 review read the four-lane derivative's plan against the
requirements, the specification's floorplan, region, grid and clock sections,
the pre-release four-lane layout of runs place-1 and signoff-2, and release
3.0's runs. It found the outline arithmetic sound (about 220.8 x 184.2 um,
under the 41,500 um2 ceiling) and the four faults below.

.. list-table:: Review of the release 4.0 plan
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - Two tiers of four pairs leave a band of 11.1 x 167.8 um, about
       1,860 um2 of free area or 1,210 um2 at 65%. Four lanes' band logic in
       release 3.0's plan is about 2,500 um2. Moving only the merge and
       response stages east still leaves about 2,270 um2, 1.9 times the
       budget, and the placer spills it into channels that are already at
       58.8%.
     - serious
     - The stash, the snapshot crossing and the write fan-out's band stage
       are planned into the east area with each lane's stages from n+5 on
       (tag, merge and transport), and the request end moves to the west
       strip with the ingress, so that the band and the east area both land
       near 60% at global placement. Replica 2 ends the south tier beside
       the east area, because the engine reads its way registers.
     - Floorplan check with each region's density after global placement
       and after routing, in CI. Trial placement at 666.7 ps (run place-4):
       band 63.0%, west strip 61.9% and east area 62.0% at global
       placement. West strip 74.6% after routing on the layout of run
       signoff-12.
   * - DR-28
     - The second arrangement, each replica as one row of four SRAMs turned
       R90 (172.0 x 41.94 um), needs 167.8 um of height, but only 137.4 um
       of core lies below the keep-out. The top row must then end at the
       keep-out's west edge, which leaves a west strip of at most 4.1 um,
       under the 5.4 um minimum, and lane 0's ingress (about 221 um2) would
       fill its piece to about 128%.
     - serious
     - That arrangement is dropped. If the first one misses a region budget
       or the clock after trial placement, another is drawn from the cause,
       for example the south tier shifted east with the lanes' logic in the
       south-west, as in run signoff-2.
     - Trial placement record with the slack, region densities and
       overflow of each arrangement tried (run place-4: +59.0 ps at SS,
       worst region 63.0%, 341 gcell edges over the adjusted capacity, all
       with free tracks). Only the first arrangement was placed, and it met
       both.
   * - DR-29
     - Channels narrowed to 3.8 um to widen the west strip overfill them.
       Release 3.0's fullest channel (255 um2 after routing, 58.8% at global
       placement) would fill a 3.8 x 86 um channel to 78.2% after routing
       and 69.6% at global placement, over both limits.
     - serious
     - Channels narrow to 4.2 um and no further, which widens the strip to
       about 9.2 um and about 68% after routing. The M5 strap pitch follows
       the channel width again.
     - Floorplan check's routed limits on the west strip and every channel
       (runs place-4 and signoff-12: channels 4.20 um, west strip 9.59 um
       and 74.6%, fullest channel 68.9% after routing). Sign-off's grid and
       IR checks (run signoff-12: 2.31% on VDD and 2.47% on VSS at
       1.5 GHz).
   * - DR-30
     - CI already takes 67 minutes for one block at two grades, against the
       requirements' aim of 30. A second block's flow, bench runs, early
       and routed checks would bring it to about 120 minutes.
     - minor
     - The two blocks' CI steps run side by side, coverage and mutants run
       once per block, ``make ci`` stays within 90 minutes at four threads,
       and the README states the miss against the aim.
     - Clean-clone CI time recorded with the release run: 80 minutes at
       four threads a block, both blocks side by side (run release-7).

The release 5.0 review read the plan for power recovery on both blocks
against the requirements, the RTL, the flow's SRAM clock procedure, the
SRAM's Liberty view, and the per-instance power, activity and timing of run
release-7. It found the plan's breakdown sound (134.9 mW of instances and 70
mW added by the limits on the five-lane block at 1.5 GHz, with about 5,000
flops drawing their clock pin's power alone). Since the chip enables are
high in only 37% to 41% of the cycles, the power goal was tightened from 85%
to 80% of the last release's. The review found three serious faults and two
minor ones.

.. list-table:: Review of the release 5.0 plan
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-31
     - The block's clock gate wrapper holds an ICGx1. On an SRAM clock pin it
       gives about 150 ps and a 300 to 325 ps edge at SS, against 69 ps and 86
       ps for the BUFx4, so every SRAM would clock about 80 ps later at SS and
       36 ps later at FF. The SRAM inputs are already the closest hold
       endpoints (+8.4 ps at FF, 2,518 of 2,760 pins under +40 ps). Four SRAMs
       one buffer later cost about 210 hold cells in run clock-2, so 1,300 to
       1,900 more would go into channels that are already up to 68.9% full.
     - serious
     - The SRAM gate is an ICGx4, with the drive of the buffer that it
       replaces, in a wrapper of its own with its own model for the
       simulations. Each SRAM's clock arrival and slew at SS and FF stay
       within 5 ps of the last release's.
     - Our clock check of the SRAM arrivals and slews against release 3.0's
       and 4.0's layouts, which fails on both blocks and is listed open. The
       arrivals moved by -60.5 to +58.8 ps at SS and -32.0 to +47.1 ps at FF
       at five lanes, and by -40.4 to +55.8 ps and -17.5 to +37.0 ps at four.
       Every slew is within 3.4 ps. Hold cells at the SRAM pins by class
       (write data, address, control), from ``make report-hold-cells``:
       1,096, 76 and 27 at five lanes (release 3.0: 1,121, 35 and 14), 956,
       36 and 24 at four (release 4.0: 1,034, 3 and 9). Both on run
       signoff-14's layouts. Hanging each SRAM gate by its target arrival
       (run clock-3, on run signoff-13's placement, off by default) left 4
       and 2 SRAMs beyond 5 ps, worst 6.4 and 7.6 ps, and took 635 and 546
       more hold cells on the SRAM write data.
   * - DR-32
     - The derivative's west strip has 0.4 points of routed room (74.6% of
       75%, about 7 um2). Its request registers take about three hold cells
       per input bit, about 77 cells for each ps of their clock arrival at FF,
       so a rebuilt tree that moves them by 1.3 ps fills the room. The
       floorplan check then fails, with the outline fixed and the channels at
       their 4.2 um floor.
     - serious
     - The request registers may be clocked up to about 8 ps ahead of the mean
       arrival, inside the port-skew window (11.5 of 33.3 ps in release 4.0),
       which takes about one hold cell a bit off the strip. Those inputs are
       the derivative's worst setup paths (+54.6 ps at 1.5 GHz), where a hold
       cell removed gives back more at SS than the earlier capture takes. The
       integration notes give the registers' arrival.
     - The floorplan check's routed densities: the derivative's west strip at
       74.6% and the five-lane one at 73.7% of 75% (run signoff-14's layouts).
       Sign-off's port skew on the derivative is 12.1 ps of 33.3 at 1.5 GHz
       and of 37.0 at 1.35 GHz (run release-9). The earliest port register at
       SS is a lane 2 request register, 11.1 ps ahead of the mean without an
       early clock of its own. The early clocks are not used. Tried on the
       gated RTL, they raised the routed west strip from 74.0% to 74.4%, added
       263 hold cells, and left 24 request registers more than 8 ps early at
       SS after routing, so every request register stays on its leaf and the
       integration notes say so.
   * - DR-33
     - The stash's search copies and the lanes' stash candidates (1,280 flops,
       2.4 mW) load in every cycle. Gated on the lookup's valid they save only
       29%, since the lanes accept in 71% of the workload's cycles. Gated on a
       hit alone, a lane keeps a stash entry after its invalidation and
       answers success for a revoked key, and the locked bench cannot take a
       case for that.
     - serious
     - Only a register that already has a load condition takes a gate, on that
       condition, which stays in its data path. Registers that load in every
       cycle stay ungated. Every module changed since release 4.0 is proved
       equal to release 4.0's from reset.
     - ``make power-proof``, in ``make signoff`` and CI, at every parameter
       set of both blocks with ``scan_en`` low. It passed in 88 s on the final
       RTL. Its bad case, ``make test-power-proof``, gates a stash search copy
       on a hit alone and passes only when the proof fails on the search entry
       output. The proof leaves out shift, the SRAM array and the gates'
       timing (Power proof, What the proof does not cover).
   * - DR-34
     - The plan gave the counters a registered enable in case the direct one
       did not close. Their worst path (+66.4 ps) is one counter's carry
       chain, which a gate does not change, and a second register would open
       the gate a cycle late and drop counts that come alone.
     - minor
     - Each counter's gate is enabled by the event register that drives its
       increment.
     - The bench's counter checks on the RTL and both netlists, in sign-off's
       bench and gate-level simulation checks (run signoff-13, where both
       derivative configurations passed the 16 bench items on the RTL and the
       24 on the two netlists), and the counters' proof against release 4.0's
       at five and four lanes in ``make power-proof``.
   * - DR-35
     - With the bench locked, a gate that took over a register's data-path
       enable leaves a stuck-open mutant that reloads in every cycle. On the
       snapshot hold register the values still fall inside the bench's counter
       window, and sign-off's prover has given up on this design before
       (engine line 563).
     - minor
     - A gated register keeps its load condition in its data path, so a gate
       stuck open changes no output and sign-off's mutant check replaces such
       a mutant by its proof.
     - Sign-off's mutant check, and a second draw with ``--seed 2``, both
       passing on the final RTL. One mutant survived in each draw, at
       rtl/kloof_counters.sv line 101: bit 31 of a count stuck at 0 in the
       first and bit 20 of another counter in the second, bits that the short
       bench never reaches. The bench is locked, so no case was added for
       them. The stuck-open data-path mutants at engine lines 274 and 767 and
       the SRAM gate's test enable inverted were set aside by sign-off's rule,
       not proved. In run signoff-13 the draw on both derivative
       configurations caught 29 of 30 mutants and 20 of 20 control mutants,
       and so did the draws of run signoff-14, with the same survivors.
       Its survivor is a counter's gate enable with its reset term stuck at 1
       (rtl/kloof_counters.sv line 96), which holds that gate open and so
       changes no output, but was neither caught nor proved equivalent. The
       fix's expectation that a proof replaces such mutants is therefore not
       fully met.

Zero-length cases
-----------------

From release 1.1 on, a request of zero length passes the bounds check
wherever its address lies (specification, Zero-length requests). Each case
below is a directed case of the bench run ``test=zero_length``, on all five
lanes, and the random lookups of every run carry zero-length requests as
well. Sign-off ran the bench on release 1.1's patched RTL and on its
synthesized and ECO layout's netlists in run release-3, and on release 2.0's
RTL and its synthesized and final netlists in run release-4. The same run
fails on release 1.0's RTL at its first case, and on each of the 18 mutants
of release 2.0's zero-length lines (run bench-1).

.. list-table:: Zero-length cases
   :header-rows: 1
   :widths: 6 44 20 30

   * - ID
     - Case
     - Status
     - Covered by
   * - ZL-1
     - Zero length with the address one byte below the region's start, and at
       address 0
     - 0 (was 5)
     - ``test=zero_length``, runs release-3 and release-4; ``test=zero_fields``
       from release 2.1 (release-5)
   * - ZL-2
     - Zero length one byte beyond the region's end, and at the top address
     - 0 (was 5)
     - ``test=zero_length``, runs release-3 and release-4; ``test=zero_fields``
       from release 2.1 (release-5)
   * - ZL-3
     - Zero length exactly at the region's end (address = start + length)
     - 0 (unchanged)
     - ``test=zero_length``, runs release-3 and release-4; ``test=zero_fields``
       from release 2.1 (release-5)
   * - ZL-4
     - Zero length below the start, beyond the end and at the end of an entry
       that lives in the stash after reaching the kick bound, and of entries
       in way 0 and way 1 on the same bucket pair
     - 0 (was 5 outside the region)
     - ``test=zero_length``, runs release-3 and release-4; ``test=zero_fields``
       from release 2.1 (release-5)
   * - ZL-5
     - Zero length outside the region with no entry, a wrong generation, a
       wrong domain and missing rights, in both ways and in the stash
     - 1, 2, 3, 4 (unchanged)
     - ``test=zero_length``, runs release-3 and release-4; ``test=zero_fields``
       from release 2.1 (release-5)
   * - ZL-6
     - Length 1 at the region's end, and length 1 one byte below the start
     - 5 (unchanged)
     - ``test=zero_length`` and ``test=table``, runs release-3 and release-4;
       ``test=zero_fields`` and ``test=table`` from release 2.1 (release-5)
   * - ZL-7
     - Zero-length lookups of an entry, below its start, in every open cycle
       of the frame in which the entry is invalidated, for a stash resident
       and for a key in a way
     - 0 when accepted before the completion cycle, 1 from it on
     - ``test=zero_length``, runs release-3 and release-4; ``test=zero_fields``
       from release 2.1 (release-5)

Zero-access cases
-----------------

From release 2.1 on, a request with no access bit is answered missing rights
once index, generation and domain match (interface page, Lookup status).
Each case below is a directed case of the bench run ``test=zero_fields`` on
all five lanes, played without and with maintenance traffic on the same
bucket pair, and one present-key lookup in ten of every random and workload
run has no access bit. Sign-off ran the patched bench on the patched RTL
(run release-5); release 2.0's RTL fails every run, and so does each of 13
mutants of the new lines (run bench-2).

.. list-table::
   :header-rows: 1
   :widths: 6 44 20 30

   * - ID
     - Case
     - Status
     - Covered by
   * - ZA-1
     - No access bit, key with every right, request inside its region
     - 4 (was 0)
     - ``test=zero_fields``, run release-5
   * - ZA-2
     - No access bit, key with every right, one byte below the start and
       across the end
     - 4 (was 5)
     - ``test=zero_fields``, run release-5
   * - ZA-3
     - No access bit and zero length, inside the region and past its end
     - 4 (was 0)
     - ``test=zero_fields``, run release-5
   * - ZA-4
     - No access bit against keys with no rights (0000) and some rights
       (1001, 0110), in way 0, in way 1 and as a stash resident
     - 4 (was 0 or 5)
     - ``test=zero_fields``, run release-5
   * - ZA-5
     - No access bit behind a wrong generation, a wrong domain and an absent
       index, inside the region and at zero length
     - 2, 3, 1 (unchanged)
     - ``test=zero_fields``, run release-5
   * - ZA-6
     - Access values 1 to 15 against the same keys and places, as controls
     - 0, 4 or 5 as before
     - ``test=zero_fields`` and ``test=table``, run release-5
   * - ZA-7
     - No access bit in every open cycle of the frame in which a key is
       inserted, and of the frame in which it is invalidated
     - 1 before the completion cycle and 4 from it on (insert), 4 and then 1
       (invalidate)
     - ``test=zero_fields``, run release-5
   * - ZA-8
     - The 420 cases of a lane without and with maintenance on the same
       bucket pair
     - every response in the same cycle with the same data
     - ``test=zero_fields``, run release-5
