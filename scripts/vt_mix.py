#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count(path):
    totals = {"LVT": 0, "RVT": 0, "SLVT": 0}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not match.group(1).startswith(PHYSICAL):
                totals[FLAVOURS[match.group(2)]] += 1
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--stage", default="")
    parser.add_argument("--max-slvt", type=float, default=28.0)
    parser.add_argument("--min-rvt", type=float, default=0.0)
    args = parser.parse_args()
    try:
        totals = count(args.netlist)
    except OSError as error:
        print(f"vt_mix: FAIL cannot read {args.netlist}: {error}")
        return 1
    cells = sum(totals.values())
    if cells == 0:
        print(f"vt_mix: FAIL no standard cells found in {args.netlist}")
        return 1
    share = {name: 100.0 * value / cells for name, value in totals.items()}
    stage = args.stage or args.netlist
    print(f"vt_mix {stage}: {cells} cells, LVT {share['LVT']:.1f}%, RVT {share['RVT']:.1f}%, SLVT {share['SLVT']:.1f}%")
    if share["SLVT"] > args.max_slvt:
        print(f"vt_mix: FAIL SLVT {share['SLVT']:.1f}% is over {args.max_slvt:.0f}%")
        return 1
    if share["RVT"] < args.min_rvt:
        print(f"vt_mix: FAIL RVT {share['RVT']:.1f}% is under {args.min_rvt:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
