#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reports.py : placement report gate for CI
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path


def read_report(path, faults):
    if not path.is_file():
        faults.append(f"{path}: report missing")
        return ""
    return path.read_text()


def count_field(text, label, path, faults):
    match = re.search(rf"^{label} (\d+)$", text, re.MULTILINE)
    if not match:
        faults.append(f"{path}: no '{label}' line")
        return 0
    return int(match.group(1))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_reports.py BUILD_DIR")
    reports = Path(sys.argv[1]) / "reports"
    faults = []

    # Constraints that match nothing
    path = reports / "place_sdc.rpt"
    for line in read_report(path, faults).splitlines():
        if re.search(r"not found|no valid objects|\[ERROR", line):
            faults.append(f"{path}: {line.strip()}")

    # Unconstrained endpoints, missing delays, unclocked registers
    path = reports / "place_constraints.rpt"
    text = read_report(path, faults)
    for line in text.splitlines():
        if line.startswith("Warning") or line.startswith("Error"):
            faults.append(f"{path}: {line.strip()}")

    # Supplies and macros
    path = reports / "place_physical.rpt"
    text = read_report(path, faults)
    for label in ("unconnected supply pins", "illegal macros"):
        count = count_field(text, label, path, faults)
        if count:
            faults.append(f"{path}: {label} {count}")
    for line in text.splitlines():
        if line.startswith("fault:"):
            faults.append(f"{path}: {line.strip()}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_reports: {len(faults)} faults")
        sys.exit(1)
    print("check_reports: constraints, supplies and macros clean")


if __name__ == "__main__":
    main()
