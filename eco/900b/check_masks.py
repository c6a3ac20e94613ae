# Stepping B masks against the grade's

import argparse
import re
import sys

import klayout.db as kdb


def log(message):
    print(f"masks: {message}", flush=True)


def layer_map(lyt):
    """GDS layer and datatype of each layer name in the kit's KLayout technology."""
    text = open(lyt).read()
    match = re.search(r"<layer-map>layer_map\(([^)]+)\)</layer-map>", text)
    if not match:
        sys.exit(f"masks: no layer map in {lyt}")
    result = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", match.group(1)):
        result[name] = (int(layer), int(datatype))
    return result


def read_layout(path):
    """A GDS file, or a shape list of lines 'layer/datatype x1 y1 x2 y2' in um for a test case."""
    layout = kdb.Layout()
    if not path.endswith(".txt"):
        layout.read(path)
        return layout
    layout.dbu = 0.001
    cell = layout.create_cell("case")
    for line in open(path):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        layer, datatype = (int(value) for value in fields[0].split("/"))
        box = kdb.DBox(*(float(value) for value in fields[1:5]))
        cell.shapes(layout.layer(layer, datatype)).insert(box)
    return layout


def region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(cell.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS of the grade")
    parser.add_argument("--final", required=True, help="GDS of the stepping")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--held", nargs="+", required=True, help="layer names that must not change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    names = layer_map(args.lyt)

    # Read both layouts
    layouts = []
    for path in (args.start, args.final):
        layout = read_layout(path)
        layouts.append((layout, layout.top_cell()))
        log(f"read {path}: top cell {layout.top_cell().name}")
    if layouts[0][1].name != layouts[1][1].name:
        sys.exit("masks: the top cells differ")

    # Compare every layer, held ones by XOR of their flat shapes
    # Pin and label datatypes of a held layer are held too.
    held = {name for name in names if name.split(".")[0] in args.held}
    missing = [name for name in args.held if name not in names]
    if missing:
        sys.exit(f"masks: no layer {' '.join(missing)} in {args.lyt}")
    lines = []
    failures = 0
    for name, (layer, datatype) in sorted(names.items(), key=lambda item: item[1]):
        first = region(layouts[0][0], layouts[0][1], layer, datatype)
        second = region(layouts[1][0], layouts[1][1], layer, datatype)
        difference = first ^ second
        area = difference.area() * layouts[0][0].dbu ** 2 if not difference.is_empty() else 0.0
        status = "held" if name in held else "free"
        verdict = "changed" if not difference.is_empty() else "same"
        if name in held and not difference.is_empty():
            failures += 1
            verdict = "FAIL changed"
        line = (f"{name} {layer}/{datatype} {status}: {first.count()} and {second.count()} shapes, "
                f"{verdict}" + (f", {difference.count()} differing polygons, {area:.4f} um2" if area else ""))
        lines.append(line)
        log(line)
    lines.append("result " + ("FAIL" if failures else "PASS"))
    open(args.report, "w").write("\n".join(lines) + "\n")
    if failures:
        sys.exit(f"masks: {failures} held layers changed")
    log(f"PASS: {', '.join(sorted(args.held))} unchanged")


if __name__ == "__main__":
    main()
