#!/usr/bin/env python3
"""Run-time copy of a sequential Liberty file whose clock gates pass a rising edge when held open."""

import gzip
import re
import sys

source, target = sys.argv[1:3]
opener = gzip.open if source.endswith(".gz") else open
with opener(source, "rt") as stream:
    text = stream.read()

# The falling arc of the gate's output carries the enable condition. Once case
# analysis holds that condition true, the timer drops the gate's unconditioned
# rising arc, so the condition goes and both edges pass.
pattern = re.compile(r'(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')
mended, count = pattern.subn(r"\1", text)
if count == 0:
    sys.exit(f"mend_clock_gate_liberty: no clock gate arc with an enable condition in {source}")

with open(target, "w") as stream:
    stream.write(mended)
print(f"mend_clock_gate_liberty: {target}, {count} clock gate arcs")
