Release run of release 5.0
==========================

Run release-8 is the release run of release 5.0's commit 89550d8: ``make
signoff SIGNOFF_ARGS="--release -j 8"`` from a clean clone, in a folder
beside the project's, with an empty build/ and an empty HOME. It took
111 minutes at eight threads, with both blocks built and checked side by
side and one sign-off command at a time. A first start of the same run
stopped when the machine's disk filled and was started again from an empty
build/.

Both blocks were built from the RTL through the timing ECO, the GDS and the
views of both grades, and both routed DEFs came out byte for byte as run
signoff-13's (sha256 9e3584cb... and ed006162...). For each block the run
then checked the floorplan with its bad cases, the spares, every own check
with its bad inputs, the abstract against the last release's (release 2.1's
and release 4.0's, each built from its commit with that commit's own
Makefile) and the DEF digest with its bad case, and ran the sign-off command
with the release bars on both configurations and the views against
sign-off's extraction. At the end it compared the bench with release 3.0's,
ran the bounds case's mutant, the engine mutant proof and the power proof,
each with its bad case.

::

  check-release-def: build/pnr/6_eco.def is the recorded DEF of kloof_kvp (sha256 9e3584cbb3a20b3b404808d536afccd6c5f07c494578a8127a13c6dddd5036b0)
  check-release-def: build/kloof_kvp4/pnr/6_eco.def is the recorded DEF of kloof_kvp4 (sha256 ed006162e54a4d9f447455d79fcb98064f407afc90d54907ae22f83c06510fe9)
  ok   previous/shapes: 1411 pin shapes on the same layers and places
  ok   previous/shapes: 1200 pin shapes on the same layers and places
  SIGNOFF PASS kloof_kvp4_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kloof_kvp4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kloof_kvp_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kloof_kvp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL check-clocks: open under the release bars: sram-arrivals

Sign-off gave SIGNOFF PASS with the release bars on all four
configurations, 29 checks each, record included, and every one of its 94
figures of each configuration, the RTL simulation's run time aside, was the
same as in run signoff-13. The views agreed with sign-off's extraction to
0.000 ps in every port group, mode and corner of all four configurations.

Every own check passed on both blocks, and every bad input failed as it
must, except the clock check's SRAM arrival rule, which failed on both
blocks as in run signoff-13. It stands in signoff/pending, and under the
release bars an open item fails, so ``make signoff`` ended with an error (exit 2) and
release 5.0 is not released (README, Release 5.0).
