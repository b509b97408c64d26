Release 3.0
===========

Run release-6 is release 3.0's release run: ``make signoff
SIGNOFF_ARGS="--release -j 8"`` from a clean clone of commit 9d1303d, in a
folder beside the project's, with an empty build/ (a link to an empty folder)
and an empty HOME, and only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and TMPDIR
set. It ran beside a clean-clone CI run at four threads, and took
87 minutes at eight threads.

It built the layout from the RTL through the timing ECO, the GDS and the
views of both grades, to the routed DEF of run signoff-11 byte for byte
(sha256 48887291...). It then ran the floorplan check with its 26 bad cases,
the spare report, every own check with its bad inputs, the abstract against
release 2.1's (built from commit 2b960f2 with that commit's own Makefile,
which rebuilt release 2.0's DEF and passed release 2.1's digest check on the
way), the sign-off command with the release bars on both configurations,
one after the other, and the views against sign-off's extraction at each
grade.

::

  check_floorplan: 0 failed
  report_spares: 6_eco.def, 0 failed
  SCAN PASS: 16 chains, 15111 scan flops, 0 failures
  CLOCKS PASS: 0 failures
  ok   previous/shapes: 1411 pin shapes on the same layers and places
  ABSTRACT PASS: 0 failures in build/views/kloof_kvp.lef
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS kloof_kvp_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kloof_kvp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed, and every bad input failed as it must: the floorplan
check's 26 cases, the scan, power-up, GDS, SLVT, clock (with the SRAM clock
case), equivalence, abstract and views cases (five at each grade), and the
abstract with a moved pin against the new abstract.

The views' port slacks agreed with those on sign-off's extraction to
0.000 ps in every port group, mode and corner, at both grades (``make
measure-views-signoff``). A clean-clone ``.ci/run`` with an empty HOME and
CI=true passed all six steps, 0 failed, in 67 minutes at four threads,
beside this run.

Every one of sign-off's 94 figures of each configuration, run times aside,
was the same as in run signoff-11. Release 3.0's table
against release 2.1 is in the README (Release 3.0), and the DRC windows of
four further draws on the same layout are in run drc-4.
