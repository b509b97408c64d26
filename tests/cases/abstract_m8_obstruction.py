#!/usr/bin/env python3
"""The abstract gains an obstruction on M8, which the stack no longer has."""

import sys

EXPECTED_FAILURE = "layers"

source, target = sys.argv[1:3]
text = open(source).read()
text = text.replace("  OBS\n", "  OBS\n    LAYER M8 ;\n     RECT 0 0 10 10 ;\n", 1)
open(target, "w").write(text)
