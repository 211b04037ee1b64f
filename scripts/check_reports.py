#!/usr/bin/env python3
import pathlib
import re
import sys

NOT_FOUND = re.compile(r"\[WARNING STA-\d+\].*('[^']+' not found|no valid objects)")
ERROR = re.compile(r"\[ERROR [A-Z]+-\d+\]")
SUPPLY_OK = re.compile(r"\[INFO PSM-0040\] All shapes on net (VDD|VSS) are connected")
SUPPLY_BAD = re.compile(r"\[(WARNING|ERROR) PSM-00(38|39|69)\]")
MACRO_BAD = re.compile(r"\[(WARNING|ERROR) (DPL|MPL|ODB)-\d+\].*(macro|overlap|outside|fixed)", re.IGNORECASE)


def section(text, title):
    """The lines under a capitalised title of a stage report, up to the next one."""
    lines = text.splitlines()
    if title not in lines:
        return None
    start = lines.index(title) + 1
    body = []
    for line in lines[start:]:
        if line.isupper() and line.strip():
            break
        body.append(line)
    return [line for line in body if line.strip()]


def main():
    build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/gse")
    failures = []
    report = build / "reports" / "3_place.rpt"
    if not report.exists():
        print(f"check_reports: FAIL {report} is missing")
        return 1
    check_setup = section(report.read_text(), "CHECK SETUP")
    if check_setup is None:
        failures.append(f"{report} has no CHECK SETUP section")
    else:
        for line in check_setup:
            failures.append(f"check_setup: {line.strip()}")

    logs = sorted((build / "logs").glob("*.log"))
    if not logs:
        failures.append(f"no logs in {build / 'logs'}")
    supplies = set()
    for log in logs:
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            where = f"{log.name}:{number}"
            if NOT_FOUND.search(line):
                failures.append(f"constraint matches nothing ({where}): {line.strip()}")
            elif SUPPLY_BAD.search(line):
                failures.append(f"unconnected supply ({where}): {line.strip()}")
            elif MACRO_BAD.search(line):
                failures.append(f"illegal macro ({where}): {line.strip()}")
            elif ERROR.search(line):
                failures.append(f"tool error ({where}): {line.strip()}")
            match = SUPPLY_OK.search(line)
            if match and log.name.startswith("3_place"):
                supplies.add(match.group(1))
    for net in ("VDD", "VSS"):
        if net not in supplies:
            failures.append(f"the placed database has no connectivity check that passed on {net}")

    for failure in failures:
        print(f"check_reports: FAIL {failure}")
    if failures:
        return 1
    print(f"check_reports: PASS ({len(logs)} logs, {report.name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
