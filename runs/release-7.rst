Release 4.0
===========

Run release-7 is release 4.0's release run: ``make signoff
SIGNOFF_ARGS="--release -j 8"`` from a clean clone of commit fdffddd, in a
folder beside the project's, with an empty build/ (a link to an empty folder)
and an empty HOME. It ran beside a clean-clone CI run at four threads a
block, and took 177 minutes at eight threads.

It built both blocks from the RTL through the timing ECO, the GDS and the
views of both grades, one after the other. Release 3.0's routed DEF came out
byte for byte as run signoff-11's (sha256 48887291...), and the derivative's
as run signoff-12's (sha256 79296082...). For each block it then ran the
floorplan check with its bad cases, the spare report, every own check with
its bad inputs, the sign-off command with the release bars on both
configurations, one after the other, and the views against sign-off's
extraction at each grade. For release 3.0 it also ran the abstract against
release 2.1's (built from commit 2b960f2 with that commit's own Makefile)
and the DEF digest check with its bad case. At the end it compared the bench
with release 3.0's and ran the engine mutant proof, each with its bad case.

::

  check-release-def: build/pnr/6_eco.def is release 3.0's DEF (sha256 48887291e7d4531cceb120e35f6ea17ecb3733c9a207e763aa740b72e31ed4ed)
  ok   previous/shapes: 1411 pin shapes on the same layers and places
  SIGNOFF PASS kloof_kvp_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kloof_kvp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  check_floorplan: 0 failed
  report_spares: 6_eco.def, 0 failed
  SCAN PASS: 16 chains, 12917 scan flops, 0 failures
  CLOCKS PASS: 0 failures
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS kloof_kvp4_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kloof_kvp4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  12 passed, 0 failed
  COMPARE PASS
  line_changed: fails as it must, on 3 of table.log
  [engine_mutants_prove] DONE (PASS, rc=0)
  load_idle: fails as it must: failed assertion kloof_engine._witness_.check_575 at engine_mutants.svh:97.7-97.62 step 273

Every own check passed on both blocks, and every bad input behaved as it
must: 54 verdicts on release 3.0 (the floorplan check's 26 cases, the scan,
power-up, GDS, SLVT, clock, equivalence, abstract and views cases, the
abstract with a moved pin against the new abstract, and the DEF with a line
added) and 51 on the derivative (24 floorplan cases, the spare leaf case and
the same own checks' cases). The split way's two floorplan cases do not
apply to the derivative, which has no split way.

Every one of sign-off's 94 figures of each configuration, the RTL
simulation's run time aside, was the same as in runs signoff-11 (release
3.0) and signoff-12 (the derivative). The views' port slacks agreed with
those on sign-off's extraction to 0.000 ps in every port group, mode and
corner of all four configurations (``make measure-views-signoff``). The
engine proof uses Yices, and the engine holds no sum wider than 11 bits; the
same proof with Z3 also passed, outside the make target.

A clean-clone ``.ci/run`` with an empty HOME and CI=true passed all 13
steps, 0 failed, in 80 minutes at four threads a block, beside this run:
six steps for each block, side by side, and the bench comparison with the
mutant proof after them.

The README's Release 4.0 section gives release 3.0 against the derivative at
both grades, and the DRC windows of four further draws on the derivative's
layout are in run drc-5.
