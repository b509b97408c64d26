#!/usr/bin/env python3
"""Every VSS strap of the abstract moves 1 um east, off the chip's feed points."""

import re
import sys

EXPECTED_FAILURE = "feed"

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r"  PIN VSS\n.*?  END VSS\n", text, re.S)


def shifted(match):
    left, bottom, right, top = (float(value) for value in match.groups())
    return f"RECT  {left + 1:g} {bottom:g} {right + 1:g} {top:g} ;"


moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shifted, pin.group(0))
open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])
