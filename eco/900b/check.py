# Stepping B database against its start

import argparse
import json
import sys
import tempfile
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import wires  # noqa: E402


def log(message):
    print(f"check: {message}", flush=True)


def read(path, work):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    def_path = Path(work) / (Path(path).stem + ".def")
    odb.write_def(block, str(def_path))
    return db, block, def_path


def special_entries(def_path):
    text = Path(def_path).read_text()
    return {entry.split(None, 2)[1]: entry for entry in wires.section(text, "SPECIALNETS")}


def upper_shapes(block, vias, net, top_level):
    """Shapes of a net above the top routing layer, cut layers included."""
    tech = block.getDataBase().getTech()
    result = set()
    for piece in wires.elements(block, vias, net):
        for rect in piece["rects"]:
            layer = tech.findLayer(rect[0])
            if layer.getType() == "ROUTING":
                above = layer.getRoutingLevel() > top_level
            else:
                above = layer.getLowerLayer().getRoutingLevel() >= top_level
            if above:
                result.add(rect)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changed", required=True, help="plan with the nets that may change")
    parser.add_argument("--top", default="M4", help="highest layer that may change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    plan = json.loads(Path(args.changed).read_text())
    allowed = set(plan["full"]) | set(plan["branch"]) | set(plan.get("pruned", []))
    failures = []
    lines = []

    with tempfile.TemporaryDirectory() as work:
        start_db, start, start_def = read(args.start, make(work, "start"))
        final_db, final, final_def = read(args.final, make(work, "final"))
        start_vias, final_vias = wires.Vias(start), wires.Vias(final)
        top_level = start_db.getTech().findLayer(args.top).getRoutingLevel()

        # Cells: none added, removed, moved or resized
        cells = {}
        for inst in start.getInsts():
            cells[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
        final_cells = {}
        for inst in final.getInsts():
            final_cells[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
        for name in sorted(set(cells) | set(final_cells)):
            if cells.get(name) != final_cells.get(name):
                failures.append(f"cell {name}: {cells.get(name)} became {final_cells.get(name)}")
        log(f"cells compared: {len(cells)} in the start, {len(final_cells)} in the final database")

        # Special nets: unchanged
        if special_entries(start_def) != special_entries(final_def):
            failures.append("special nets differ")
        log("special nets compared")

        # Regular nets: held exactly, or changed only below the top layer
        start_nets = wires.read_nets(start_def)
        final_nets = wires.read_nets(final_def)
        changed = []
        for name in sorted(set(start_nets) | set(final_nets)):
            first, second = start_nets.get(name), final_nets.get(name)
            if first is not None and second is not None and first["text"] == second["text"]:
                continue
            changed.append(name)
            if name not in allowed:
                failures.append(f"net {name} changed and is not in the patch")
                continue
            before = upper_shapes(start, start_vias, first, top_level) if first else set()
            after = upper_shapes(final, final_vias, second, top_level) if second else set()
            if before != after:
                failures.append(f"net {name}: {len(before - after)} shapes above {args.top} removed, "
                                f"{len(after - before)} added")
            pins_before = sorted(first["pins"]) if first else []
            pins_after = sorted(second["pins"]) if second else []
            gained = sorted(set(pins_after) - set(pins_before))
            lost = sorted(set(pins_before) - set(pins_after))
            lines.append(f"{name}: {len(first['paths']) if first else 0} paths before, "
                         f"{len(second['paths']) if second else 0} after, {len(before)} shapes above {args.top} kept; "
                         f"pins gained {' '.join('/'.join(pin) for pin in gained) or 'none'}, "
                         f"lost {' '.join('/'.join(pin) for pin in lost) or 'none'}")
        log(f"nets compared: {len(start_nets)} in the start, {len(final_nets)} in the final database, "
            f"{len(changed)} changed")

    # Report
    for line in lines:
        log(line)
    for failure in failures:
        log(f"FAIL {failure}")
    report = [f"start {args.start}", f"final {args.final}", f"changed nets {len(changed)}"] + lines
    report += [f"FAIL {failure}" for failure in failures]
    report.append("result " + ("FAIL" if failures else "PASS"))
    Path(args.report).write_text("\n".join(report) + "\n")
    if failures:
        sys.exit(f"check: {len(failures)} failures")
    log(f"PASS: no cell changed, {len(changed)} nets changed, all in the patch and none above {args.top}")


def make(work, name):
    path = Path(work) / name
    path.mkdir()
    return path


if __name__ == "__main__":
    main()
