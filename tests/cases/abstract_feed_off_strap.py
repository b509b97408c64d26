#!/usr/bin/env python3
"""Every VSS strap of the abstract moves 0.6 um east, off the chip's feed points.

The M7 straps stand in groups of seven at a 1.2 um step, so half a step puts
each feed point in the gap between two straps of its group.
"""

import re
import sys

EXPECTED_FAILURE = "feed"
SHIFT = 0.6

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r"  PIN VSS\n.*?  END VSS\n", text, re.S)


def shifted(match):
    left, bottom, right, top = (float(value) for value in match.groups())
    return f"RECT  {left + SHIFT:g} {bottom:g} {right + SHIFT:g} {top:g} ;"


moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shifted, pin.group(0))
open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])
