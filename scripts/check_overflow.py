#!/usr/bin/env python3
import re
import sys

TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def main():
    if len(sys.argv) != 2:
        print("usage: check_overflow.py GLOBAL_ROUTE_LOG")
        return 1
    try:
        lines = open(sys.argv[1], errors="replace").read().splitlines()
    except OSError as error:
        print(f"check_overflow: FAIL {error}")
        return 1

    # The last congestion report is the one after the final iteration.
    if not any("GRT-0096" in line for line in lines):
        print(f"check_overflow: FAIL no final congestion report in {sys.argv[1]}")
        return 1
    start = max(number for number, line in enumerate(lines) if "GRT-0096" in line)
    for line in lines[start:]:
        match = TOTAL.match(line.strip())
        if match:
            overflow = int(match.group(3))
            if overflow:
                print(f"check_overflow: FAIL {overflow} global-route overflows, not routed in detail")
                return 1
            print("check_overflow: PASS no global-route overflow")
            return 0
    print(f"check_overflow: FAIL the final congestion report in {sys.argv[1]} has no Total line")
    return 1


if __name__ == "__main__":
    sys.exit(main())
