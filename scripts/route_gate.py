#!/usr/bin/env python3
"""Routing gate of the 900 MHz grade."""
import argparse
import re
import sys
from pathlib import Path


def fail(text):
    print(f"route gate: FAIL {text}")
    sys.exit(1)


# Read the last congestion table of global routing
def read_overflow(log):
    text = log.read_text(errors="replace")
    tables = text.split("[INFO GRT-0096] Final congestion report:")
    if len(tables) < 2:
        fail(f"{log}: no congestion report (GRT-0096)")
    match = re.search(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$",
                      tables[-1], re.MULTILINE)
    if not match:
        fail(f"{log}: no Total row in the last congestion report")
    return int(match.group(6)), float(match.group(3))


# Read the worst setup slack on the fitted estimate
def read_slack(summary):
    for line in summary.read_text(errors="replace").splitlines():
        match = re.fullmatch(r"wns_ps (\S+) tns_ps (\S+)", line.strip())
        if match:
            try:
                return float(match.group(1)), float(match.group(2))
            except ValueError:
                fail(f"{summary}: unreadable slack line: {line}")
    fail(f"{summary}: no wns_ps line")


def main():
    parser = argparse.ArgumentParser(description="Pass a global route with no overflow and setup met")
    parser.add_argument("log", type=Path, help="log of the global-route stage")
    parser.add_argument("summary", type=Path, help="path summary on the global-route database")
    parser.add_argument("--min-wns", type=float, default=0.0, help="least worst setup slack in ps")
    args = parser.parse_args()
    for path in (args.log, args.summary):
        if not path.is_file():
            fail(f"{path} does not exist")

    # Judge overflow, then setup slack
    overflow, usage = read_overflow(args.log)
    wns, tns = read_slack(args.summary)
    print(f"route gate: overflow {overflow}, usage {usage:.2f}%")
    print(f"route gate: setup WNS {wns:+.1f} ps, TNS {tns:.1f} ps on the fitted global-route estimate")
    failures = []
    if overflow > 0:
        failures.append(f"{overflow} overflow")
    if wns < args.min_wns:
        failures.append(f"setup WNS {wns:+.1f} ps below {args.min_wns:+.1f} ps")
    if failures:
        fail("; ".join(failures) + ", so detailed routing does not start")
    print("route gate: PASS")


if __name__ == "__main__":
    main()
