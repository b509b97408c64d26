#!/usr/bin/env python3
"""The M5 obstruction of the abstract covers the whole die, keep-out included."""

import re
import sys

EXPECTED_FAILURE = "keepout"

source, target = sys.argv[1:3]
text = open(source).read()
width, height = re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()
closed = re.sub(r"(    LAYER M5 ;\n)", rf"\1     RECT 0 0 {width} {height} ;\n", text.split("  OBS\n", 1)[1], count=1)
open(target, "w").write(text.split("  OBS\n", 1)[0] + "  OBS\n" + closed)
