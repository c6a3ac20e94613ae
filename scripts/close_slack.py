#!/usr/bin/env python3
"""Closed extraction's slack"""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        print("close slack: usage: scripts/close_slack.py REPORT_LOG")
        return 2
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"close slack: FAIL {path} does not exist")
        return 2
    found = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"worst slack (max|min) (\S+)", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"max", "min"}:
        print(f"close slack: FAIL {path} gives no worst setup and hold slack")
        return 2
    print(f"close slack: setup {found['max']:+.2f} ps, hold {found['min']:+.2f} ps on the closed extraction")
    return 0 if found["max"] >= 0 and found["min"] >= 0 else 1


if __name__ == "__main__":
    sys.exit(main())
