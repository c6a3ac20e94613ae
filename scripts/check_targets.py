# Area and threshold-voltage targets

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

UTILIZATION_TARGET = 47.0
# The outline is fixed from the first synthesis, so the tree and hold repair must still fit.
# The same band holds at every stage.
UTILIZATION_TOLERANCE = 2.0
SLVT_LIMIT = 35.0
HOLD_AREA_LIMIT = 8.0
# The resizer names its hold buffers hold<N>
HOLD_NAMES = r"^hold\d*"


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


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def survey(block):
    """Sort every instance into macros, taps and standard cells."""
    dbu = block.getDbUnitsPerMicron()
    groups = {"macro": [], "tap": [], "cell": [], "physical": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            groups["macro"].append(inst)
        elif master.getType() == "CORE_WELLTAP":
            groups["tap"].append(inst)
        elif any(mterm.getSigType() == "SIGNAL" for mterm in master.getMTerms()):
            groups["cell"].append(inst)
        else:
            groups["physical"].append(inst)
    totals = {key: sum(area(inst.getMaster(), dbu) for inst in insts) for key, insts in groups.items()}
    print(f"  {len(groups['cell'])} standard cells ({totals['cell']:.1f} um2), {len(groups['tap'])} taps "
          f"({totals['tap']:.1f} um2), {len(groups['macro'])} macros ({totals['macro']:.1f} um2), "
          f"{len(groups['physical'])} fill and decap cells left out", flush=True)
    return groups, totals


def check_utilization(report, block, totals, tolerance):
    print("utilization", flush=True)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        raise RuntimeError("the database has no core area")
    percent = 100.0 * (totals["cell"] + totals["tap"] + totals["macro"]) / core_area
    report.check("utilization", abs(percent - UTILIZATION_TARGET) <= tolerance,
                 f"{percent:.2f}% of the {core_area:.1f} um2 core (cells, taps and macros), "
                 f"target {UTILIZATION_TARGET:.0f} +- {tolerance:g} points")


def check_slvt(report, cells, dbu):
    print("threshold voltage mix", flush=True)
    if not cells:
        raise RuntimeError("the database has no standard cells")
    flavours = Counter()
    flavour_area = Counter()
    for inst in cells:
        master = inst.getMaster()
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master.getName())
        flavour = match.group(1) if match else "other"
        flavours[flavour] += 1
        flavour_area[flavour] += area(master, dbu)
    total_area = sum(flavour_area.values())
    for flavour, count in sorted(flavours.items()):
        print(f"  {flavour:5s} {count:6d} cells {100.0 * count / len(cells):5.1f}%, "
              f"{flavour_area[flavour]:8.1f} um2 {100.0 * flavour_area[flavour] / total_area:5.1f}%", flush=True)
    if flavours["other"]:
        names = sorted({inst.getMaster().getName() for inst in cells
                        if not re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", inst.getMaster().getName())})
        raise RuntimeError(f"{flavours['other']} cells of unknown flavour, such as {names[0]}")
    share = 100.0 * flavours["SL"] / len(cells)
    report.check("SLVT share", share <= SLVT_LIMIT,
                 f"{flavours['SL']} of {len(cells)} standard cells are SLVT, {share:.2f}%, limit {SLVT_LIMIT:.0f}%")


def check_hold_buffers(report, cells, cell_area, dbu, pattern):
    print("hold buffers", flush=True)
    hold = [inst for inst in cells if re.search(pattern, inst.getName())]
    masters = Counter(inst.getMaster().getName() for inst in hold)
    for name, count in masters.most_common():
        print(f"  {count:6d} {name}", flush=True)

    # Name matches must be repeaters, or the pattern is catching other logic
    strays = []
    for inst in hold:
        directions = Counter(mterm.getIoType() for mterm in inst.getMaster().getMTerms()
                             if mterm.getSigType() == "SIGNAL")
        if directions != Counter({"INPUT": 1, "OUTPUT": 1}):
            strays.append(inst.getName())
    if strays:
        raise RuntimeError(f"{len(strays)} cells named like hold buffers are no buffers, such as {strays[0]}")

    hold_area = sum(area(inst.getMaster(), dbu) for inst in hold)
    share = 100.0 * hold_area / cell_area
    report.check("hold-buffer area", share < HOLD_AREA_LIMIT,
                 f"{len(hold)} cells named /{pattern}/, {hold_area:.1f} of {cell_area:.1f} um2 standard-cell area, "
                 f"{share:.2f}%, limit {HOLD_AREA_LIMIT:.0f}%")


def main():
    parser = argparse.ArgumentParser(description="Hold a Lugger-IQ layout database to the utilization, SLVT and hold-buffer targets.")
    parser.add_argument("odb", type=Path, help="placed, clock-tree, routed or final database")
    parser.add_argument("--tolerance", type=float, default=UTILIZATION_TOLERANCE,
                        help="utilization band either side of the target, in points")
    parser.add_argument("--hold-pattern", default=HOLD_NAMES, help="regular expression for the names of hold buffers")
    args = parser.parse_args()

    report = Report()
    try:
        print(f"reading {args.odb}", flush=True)
        if not args.odb.is_file():
            raise RuntimeError(f"{args.odb} does not exist")
        import odb
        database = odb.dbDatabase.create()
        odb.read_db(database, str(args.odb))
        chip = database.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError(f"{args.odb} holds no block")
        block = chip.getBlock()
        dbu = block.getDbUnitsPerMicron()
        groups, totals = survey(block)
        check_utilization(report, block, totals, args.tolerance)
        check_slvt(report, groups["cell"], dbu)
        check_hold_buffers(report, groups["cell"], totals["cell"], dbu, args.hold_pattern)
    except Exception as error:
        report.check("run", False, f"the check could not finish: {error}")

    print(f"target check: {report.passed} passed, {len(report.failed)} failed"
          + (f" ({', '.join(report.failed)})" if report.failed else ""), flush=True)
    sys.exit(1 if report.failed else 0)


main()
