# Pin compatibility with release 1.0

import argparse
import sys

from lef_pins import PinError, compare, parse_lef, read_table


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract LEF with the pin table of release 1.0.")
    parser.add_argument("lef", help="abstract LEF to check")
    parser.add_argument("table", help="pin table of release 1.0")
    arguments = parser.parse_args()

    # Read the table
    print(f"check pins: reading table {arguments.table}", flush=True)
    try:
        expected = read_table(arguments.table)
    except (OSError, PinError) as error:
        print(f"check pins: FAIL, {arguments.table}: {error}")
        return 1
    print(f"check pins: release 1.0 has {len(expected.pins)} pins and {expected.shape_count()} shapes", flush=True)

    # Read the abstract
    print(f"check pins: reading LEF {arguments.lef}", flush=True)
    try:
        actual = parse_lef(arguments.lef)
    except (OSError, PinError) as error:
        print(f"check pins: FAIL, {arguments.lef}: {error}")
        return 1
    print(f"check pins: macro {actual.name} has {len(actual.pins)} pins and {actual.shape_count()} shapes", flush=True)
    if actual.skipped:
        print(f"check pins: skipped {actual.skipped} antenna statements")

    # Compare outline and pins
    print("check pins: comparing outline, pin names, directions, uses, layers and shapes", flush=True)
    mismatches = compare(expected, actual)
    for line in mismatches:
        print(line)
    if mismatches:
        print(f"check pins: FAIL, {len(mismatches)} mismatches")
        return 1
    print(f"check pins: PASS, {len(expected.pins)} pins and {expected.shape_count()} shapes match release 1.0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
