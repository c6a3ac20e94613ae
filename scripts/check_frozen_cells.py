# Production ECO cell freeze

import argparse
import filecmp
import re
import sys
from pathlib import Path

ALLOWANCE_PERCENT = 3.0
# Flops and latches. Clock gates belong to the clock tree, which the sign-off configuration
# freezes with its cells and places.
REGISTER_MASTERS = r"^(DFF|SDF|DHL|DLL)"
LISTED = 10


class Report:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)


class Cell:
    def __init__(self, inst):
        master = inst.getMaster()
        self.master = master.getName()
        self.kind = master.getType()
        self.macro = master.isBlock()
        self.place = (*inst.getLocation(), inst.getOrient())


def read(path, odb):
    """The block of a database, and its cells without fill."""
    print(f"reading {path}", flush=True)
    if not path.is_file():
        raise RuntimeError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    block = chip.getBlock()
    cells = {inst.getName(): Cell(inst) for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER"}
    if not cells:
        raise RuntimeError(f"{path} holds no cells")
    fill = sum(1 for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER")
    print(f"  block {block.getName()}: {len(cells)} cells, {fill} fill cells left out", flush=True)
    return database, block, cells


def where(place, dbu):
    x, y, orientation = place
    return f"({x / dbu:.3f}, {y / dbu:.3f}) {orientation}"


def check_held(report, name, base, prod, chosen, dbu):
    """Each chosen base cell keeps its name, master and place."""
    print(name, flush=True)
    held = sorted(cell for cell, one in base.items() if chosen(one))
    if not held:
        raise RuntimeError(f"the base database has no {name}")
    misses = []
    for cell in held:
        was, now = base[cell], prod.get(cell)
        if now is None:
            misses.append(f"{cell} removed")
        elif now.master != was.master:
            misses.append(f"{cell} was {was.master}, is {now.master}")
        elif now.place != was.place:
            misses.append(f"{cell} was at {where(was.place, dbu)}, is at {where(now.place, dbu)}")
    added = [f"{cell} added ({prod[cell].master})" for cell in sorted(prod.keys() - base.keys()) if chosen(prod[cell])]
    for miss in (misses + added)[:LISTED]:
        print(f"  {miss}", flush=True)
    if len(misses + added) > LISTED:
        print(f"  and {len(misses + added) - LISTED} more", flush=True)
    report.check(name, not misses and not added,
                 f"{len(held) - len(misses)} of {len(held)} base {name} keep their master and place, "
                 f"{len(misses)} changed or removed, {len(added)} added")


def check_allowance(report, base, prod, dbu):
    """Cells added, removed, resized or moved, against the share of the base's cells and macros."""
    print("instances changed", flush=True)
    counted = sum(1 for one in base.values() if one.kind != "CORE_WELLTAP")
    if counted == 0:
        raise RuntimeError("the base database has no cells but taps and fill")
    added = sorted(prod.keys() - base.keys())
    removed = sorted(base.keys() - prod.keys())
    kept = base.keys() & prod.keys()
    resized = sorted(cell for cell in kept if prod[cell].master != base[cell].master)
    moved = sorted(cell for cell in kept if prod[cell].place != base[cell].place)
    changed = len(added) + len(removed) + len(set(resized) | set(moved))
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        example = f", such as {names[0]}" if names else ""
        print(f"  {len(names):6d} {label}{example}", flush=True)
    masters = {}
    for cell in added:
        masters[prod[cell].master] = masters.get(prod[cell].master, 0) + 1
    for master, count in sorted(masters.items(), key=lambda item: -item[1])[:LISTED]:
        print(f"  {count:6d} added {master}", flush=True)
    allowance = ALLOWANCE_PERCENT / 100.0 * counted
    report.check("instance allowance", changed <= allowance,
                 f"{changed} cells added, removed, resized or moved, {100.0 * changed / counted:.2f}% of the base's "
                 f"{counted} cells and macros (taps and fill left out), limit {ALLOWANCE_PERCENT:g}% ({int(allowance)})")


def main():
    parser = argparse.ArgumentParser(description="Hold the Lugger-IQ production database's registers and macros to "
                                     "the routed base database, and count its changed cells.")
    parser.add_argument("base", type=Path, help="routed base database")
    parser.add_argument("prod", type=Path, help="production database")
    args = parser.parse_args()

    report = Report()
    try:
        import odb
        if args.base.resolve() == args.prod.resolve() or (
                args.base.is_file() and args.prod.is_file() and filecmp.cmp(args.base, args.prod, shallow=False)):
            raise RuntimeError("the production database is the base database itself")
        base_database, base_block, base = read(args.base, odb)
        prod_database, prod_block, prod = read(args.prod, odb)
        dbu = base_block.getDbUnitsPerMicron()
        if prod_block.getDbUnitsPerMicron() != dbu:
            raise RuntimeError("the two databases have different units")
        check_held(report, "registers", base, prod, lambda one: re.search(REGISTER_MASTERS, one.master), dbu)
        check_held(report, "macros", base, prod, lambda one: one.macro, dbu)
        check_allowance(report, base, prod, dbu)
    except Exception as error:
        report.check("run", False, f"the check could not finish: {error}")

    verdict = "FAIL" if report.failed else "PASS"
    print(f"{verdict} frozen cell check: {report.passed} passed, {len(report.failed)} failed"
          + (f" ({', '.join(report.failed)})" if report.failed else ""), flush=True)
    sys.exit(1 if report.failed else 0)


main()
