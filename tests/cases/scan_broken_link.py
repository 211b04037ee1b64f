#!/usr/bin/env python3
# Bad input for scripts/scan_shift.sh: the SI of the middle scan flop of the netlist is
# looped back to its own QN, as before stitching, which cuts its chain in two.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

flops = [match for match in re.finditer(r"^\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S)
         if "scan_in[" not in match.group(2)]
flop = flops[len(flops) // 2]
qn = re.search(r"\.QN\(\s*(\\\S+\s|[^()\s]+)\s*\)", flop.group(2)).group(1)
pins = re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".SI({qn})", flop.group(2))
print(f"scan_broken_link: SI of {flop.group(1).strip()} tied to its own QN {qn.strip()}")

with open(target, "w") as handle:
    handle.write(text[:flop.start(2)] + pins + text[flop.end(2):])
