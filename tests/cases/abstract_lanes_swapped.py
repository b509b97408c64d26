#!/usr/bin/env python3
"""Lanes 0 and 1 of the responses trade places on the east edge."""

import re
import sys

EXPECTED_FAILURE = "order"

source, target = sys.argv[1:3]
text = open(source).read()
width = 32


def port(name):
    return re.search(rf"  PIN {re.escape(name)}\n.*?    END\n", text, re.S)


pairs = [("lane_rsp_valid[0]", "lane_rsp_valid[1]")]
pairs += [(f"lane_rsp_data[{bit}]", f"lane_rsp_data[{width + bit}]") for bit in range(width)]
for first, second in pairs:
    first_port, second_port = port(first), port(second)
    first_shapes = first_port.group(0).split("    PORT\n", 1)[1]
    second_shapes = second_port.group(0).split("    PORT\n", 1)[1]
    text = text.replace(first_port.group(0), first_port.group(0).replace(first_shapes, "@SWAP@"))
    text = text.replace(second_port.group(0), second_port.group(0).replace(second_shapes, first_shapes))
    text = text.replace("@SWAP@", second_shapes)
open(target, "w").write(text)
