# Stepping B route of the changed nets in a scratch database

import argparse
import json
import re
import sys
import time
from pathlib import Path

import odb
import openroad

sys.path.insert(0, str(Path(__file__).resolve().parent))
import wires  # noqa: E402

BRANCH_SUFFIX = "__eco_branch"
TAP_SUFFIX = "__eco_tap"
# Shortest free part of a kept segment that a branch may start from, in database units
TAP_LENGTH = 150


def log(message):
    print(f"route: {message}", flush=True)


def tcl(design, command):
    """Run an OpenROAD command and stop on its error."""
    design.evalTclString(f"set ::eco_failed [catch {{{command}}} ::eco_message]")
    if design.evalTclString("set ::eco_failed") != "0":
        sys.exit(f"route: {command.split()[0]} failed: {design.evalTclString('set ::eco_message')}")


def routing_levels(tech, bottom, top):
    low = tech.findLayer(bottom).getRoutingLevel()
    high = tech.findLayer(top).getRoutingLevel()
    return low, high


def free_span(tech, piece, others):
    """The longest part of a segment clear of the net's other shapes on its layer by their spacing.

    Returns the pin rectangle and the rectangles of the segment left on either side of it.
    """
    layer_name, x1, y1, x2, y2 = piece["rects"][0]
    layer = tech.findLayer(layer_name)
    spacing = layer.getSpacing()
    horizontal = x2 - x1 >= y2 - y1
    low, high = (x1, x2) if horizontal else (y1, y2)
    blocked = []
    for other in others:
        if other is piece:
            continue
        for rect in other["rects"]:
            if rect[0] != layer_name:
                continue
            across = (rect[2] - spacing < y2 and y1 < rect[4] + spacing) if horizontal else \
                (rect[1] - spacing < x2 and x1 < rect[3] + spacing)
            if across:
                blocked.append((rect[1] - spacing, rect[3] + spacing) if horizontal else
                               (rect[2] - spacing, rect[4] + spacing))
    spans = [(low, high)]
    for first, last in blocked:
        following = []
        for start, end in spans:
            if last <= start or first >= end:
                following.append((start, end))
                continue
            if first > start:
                following.append((start, first))
            if last < end:
                following.append((last, end))
        spans = following
    if not spans:
        return None
    start, end = max(spans, key=lambda span: span[1] - span[0])
    if horizontal:
        pin = (layer_name, start, y1, end, y2)
        ends = [(layer_name, x1, y1, start, y2), (layer_name, end, y1, x2, y2)]
    else:
        pin = (layer_name, x1, start, x2, end)
        ends = [(layer_name, x1, y1, x2, start), (layer_name, x1, end, x2, y2)]
    ends = [rect for rect in ends if rect[3] > rect[1] and rect[4] > rect[2]]
    return pin, ends, end - start


def tap_pieces(block, vias, net, new_pins, bottom, top):
    """Kept segments of a net that a branch may start from, nearest the new pins first.

    Each comes with its pin, the free middle of the segment, and the ends left held.
    """
    tech = block.getDataBase().getTech()
    low, high = routing_levels(tech, bottom, top)
    centres = []
    for iterm in new_pins:
        box = iterm.getBBox()
        centres.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    pieces = wires.elements(block, vias, net)
    candidates = []
    for piece in pieces:
        if piece["kind"] != "segment":
            continue
        layer = tech.findLayer(piece["rects"][0][0])
        if not low <= layer.getRoutingLevel() <= high:
            continue
        span = free_span(tech, piece, pieces)
        if span is None or span[2] < TAP_LENGTH:
            continue
        _, x1, y1, x2, y2 = span[0]
        distance = min(max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2) for x, y in centres)
        candidates.append((distance, piece, span))
    candidates.sort(key=lambda item: item[0])
    return [(piece, span) for _, piece, span in candidates]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="patched design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="nets to route, by mode")
    parser.add_argument("--out", required=True, help="DEF of the scratch database after routing")
    parser.add_argument("--drc", required=True)
    parser.add_argument("--summary", required=True, help="JSON of the route's violations")
    parser.add_argument("--bottom", default="M2")
    parser.add_argument("--top", default="M4")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--iterations", type=int, default=64)
    args = parser.parse_args()
    started = time.time()
    plan = json.loads(Path(args.plan).read_text())

    # Read the patched design from DEF
    tech = openroad.Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    vias = wires.Vias(block)
    nets = wires.read_nets(args.def_file)
    log(f"read {args.def_file}: {len(nets)} nets with entries")

    # Split branch nets from their kept wiring
    # The kept wiring stays as fixed shapes, and a branch net joins the new pins to a pin of the
    # net's own name laid on the nearest kept segment between the routing layers.
    route_nets = set(plan["full"])
    taps = {}
    for name, pins in plan["branch"].items():
        net_object = block.findNet(name)
        branch = odb.dbNet_create(block, name + BRANCH_SUFFIX)
        new_pins = []
        for instance, pin in pins:
            iterm = block.findInst(instance).findITerm(pin)
            iterm.disconnect()
            iterm.connect(branch)
            new_pins.append(iterm)
        pieces = tap_pieces(block, vias, nets[name], new_pins, args.bottom, args.top)
        if not pieces:
            sys.exit(f"route: {name} has no kept segment from {args.bottom} to {args.top} for a branch")
        tap, (pin_rect, ends, _) = pieces[0]
        layer, x1, y1, x2, y2 = pin_rect
        bterm = odb.dbBTerm_create(branch, name + TAP_SUFFIX)
        bterm.setIoType("INOUT")
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, block.getDataBase().getTech().findLayer(layer), x1, y1, x2, y2)
        bpin.setPlacementStatus("FIRM")
        taps[name] = (tap, ends)
        route_nets.add(branch.getName())
        log(f"branch of {name}: {len(new_pins)} new pins, tap on {layer} ({x1} {y1}) ({x2} {y2})")

    # Hold every other net as fixed shapes
    held = 0
    for net_object in block.getNets():
        name = net_object.getName()
        if name in route_nets or net_object.isSpecial():
            continue
        entry = nets.get(name)
        if entry and entry["paths"]:
            swire = wires.special_shapes(odb, block, vias, net_object, entry)
            if name in taps:
                strip_tap(block, swire, *taps[name])
        if net_object.getWire() is not None:
            odb.dbWire_destroy(net_object.getWire())
        net_object.setSpecial()
        held += 1
    for name in plan["full"]:
        net_object = block.findNet(name)
        if net_object.getWire() is not None:
            odb.dbWire_destroy(net_object.getWire())
    log(f"held {held} nets as fixed shapes; routing {len(route_nets)} nets on {args.bottom} to {args.top}")

    # Route on the allowed layers alone
    tcl(design, f"set_thread_count {args.threads}")
    tcl(design, f"set_routing_layers -signal {args.bottom}-{args.top} -clock {args.bottom}-{args.top}")
    tcl(design, "global_route -verbose")
    tcl(design, f"detailed_route -output_drc {args.drc} -droute_end_iter {args.iterations} -verbose 1")
    tcl(design, "set ::eco_antennas [check_antennas]")
    antennas = int(design.evalTclString("set ::eco_antennas") or 0)
    design.writeDef(args.out)

    # Count the router's violations
    # A branch touching its own net's held wiring is one net in the final database, so such
    # violations are counted apart.
    violations = read_violations(args.drc)
    own = [item for item in violations if own_net(item["sources"])]
    blocked, neighbours = blockers(block, vias, nets, route_nets,
                                   [item for item in violations if item not in own], args.top)
    summary = {"violations": len(violations) - len(own), "own_net": len(own), "antenna_nets": antennas,
               "items": violations, "nets": sorted(route_nets), "blocked_spares": blocked,
               "held_neighbours": neighbours, "layers": f"{args.bottom} to {args.top}",
               "seconds": round(time.time() - started)}
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    for item in violations:
        log(f"violation {item['type']} on {item['layer']} at {item['box']}: {' '.join(item['sources'])}"
            + (" (one net in the final database)" if item in own else ""))
    log(f"{summary['violations']} violations, {len(own)} more between a branch and its own net; "
        f"{antennas} nets break the antenna rule")
    log(f"wrote {args.out} in {summary['seconds']} s")


def blockers(block, vias, nets, route_nets, violations, top):
    """Spare gates at the violations, and the held nets in them with whether they stay below top.

    These are what a further attempt can change: another spare gate, or a held net routed again.
    """
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(top).getRoutingLevel()
    dbu = block.getDbUnitsPerMicron()
    margin = dbu // 5
    spares = [inst for inst in block.getInsts()
              if re.fullmatch(r"spare_\d+_\w+", inst.getName()) and any(
                  iterm.getNet() is not None and iterm.getNet().getName() in route_nets
                  for iterm in inst.getITerms())]
    blocked = set()
    neighbours = {}
    for item in violations:
        x1, y1, x2, y2 = (round(float(value) * dbu) for value in re.findall(r"-?[\d.]+", item["box"])[:4])
        for inst in spares:
            box = inst.getBBox()
            if box.xMin() <= x2 + margin and x1 - margin <= box.xMax() and \
                    box.yMin() <= y2 + margin and y1 - margin <= box.yMax():
                blocked.add(inst.getName())
        for source in item["sources"]:
            entry = nets.get(source)
            if source in route_nets or entry is None:
                continue
            levels = [tech.findLayer(rect[0]).getRoutingLevel() if tech.findLayer(rect[0]).getType() == "ROUTING"
                      else tech.findLayer(rect[0]).getLowerLayer().getRoutingLevel() + 1
                      for piece in wires.elements(block, vias, entry) for rect in piece["rects"]]
            neighbours[source] = bool(levels) and max(levels) <= top_level
    return sorted(blocked), neighbours


def read_violations(path):
    items = []
    text = Path(path).read_text() if Path(path).exists() else ""
    for match in re.finditer(r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = (.*) on Layer (\S+)", text):
        sources = [source.split(":", 1)[1] for source in match.group(2).split() if ":" in source]
        items.append({"type": match.group(1).strip(), "sources": sources, "box": match.group(3).strip(),
                      "layer": match.group(4)})
    return items


def own_net(sources):
    names = {name[:-len(BRANCH_SUFFIX)] if name.endswith(BRANCH_SUFFIX) else name for name in sources}
    return len(names) == 1 and any(name.endswith(BRANCH_SUFFIX) for name in sources)


def strip_tap(block, swire, tap, ends):
    """Leave only the ends of the tap segment held, since the branch's pin stands between them."""
    layer, x1, y1, x2, y2 = tap["rects"][0]
    tech = block.getDataBase().getTech()
    for box in swire.getWires():
        if box.isVia():
            continue
        if (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) == (layer, x1, y1, x2, y2):
            odb.dbSBox_destroy(box)
            for end in ends:
                odb.dbSBox_create(swire, tech.findLayer(end[0]), end[1], end[2], end[3], end[4], "STRIPE",
                                  getattr(odb.dbSBox, wires.direction(*end[1:])))
            return
    sys.exit(f"route: the tap segment of {swire.getNet().getName()} is not among its shapes")


if __name__ == "__main__":
    main()
