#!/usr/bin/env python3
"""The fast Liberty view carries the slow corner's timing under the fast name."""

import sys

EXPECTED_FAILURE = "liberty"
VIEW = "liberty_fast"

source, target = sys.argv[1:3]
slow = source.replace("_fast.lib", "_slow.lib")
text = open(slow).read().replace("_slow)", "_fast)", 1)
open(target, "w").write(text)
