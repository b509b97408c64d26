Release 1.0
===========

Run release-1 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean
clone of commit a40475b with an empty build/. Make built the layout from the
RTL through the ECO, the GDS and the views, ran every own check and its bad
inputs, and then the sign-off command with the release bars, which compare
every figure with runs/signoff.csv of run signoff-6. The clone's routed DEF
was byte for byte the one of the signoff-6 layout. The run took about 41
minutes on 8 threads beside another build, 23 of them in sign-off, and
ended SIGNOFF PASS.

.. image:: release-1.png
   :alt: Routed layout of release 1.0 with the clock nets drawn
   :width: 480

.. code-block:: text

   SCAN PASS: 16 chains, 15701 scan flops, 0 failures
   RESET PASS: 0 failures, 0 unknown output samples          (RTL, synthesized and layout netlists)
   GDS PASS: 708365 shapes, 0 failures in build/views/kloof_kvp.gds
   PASS SLVT share 7.82%, limit 28%
   CLOCKS PASS: 0 failures
   verdict: EQUIVALENT (exit 0)
   ABSTRACT PASS: 0 failures in build/views/kloof_kvp.lef
   VIEWS PASS: 0 failures
   PASS  drc          3 of 3 items passed; the deck ran on 105 of the die's 525 windows
   PASS  record       18 of 18 items passed
   PASS  goals        bench_checks_per_kcycle 4687.5, bench_max_latency_cycles 10, die_area_um2 50340 (at most 51000)
   SIGNOFF PASS kloof_kvp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every bad input of the own checks failed on the item that it names: a cut
scan link, a removed reset, an M8 shape, an SLVT share over the limit, a late
register, a changed gate for the equivalence check, seven spoilt abstracts
and three spoilt views.

The figures equal those of run signoff-6 (runs/signoff-6.rst): setup
+54.1 ps at SS and hold +9.2 ps at FF, port skew 19.0 ps, static drop 2.46%
on VDD and 2.49% on VSS, 193.2 mW at TT on the workload, 60,202 placed cells
of which 6,792 are hold cells, and no router or deck marker.

The release bars did not widen the DRC sample. The deck judged 105 of the
die's 525 windows, the default draw of the sign-off command, and the rest
were not checked (``--seed`` draws others). The window layouts stand in the
run's drc folder as window0.gds to window104.gds.
