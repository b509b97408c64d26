#!/usr/bin/env python3
"""The abstract loses the pin of scan_out[3]."""

import re
import sys

EXPECTED_FAILURE = "pins"

source, target = sys.argv[1:3]
text = open(source).read()
text = re.sub(r"  PIN scan_out\[3\]\n.*?  END scan_out\[3\]\n", "", text, flags=re.S)
open(target, "w").write(text)
