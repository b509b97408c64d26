#!/usr/bin/env python3
"""mnt_cmd_ready moves from the south edge to the west edge."""

import re
import sys

EXPECTED_FAILURE = "edge"

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r"  PIN mnt_cmd_ready\n.*?  END mnt_cmd_ready\n", text, re.S)
moved = re.sub(r"LAYER M[57] ;\n\s+RECT .*?;", "LAYER M4 ;\n        RECT  0 20.016 0.084 20.04 ;", pin.group(0))
open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])
