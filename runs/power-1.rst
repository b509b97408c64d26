Power breakdown of releases 3.0 and 4.0
=======================================

Run power-1 split sign-off's per-instance power of run release-7 (both
blocks at both grades, on the workload of release 4.0's bench) with the new
``make report-power`` at commit 9079b84. It is the starting point of the
power work of release 5.0, and it gives the reason for the RTL change.

What ran
--------

.. code-block:: text

   R=/var/cache/kloof/release7-build/signoff
   make report-power POWER_RUN="$R/kloof_kvp_1g5 $R/kloof_kvp"
   make test-report-power POWER_RUN=$R/kloof_kvp_1g5
   make BLOCK=kloof_kvp4 report-power POWER_RUN="$R/kloof_kvp4_1g5 $R/kloof_kvp4"
   make BLOCK=kloof_kvp4 test-report-power POWER_RUN=$R/kloof_kvp4_1g5

The report reads each run's ``power/instances.tsv``, ``activity/activity.tcl``
and ``report.json``, and the configuration's limits file. A cell goes to
exactly one part: spares by their ``spare_`` names, the SRAMs by their cell,
then clock gates (ICG), flops, clock tree buffers (``clkbuf_`` names, from
the tree builder and the SRAM clock buffers), hold cells (every HB cell, as
the hold cell report counts them), and the rest as combinational. The limits
add ``macro_mw`` (3.5 mW) to each SRAM, and power_mw less the instance table
came out at exactly that, 70.000 mW for 20 SRAMs and 56.000 mW for 16. All
four runs passed, with the parts summing to power_mw to within rounding
(the report's tolerance is 0.01 mW). The SRAM parts also summed to
macro_power_mw, and the flops, the clock network and the combinational
parts matched sign-off's own sequential, clock and combinational figures to
0.001 mW. The bad case, the first nine tenths of
the instance table, failed as it must on both blocks::

  power_table_cut: fails as it must: FAIL build/power/cases/table_cut.tsv holds 34814 standard cells, sign-off placed 59916: the table is cut short or not of this run
  power_table_cut: fails as it must: FAIL build/kloof_kvp4/power/cases/table_cut.tsv holds 31777 standard cells, sign-off placed 51423: the table is cut short or not of this run

Breakdown
---------

Power in mW at TT on the workload, run release-7.

==========================  ==========  ==========  ==========  ==========
Part                        5 lanes,    5 lanes,    4 lanes,    4 lanes,
                            1.5 GHz     1.35 GHz    1.5 GHz     1.35 GHz
==========================  ==========  ==========  ==========  ==========
SRAMs, added by the limits  70.000      70.000      56.000      56.000
SRAMs, own view             83.485      75.398      66.807      60.350
Flops                       27.668      24.941      22.867      20.688
Clock tree buffers          12.228      11.031      9.463       8.538
Combinational cells         10.558      9.544       9.304       8.488
Hold cells (HB)             0.904       0.823       0.715       0.647
Clock gates (ICG)           0.081       0.073       0.069       0.062
Spare cells                 0.001       0.001       0.001       0.001
Logic, all but the SRAMs    51.439      46.413      42.419      38.423
power_mw                    204.925     191.811     165.226     154.772
==========================  ==========  ==========  ==========  ==========

Flops by unit, in mW, from each flop's hierarchical name as the floorplan
reads it. A lane's figure excludes its three check units, and the table
gives the range over the lanes. The reset synchronizers count with the
top.

==========================  ==============  ==============
Unit                        5 lanes,        4 lanes,
                            1.5 GHz         1.5 GHz
==========================  ==============  ==============
kloof_lane (each lane)      3.13 to 3.21    3.11 to 3.14
kloof_way (all)             3.099           2.454
kloof_check (all)           1.113           0.891
kloof_stash                 1.675           1.438
kloof_engine                2.766           2.776
kloof_write_fanout          0.282           0.279
kloof_ring_node             0.077           0.071
kloof_counters              1.330           1.139
handshakes                  1.390           1.216
top                         0.103           0.101
==========================  ==============  ==============

SRAMs
-----

Each SRAM's own view is 4.17 mW at 1.5 GHz and 3.77 mW at 1.35 GHz, of which
4.04 and 3.64 mW are internal power. The view charges 1.345 pJ on each rise
and fall of the clock pin, and 0.013 pJ on its other pins, so the internal
power per clock pin transition came out at 1.347 to 1.348 pJ in every run.
The view charges the clock edge whether ce_in is high or not. From the
activity, ce_in is high in 34.9% to 42.4% of the time at five lanes and
1.5 GHz (38.8% on average), and in 34.3% to 43.2% over all four runs (38.8%
to 39.3% on average). Since ce_in comes from a register, that is the share
of cycles in which a bank reads or writes.

Flops on every edge
-------------------

A flop is listed when its clock pin has the full transition density of clk
or ring_clk, and its output changes in fewer than 10% of the cycles. At five
lanes and 1.5 GHz that is 5,441 of 15,111 flops and 9.32 mW. Of them, 4,858
draw 1.5 to 2.0 uW each, and 478 sit on ring_clk at about 0.32 uW. For
comparison, the 2,904 flops whose clock pin sees fewer than 5% of clk's
transitions, behind gates that are mostly closed, draw 0.02 to 0.12 uW each
(5th to 95th percentile). The four-lane block lists 4,919 of 12,917 flops
(8.36 mW).

The load condition is derived from the RTL by Yosys 0.69: the block is read
with read_slang (the clock gates and the SRAM as black boxes), then ``proc``,
``memory_map`` for the counter array, ``opt -full`` and ``opt_dff``, and the
report takes the enable of each register's flip-flop cell, or the enable of
the clock gate that drives its clock. "Every cycle" means that Yosys finds no
enable. Groups of at least 16 listed flops at 1.5 GHz, with the uW of the
listed flops at five lanes and the conditions in short:

==================================  ==========  ========  ========================================
Register                            Listed,     uW        Load condition (Yosys)
                                    5 / 4                 
                                    lanes
==================================  ==========  ========  ========================================
u_snap_xing.hold                    672 / 576   1,234.4   launch
u_stash.g_search[*].result          640 / 512   1,203.5   every cycle
g_rep[*].u_lane.stash_candidate     640 / 512   1,203.4   every cycle
u_counters.count                    637 / 548   1,177.9   every cycle
u_engine.seed0, seed1               432 / 432   812.1     commit_now, reset with the block
u_engine.resident, read0, read1     384 / 384   705.9     state == 3 and position == 5
u_engine.plan_st_entry, plan_data   256 / 256   451.9     deciding
u_engine.st_entry                   128 / 128   225.5     issue and not clearing
u_engine.op_data                    128 / 128   224.5     issue, cleared while clearing
u_fanout.fo_data                    128 / 128   225.6     every cycle
u_stash.update1_data                128 / 128   224.7     every cycle, zero unless st_set
u_stash.update2_data                128 / 128   225.0     every cycle
u_commit_xing.hold (ring_clk)       440 / 440   139.0     launch
check units' carry registers        251 / 205   471.8     every cycle
g_rep[*].u_lane.in_flight           50 / 40     104.3     every cycle
u_engine.target_index               24 / 24     43.1      choose
u_engine.cpl_data                   16 / 16     30.7      every cycle
==================================  ==========  ========  ========================================

The report gives the full list and each condition as Yosys writes it, for
example::

  u_engine.resident            128   128    240.7     1.88  ((u_engine.state == 3'b011) && (u_engine.position == 4'b0101))
  u_stash.update1_data         128   128    224.7     1.76  every cycle, reset on !u_stash.st_set

Groups that have a load condition draw 4.03 mW at five lanes and 1.5 GHz
(2,571 listed flops), and those that load in every cycle, or are constant in
the RTL, draw 5.29 mW (2,870 flops). The counters are among the latter. Each adds its event register to
itself in every cycle, so its value holds whenever that register is zero,
and a gate on the event register changes no count. The adder hides that from
``opt_dff``, so the report shows no condition for them.

Reason for the RTL change
-------------------------

SRAM clocks. 80.8 mW of the five-lane block's 204.9 mW at 1.5 GHz is the
SRAMs' clock pin, charged on every edge, while a bank reads or writes in
about 39% of cycles. With each SRAM clocked through a gate enabled by the
registered chip enable that drives its ce_in, the SRAM would see an edge
only in those cycles. On this view that takes about 49.5 mW off at five
lanes and 1.5 GHz (24.1% of power_mw), 44.3 mW at 1.35 GHz (23.1%), and
39.4 and 35.3 mW at four lanes (23.8% and 22.8%). The estimate sums each
SRAM's internal power times the share of cycles with ce_in low, and leaves
out the gates' own power. All of it rests on the view's clock energy on
disabled edges. A macro that charges little for such an edge would give
back little of it.

Holding registers. The groups with a load condition are the snapshot
crossing's hold register, the hash seeds, the engine's read, plan, entry
and operation registers and its target index, and the commit crossing's
hold register on ring_clk. They can take a clock gate with the same
condition, kept in their data path, so the gate changes no function. The
counters can take a gate on their event registers, for the reason above.
The stash's search copies, the lanes' stash candidates, the stash's update
data, the fan-out's data, the check units' carry registers and the lanes'
in-flight bits load in every cycle and stay ungated. A gate would give them
a load condition that they do not have now. Note that the plan also named
the stash's update data (256 flops) and the fan-out's data (128), about
0.68 mW at five lanes and 1.5 GHz, but neither has a load condition in the
RTL: ``update1_data`` takes ``st_entry`` or zero in every cycle, and
``update2_data`` and ``fo_data`` copy their sources in every cycle.

Against the plan's figures
--------------------------

The plan's flop, clock tree, clock gate and SRAM figures agree with this
report. Its 0.75 mW of hold cells and 10.7 mW of combinational cells count
the cells that hold repair named, 6,429 at five lanes and 1.5 GHz, of which
152 were later resized to buffers. This report counts every HB cell, as the
hold cell report does: 6,946 cells and 0.904 mW, 666 of them port buffers
that repair resized to HB cells (0.178 mW). The plan's 15,227 flops include
the 116 spare flops, and sign-off's register count and this report give
15,111 working flops. The measured ce_in range, 34.3% to 43.2%, is wider
than the plan's 37% to 41%, and its average, 38.8% to 39.3%, lies inside it.

Not checked
-----------

The report was run only on run release-7's four sign-off folders, not on a
sign-off run of this branch. The savings above are estimates from the
breakdown and the activity, with no clock gate placed. The activity of a
gated SRAM clock, of the gates and of the leaf buffers behind them was not
simulated. Only the cut-short instance table is a committed bad case. A
cut-short activity file (failing on its cut line), a table with an unreadable
power value and a missing table were seen to fail by hand. The 10% toggle
limit that defines a listed flop is a choice, and at 2% the five-lane block
at 1.5 GHz lists 5,114 flops. Yosys's conditions were compared with the RTL
by reading for the snapshot crossing, the counters, the stash's update data
and the fan-out's data only.
