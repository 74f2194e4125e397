#!/usr/bin/env python3
"""Copy a stitched netlist with one scan chain cut: the SI pin of one scan flop
is tied low, so the flops behind it lose their link to the scan input.

usage: scan_break.py NETLIST OUT
"""

import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
text = open(sys.argv[1]).read()

# The middle scan flop in file order whose SI comes from a net, not a port
flops = [match for match in re.finditer(r"\n\s*SDF\w+\s+(\\\S+|\S+)\s*\(", text)]
if not flops:
    sys.exit("scan_break: no scan flops")
flop = flops[len(flops) // 2]
end = text.index(";", flop.end())
statement = text[flop.start():end]
cut = re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SI(1'b0)", statement, count=1)
if cut == statement:
    sys.exit("scan_break: no SI connection found")
text = text[:flop.start()] + cut + text[end:]
open(sys.argv[2], "w").write(text)
print(f"scan_break: SI of {flop.group(1).strip()} tied low")
