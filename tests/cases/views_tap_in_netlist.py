#!/usr/bin/env python3
"""The netlist keeps one tap cell."""

import sys

EXPECTED_FAILURE = "netlist"
VIEW = "netlist"

source, target = sys.argv[1:3]
text = open(source).read()
end = text.rindex("endmodule")
open(target, "w").write(text[:end] + " TAPCELL_ASAP7_75t_L TAP_kept ();\n" + text[end:])
