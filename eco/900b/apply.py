# Stepping B patch on spare gates of the routed database

import argparse
import json
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import wires  # noqa: E402
from netlist import SPARE_FUNCTIONS, SPARE_TYPES, register_name  # noqa: E402

NET_PREFIX = "eco_b_"
CLUSTER_POOL = 8


def log(message):
    print(f"apply: {message}", flush=True)


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Design:
    def __init__(self, path, work):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.def_path = str(Path(work) / "start.def")
        odb.write_def(self.block, self.def_path)
        self.nets = wires.read_nets(self.def_path)
        self.vias = wires.Vias(self.block)
        self.registers = {}
        for inst in self.block.getInsts():
            name = inst.getName().replace("\\", "")
            if inst.findITerm("D") is not None and inst.findITerm("CLK") is not None:
                self.registers[register_name(name)] = inst

    def microns(self, point):
        return (point[0] / self.dbu, point[1] / self.dbu)

    def upper(self, net_name, top_level):
        """Whether a net has wiring above the top routing layer, cut layers included."""
        entry = self.nets.get(net_name)
        if not entry:
            return False
        for piece in wires.elements(self.block, self.vias, entry):
            for rect in piece["rects"]:
                layer = self.tech.findLayer(rect[0])
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level:
                    return True
                if layer.getType() == "CUT" and layer.getLowerLayer().getRoutingLevel() >= top_level:
                    return True
        return False


def equivalent_nets(design, net):
    """A net and the nets that buffers copy it to, each with its distance in buffers."""
    found = {net.getName(): 0}
    frontier = [net]
    depth = 0
    while frontier and depth < 4:
        depth += 1
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                master = iterm.getInst().getMaster()
                if not iterm.isInputSignal() or not re.match(r"(BUF|HB)\w*_ASAP7", master.getName()):
                    continue
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        name = output.getNet().getName()
                        if name not in found:
                            found[name] = depth
                            following.append(output.getNet())
        frontier = following
    return found


def spare_clusters(design, avoid=()):
    """Free spare gates by cluster: {cluster: {kind: instance}} and cluster centres."""
    clusters = {}
    for inst in design.block.getInsts():
        match = re.fullmatch(r"spare_(\d+)_(\w+)", inst.getName())
        if not match or match.group(2) not in SPARE_TYPES or inst.getName() in avoid:
            continue
        if inst.getMaster().getName() != SPARE_TYPES[match.group(2)]:
            continue
        tie = design.block.findNet(f"spare_{match.group(1)}_tie_lo")
        free = tie is not None and all(
            (iterm.getNet() == tie) if iterm.isInputSignal() else
            (iterm.getNet() is None) if iterm.isOutputSignal() else True
            for iterm in inst.getITerms())
        if free:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    centres = {}
    for number, gates in clusters.items():
        points = [inst.getLocation() for inst in gates.values()]
        centres[number] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    return clusters, centres


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def wirelength(nets, positions):
    total = 0
    for pins in nets.values():
        points = [positions[pin] if isinstance(pin, int) else pin for pin in pins]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        total += max(xs) - min(xs) + max(ys) - min(ys)
    return total


def place_gates(gates, anchors, clusters, centres):
    """Each gate's cluster and spare type, by local search on the patch's wirelength.

    anchors maps a patch net to the fixed points that it must reach.
    """
    slots = []
    for number, kinds in clusters.items():
        for kind, inst in kinds.items():
            slots.append((number, kind, inst))
    options = []
    for gate in gates:
        _, choices = SPARE_FUNCTIONS[gate["type"]]
        options.append([(index, slot) for index, slot in enumerate(slots)
                        if any(slot[1] == kind for kind, _ in choices)])
    nets = {}
    for number, gate in enumerate(gates):
        for pin, net in gate["pins"].items():
            nets.setdefault(net, []).append(number)
    net_pins = {net: members + anchors.get(net, []) for net, members in nets.items()}
    net_pins = {net: pins for net, pins in net_pins.items() if len(pins) > 1}

    # Greedy start: gates with fixed points first, nearest free slot
    taken = {}
    assignment = [None] * len(gates)
    order = sorted(range(len(gates)), key=lambda index: -sum(
        len(anchors.get(net, [])) for net in gates[index]["pins"].values()))
    for index in order:
        targets = [point for net in gates[index]["pins"].values() for point in anchors.get(net, [])]
        if not targets:
            targets = [centre_of(list(centres.values()))]
        aim = centre_of(targets)
        best = min((manhattan(centres[slot[0]], aim), slot_index) for slot_index, slot in options[index]
                   if slot_index not in taken)
        assignment[index] = best[1]
        taken[best[1]] = index

    def cost():
        positions = {index: slots[assignment[index]][2].getLocation() for index in range(len(gates))}
        return wirelength(net_pins, positions)

    # Improve by moves and swaps
    current = cost()
    improved = True
    while improved:
        improved = False
        for index in range(len(gates)):
            for slot_index, slot in options[index]:
                if slot_index == assignment[index]:
                    continue
                other = taken.get(slot_index)
                if other is not None and assignment[index] not in [s for s, _ in options[other]]:
                    continue
                previous = assignment[index]
                assignment[index] = slot_index
                if other is not None:
                    assignment[other] = previous
                trial = cost()
                if trial < current:
                    current = trial
                    taken = {slot: gate for gate, slot in enumerate(assignment)}
                    improved = True
                else:
                    assignment[index] = previous
                    if other is not None:
                        assignment[other] = slot_index
    return [slots[slot_index] for slot_index in assignment], current


def centre_of(points):
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


def binding(gate, kind):
    """The physical pins of a gate built as a spare of a kind, with their patch nets or tie."""
    _, choices = SPARE_FUNCTIONS[gate["type"]]
    for choice_kind, pins in choices:
        if choice_kind == kind:
            return {pin: ("tie" if source == "tie" else gate["pins"][source]) for pin, source in pins.items()}
    raise ValueError(f"{gate['type']} cannot be built from {kind}")


def pin_key(iterm):
    return (iterm.getInst().getName(), iterm.getMTerm().getName())


def iterm_shapes(iterm):
    return [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for layer, rect in iterm.getGeometries()]


def prune(design, net_name, kept_pins, lost_pins, top_level):
    """The paths of a net without the branches to its lost pins.

    Returns the pruned paths, or raises ValueError where a branch reaches above the top
    layer or the kept wiring touches a lost pin.
    """
    entry = design.nets[net_name]
    pieces = wires.elements(design.block, design.vias, entry)
    kept_shapes = [shape for iterm in kept_pins for shape in iterm_shapes(iterm)]
    lost_shapes = [shape for iterm in lost_pins for shape in iterm_shapes(iterm)]
    for bterm in design.block.findNet(net_name).getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                kept_shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Join pieces that touch, and pins to the pieces on them
    # Kept pins are nodes of their own, since a cell's pin can join two pieces.
    count = len(pieces)
    pin_nodes = list(range(count, count + len(kept_shapes)))
    neighbours = {index: set() for index in range(count + len(kept_shapes))}
    for first in range(count):
        for second in range(first + 1, count):
            if any(wires.touch(a, b) for a in pieces[first]["rects"] for b in pieces[second]["rects"]):
                neighbours[first].add(second)
                neighbours[second].add(first)
        for offset, shape in enumerate(kept_shapes):
            if any(wires.touch(a, shape) for a in pieces[first]["rects"]):
                neighbours[first].add(count + offset)
                neighbours[count + offset].add(first)
    lost = {index for index, piece in enumerate(pieces)
            if any(wires.touch(a, b) for a in piece["rects"] for b in lost_shapes)}

    def groups(removed):
        seen = {}
        for node in pin_nodes:
            if node in seen:
                continue
            stack = [node]
            while stack:
                current = stack.pop()
                if current in seen or current in removed:
                    continue
                seen[current] = node
                stack.extend(neighbours[current])
        return len({seen[node] for node in pin_nodes})

    # Drop pieces outward from the lost pins while the kept pins stay joined as before
    joined = groups(set())
    dropped = set()
    frontier = sorted(lost)
    while frontier:
        index = frontier.pop()
        if index in dropped:
            continue
        if groups(dropped | {index}) != joined:
            continue
        dropped.add(index)
        frontier.extend(sorted(other for other in neighbours[index] if other < count and other not in dropped))
    for index in range(count):
        if index not in dropped and index in lost:
            raise ValueError(f"{net_name}: the kept wiring touches a lost pin")
    for index in dropped:
        for rect in pieces[index]["rects"]:
            layer = design.tech.findLayer(rect[0])
            level = layer.getRoutingLevel() if layer.getType() == "ROUTING" else layer.getLowerLayer().getRoutingLevel() + 1
            if level > top_level:
                raise ValueError(f"{net_name}: the branch to a lost pin reaches {rect[0]}")

    # Write the kept pieces, whole paths where nothing was dropped
    dropped_paths = {pieces[index]["path"] for index in dropped}
    paths = [path for number, path in enumerate(entry["paths"]) if number not in dropped_paths]
    for number in sorted(dropped_paths):
        paths.extend(split_path(design, entry, number, {id(pieces[index]["step"]) for index in dropped}))
    return paths, len(dropped)


def split_path(design, entry, number, dropped_steps):
    """The pieces of one path that are kept, each as a path of its own."""
    path = entry["paths"][number]
    result = []
    layer = path["layer"]
    previous = None
    for step in path["steps"]:
        if step[0] == "point":
            if previous is not None and previous[1:3] != step[1:3] and id(step) not in dropped_steps:
                result.append({"layer": layer, "type": path["type"], "taper": path["taper"],
                               "steps": [previous, step]})
            previous = step
        elif step[0] == "via":
            _, _, bottom, top, _ = design.vias.get(step[1])
            if id(step) not in dropped_steps:
                result.append({"layer": layer, "type": path["type"], "taper": path["taper"],
                               "steps": [("point", previous[1], previous[2], None), step]})
            layer = top if layer == bottom else bottom
            previous = ("point", previous[1], previous[2], None)
        elif step[0] == "rect":
            if id(step) not in dropped_steps:
                result.append({"layer": layer, "type": path["type"], "taper": path["taper"],
                               "steps": [("point", previous[1], previous[2], None), step]})
    return result


def plan_routes(design, changed_pins, top_level):
    """Which changed nets are routed whole and which keep their wiring.

    A net with wiring above the top layer keeps it: branches to lost pins are cut back, and new
    pins get a branch of their own. Other changed nets are routed again whole. changed_pins
    maps a net name to its gained and lost pins.
    """
    block = design.block
    plan = {"full": [], "branch": {}, "pruned": []}
    for name, pins in sorted(changed_pins.items()):
        net = block.findNet(name)
        if not design.upper(name, top_level):
            plan["full"].append(name)
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            continue
        gained = {pin_key(iterm) for iterm in pins["gained"]}
        kept = [iterm for iterm in net.getITerms() if pin_key(iterm) not in gained]
        if pins["lost"]:
            try:
                paths, dropped = prune(design, name, kept, pins["lost"], top_level)
            except ValueError as error:
                sys.exit(f"apply: {error}")
            plan["pruned"].append(name)
            odb.dbWire_destroy(net.getWire())
            wire = odb.dbWire_create(net)
            wires.encode(odb, block, design.vias, wire, paths, design.nets[name]["rule"])
            log(f"{name}: {dropped} pieces cut back to the kept pins")
        if pins["gained"]:
            plan["branch"][name] = [list(pin_key(iterm)) for iterm in pins["gained"]]
    log(f"route whole: {' '.join(plan['full']) or 'none'}")
    log(f"branches: {' '.join(plan['branch']) or 'none'}; cut back: {' '.join(plan['pruned']) or 'none'}")
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed database")
    parser.add_argument("--patch", required=True, help="derived patch")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="M4")
    parser.add_argument("--avoid", nargs="*", default=[], help="spare gates not to use")
    parser.add_argument("--reroute", nargs="*", default=[],
                        help="more nets to route again whole, to give the changed nets room")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    patch = json.loads(Path(args.patch).read_text())
    gates = patch["gates"]
    for alias in patch["aliases"]:
        gates.append({"type": "BUF", "pins": {"A": alias["from"], "Y": alias["to"]}})

    # Read the routed database
    design = Design(args.start, work)
    block = design.block
    top_level = design.tech.findLayer(args.top).getRoutingLevel()
    log(f"read {args.start}: {len(design.registers)} registers, {len(design.nets)} routed nets")

    # Find the patch's signals in the database
    # Leaves are register outputs (QN) and ports, or nets that buffers copy them to. The old D
    # of a changed register is the net on its D pin, whose function the grade's sign-off proved.
    sources = {}
    for gate in gates:
        for net in gate["pins"].values():
            if net.startswith("r:"):
                inst = design.registers.get(net[2:])
                if inst is None:
                    sys.exit(f"apply: register {net[2:]} is not in the database")
                sources[net] = equivalent_nets(design, inst.findITerm("QN").getNet())
            elif net.startswith("p:"):
                bterm = block.findBTerm(net[2:])
                if bterm is None:
                    sys.exit(f"apply: port {net[2:]} is not in the database")
                sources[net] = equivalent_nets(design, bterm.getNet())
            elif net.startswith("d:"):
                inst = design.registers.get(net[2:])
                sources[net] = {inst.findITerm("D").getNet().getName(): 0}

    # Fixed points of each patch net
    # A leaf that buffers copy across the block is anchored at its pin nearest the changed
    # registers, not at the middle of its copies.
    anchors = {}
    for gate in gates:
        for net in gate["pins"].values():
            if net.startswith("q:"):
                anchors[net] = [centre(design.registers[net[2:]].findITerm("D").getBBox())]
    aim = centre_of([point for points in anchors.values() for point in points])
    for net, candidates in sources.items():
        points = [centre(iterm.getBBox()) for name in candidates for iterm in block.findNet(name).getITerms()]
        anchors[net] = [min(points, key=lambda point: manhattan(point, aim))]

    # Place the patch on the nearest clusters
    clusters, centres = spare_clusters(design, set(args.avoid))
    if args.avoid:
        log(f"not using {' '.join(args.avoid)}")
    pool = sorted(centres, key=lambda number: manhattan(centres[number], aim))[:CLUSTER_POOL]
    log(f"{len(clusters)} clusters free; pool {' '.join(f'spare_{n}' for n in pool)} around "
        f"({aim[0] / design.dbu:.2f}, {aim[1] / design.dbu:.2f}) um")
    placed, length = place_gates(gates, anchors, {n: clusters[n] for n in pool}, centres)
    log(f"{len(gates)} gates on {len({slot[0] for slot in placed})} clusters, "
        f"estimated wirelength {length / design.dbu:.1f} um")

    # Choose each leaf's net: the copy nearest the gates that read it, without wiring above
    # the top layer where there is one
    chosen = {}
    for net, candidates in sources.items():
        readers = [slot[2].getLocation() for gate, slot in zip(gates, placed) if net in gate["pins"].values()]
        ranked = []
        for name in candidates:
            points = [centre(iterm.getBBox()) for iterm in block.findNet(name).getITerms()]
            distance = min(manhattan(point, reader) for point in points for reader in readers) if points else 0
            ranked.append((design.upper(name, top_level), bool(block.findNet(name).getBTerms()), distance, name))
        ranked.sort()
        chosen[net] = ranked[0][3]
        log(f"{net}: net {ranked[0][3]} of {len(ranked)} copies")

    # Rewire the spare gates and registers
    edits = []
    changed_pins = {}

    def change(action, iterm, net):
        inst = iterm.getInst()
        x, y = inst.getLocation()
        edits.append({"action": action, "instance": inst.getName(), "pin": iterm.getMTerm().getName(),
                      "net": net.getName(), "x": x / design.dbu, "y": y / design.dbu})
        changed_pins.setdefault(net.getName(), {"gained": [], "lost": []})[
            "gained" if action == "connect" else "lost"].append(iterm)

    new_nets = {}

    def patch_net(name):
        if name in chosen:
            return block.findNet(chosen[name])
        if name.startswith("d:"):
            return block.findNet(list(sources[name])[0])
        if name not in new_nets:
            label = name.replace("q:", "d_").replace(":", "_")
            net_name = NET_PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", label).strip("_")
            net = odb.dbNet_create(block, net_name)
            net.setSigType("SIGNAL")
            new_nets[name] = net
        return new_nets[name]

    used = []
    for gate, (number, kind, inst) in zip(gates, placed):
        tie = block.findNet(f"spare_{number}_tie_lo")
        tie_guard = tie.isDoNotTouch()
        tie.setDoNotTouch(False)
        inst.setDoNotTouch(False)
        pins = binding(gate, kind)
        for pin, source in pins.items():
            if source == "tie":
                continue
            iterm = inst.findITerm(pin)
            change("disconnect", iterm, tie)
            iterm.disconnect()
            net = patch_net(source)
            iterm.connect(net)
            change("connect", iterm, net)
        output = inst.findITerm("Y")
        net = patch_net(gate["pins"]["Y"])
        output.connect(net)
        change("connect", output, net)
        tie.setDoNotTouch(tie_guard)
        x, y = inst.getLocation()
        used.append({"instance": inst.getName(), "master": inst.getMaster().getName(), "function": gate["type"],
                     "x": x / design.dbu, "y": y / design.dbu,
                     "pins": {pin: (source if source == "tie" else patch_net(source).getName())
                              for pin, source in pins.items()} | {"Y": net.getName()}})
    for entry in patch["registers"]:
        inst = design.registers[entry["register"]]
        iterm = inst.findITerm("D")
        old = iterm.getNet()
        change("disconnect", iterm, old)
        iterm.disconnect()
        net = patch_net("q:" + entry["register"])
        iterm.connect(net)
        change("connect", iterm, net)
    log(f"{len(edits)} pin changes on {len(used)} spare gates and {len(patch['registers'])} registers")

    # Plan the routing of the changed nets
    for name in args.reroute:
        if block.findNet(name) is None or design.upper(name, top_level):
            sys.exit(f"apply: {name} is not a net held below {args.top}, so it cannot be routed again")
        changed_pins.setdefault(name, {"gained": [], "lost": []})
    plan = plan_routes(design, changed_pins, top_level)
    plan.update({"edits": edits, "spares": used,
                 "nets": {key: net.getName() for key, net in new_nets.items()} | chosen})

    # Write the patched database, its DEF and the plan
    odb.write_db(design.db, str(work / "patched.odb"))
    odb.write_def(block, str(work / "patched.def"))
    (work / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    log(f"wrote {work / 'patched.odb'}, {work / 'patched.def'} and {work / 'plan.json'}")


if __name__ == "__main__":
    main()
