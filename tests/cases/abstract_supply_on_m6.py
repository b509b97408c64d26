#!/usr/bin/env python3
"""The VDD pin of the abstract moves from M7 to M6."""

import re
import sys

EXPECTED_FAILURE = "supply"

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r"  PIN VDD\n.*?  END VDD\n", text, re.S)
moved = pin.group(0).replace("LAYER M7 ;", "LAYER M6 ;")
open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])
