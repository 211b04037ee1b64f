#!/usr/bin/env python3
# Bad input for scripts/scan_shift.sh: the scan enable of the middle scan flop of the
# netlist is tied low. The chains are intact, so only the simulation can catch it.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S))
flop = flops[len(flops) // 2]
pins = re.sub(r"\.SE\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SE(1'b0)", flop.group(2))
print(f"scan_enable_cut: SE of {flop.group(1).strip()} tied low")

with open(target, "w") as handle:
    handle.write(text[:flop.start(2)] + pins + text[flop.end(2):])
