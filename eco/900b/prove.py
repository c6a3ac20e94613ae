#!/usr/bin/env python3
# Stepping B registers proved on a layout netlist

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Logic, Netlist, cell_models, equivalent, write_blif  # noqa: E402


def log(message):
    print(f"prove: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist written from a layout")
    parser.add_argument("--reference", required=True, help="synthesized netlist that it must match")
    parser.add_argument("--patch", required=True, help="derived patch, which names the registers")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    registers = [entry["register"] for entry in json.loads(Path(args.patch).read_text())["registers"]]

    # Read both netlists
    # Scan flops count by their D pin, which is the functional input with scan enable low.
    models = cell_models(args.liberty)
    layout = Logic(Netlist(args.netlist), models)
    reference = Logic(Netlist(args.reference), models)
    points = [f"r:{register}" for register in registers]
    for point in points:
        if point not in layout.points or point not in reference.points:
            sys.exit(f"prove: {point} is missing from a netlist")

    # Prove the registers' next state equal, with register outputs and ports as free inputs
    leaves = sorted(set(layout.leaves) | set(reference.leaves))
    write_blif(work / "layout.blif", layout, leaves, {point: layout.points[point] for point in points})
    write_blif(work / "reference.blif", reference, leaves, {point: reference.points[point] for point in points})
    proved = equivalent(work / "layout.blif", work / "reference.blif", work / "cec.log")
    verdict = "PASS" if proved else "FAIL"
    lines = [f"netlist {args.netlist}", f"reference {args.reference}",
             f"registers {' '.join(registers)}", f"result {verdict}"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    log(f"{verdict}: next state of {len(points)} registers in {args.netlist} "
        f"{'equals' if proved else 'differs from'} {args.reference}")
    if not proved:
        sys.exit(1)


if __name__ == "__main__":
    main()
