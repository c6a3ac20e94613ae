# Routed wires of nets, read from DEF

import re

NET_KEYWORDS = {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN",
                "ESTCAP", "FIXEDBUMP", "FREQUENCY", "XTALK", "SHIELDNET", "VPIN", "SUBNET",
                "NOSHIELD"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER"}


def section(text, name):
    """The entries of a DEF section, each as its text from '-' to ';'."""
    start = re.search(rf"^{name} \d+ ;\s*$", text, re.M)
    if not start:
        return []
    end = text.index(f"\nEND {name}", start.end())
    body = text[start.end():end]
    return [entry.strip() + " ;" for entry in re.split(r";\s*\n", body) if entry.strip()]


def read_nets(path, names=None):
    """Regular nets of a DEF by name, each with its entry text, pins, rule and paths."""
    text = open(path).read()
    nets = {}
    for entry in section(text, "NETS"):
        name = entry.split(None, 2)[1]
        if names is not None and name not in names:
            continue
        nets[name] = parse_net(entry)
    return nets


def parse_net(entry):
    tokens = entry.split()
    net = {"name": tokens[1], "text": entry, "pins": [], "rule": None, "paths": []}
    index = 2
    wire_type = None
    path = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token == "+" and tokens[index + 1] in ROUTE_KEYWORDS:
            wire_type = tokens[index + 1]
            path = new_path(net, wire_type, tokens[index + 2])
            previous = None
            index += 3
        elif token == "+" and tokens[index + 1] == "NONDEFAULTRULE":
            net["rule"] = tokens[index + 2]
            index += 3
        elif token == "+":
            path = None
            index += 2
        elif path is None and token == "(":
            net["pins"].append((tokens[index + 1], tokens[index + 2]))
            index = tokens.index(")", index) + 1
        elif path is None:
            index += 1
        elif token == "NEW":
            path = new_path(net, wire_type, tokens[index + 1])
            previous = None
            index += 2
        elif token == "TAPER":
            path["taper"] = True
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            raise ValueError(f"{net['name']}: {token} in a path is not handled")
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            path["steps"].append(("point", x, y, ext))
            previous = (x, y)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            path["steps"].append(("rect",) + tuple(int(value) for value in tokens[index + 2:close]))
            index = close + 1
        elif token == "VIRTUAL":
            raise ValueError(f"{net['name']}: VIRTUAL in a path is not handled")
        else:
            path["steps"].append(("via", token))
            index += 1
    return net


def new_path(net, wire_type, layer):
    path = {"layer": layer, "type": wire_type, "taper": False, "steps": []}
    net["paths"].append(path)
    return path


class Vias:
    """Layers and boxes of the vias of a database, by name."""

    def __init__(self, block):
        self.block = block
        self.tech = block.getDataBase().getTech()
        self.vias = {}

    def get(self, name):
        if name not in self.vias:
            via = self.tech.findVia(name)
            tech_via = via is not None
            if via is None:
                via = self.block.findVia(name)
            if via is None:
                raise ValueError(f"via {name} is not in the database")
            boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                     for box in via.getBoxes()]
            self.vias[name] = (via, tech_via, via.getBottomLayer().getName(),
                               via.getTopLayer().getName(), boxes)
        return self.vias[name]


def width_of(block, layer_name, rule_name, taper):
    tech = block.getDataBase().getTech()
    layer = tech.findLayer(layer_name)
    if rule_name and not taper:
        rule = block.findNonDefaultRule(rule_name) or tech.findNonDefaultRule(rule_name)
        if rule and rule.getLayerRule(layer):
            return rule.getLayerRule(layer).getWidth()
    return layer.getWidth()


def elements(block, vias, net):
    """Pieces of a net's wiring, each with its path index and rectangles (layer, x1, y1, x2, y2).

    A piece is a segment (its step is the end point), a via or a patch rectangle.
    """
    pieces = []
    for number, path in enumerate(net["paths"]):
        layer = path["layer"]
        width = width_of(block, layer, net["rule"], path["taper"])
        previous = None
        for step in path["steps"]:
            if step[0] == "point":
                point = step[1:]
                if previous is not None and previous[:2] != point[:2]:
                    pieces.append({"path": number, "kind": "segment", "step": step,
                                   "rects": [segment(layer, previous, point, width)]})
                previous = point
            elif step[0] == "via":
                _, _, bottom, top, boxes = vias.get(step[1])
                x, y = previous[0], previous[1]
                pieces.append({"path": number, "kind": "via", "step": step, "rects": [
                    (box[0], x + box[1], y + box[2], x + box[3], y + box[4]) for box in boxes]})
                layer = top if layer == bottom else bottom
                width = width_of(block, layer, net["rule"], path["taper"])
                previous = (x, y, None)
            elif step[0] == "rect":
                x, y = previous[0], previous[1]
                pieces.append({"path": number, "kind": "rect", "step": step,
                               "rects": [(layer, x + step[1], y + step[2], x + step[3], y + step[4])]})
    return pieces


def segment(layer, start, end, width):
    half = width // 2
    first = half if start[2] is None else start[2]
    last = half if end[2] is None else end[2]
    (x1, y1), (x2, y2) = start[:2], end[:2]
    if y1 == y2:
        if x1 > x2:
            (x1, first), (x2, last) = (x2, last), (x1, first)
        return (layer, x1 - first, y1 - half, x2 + last, y1 + half)
    if y1 > y2:
        (y1, first), (y2, last) = (y2, last), (y1, first)
    return (layer, x1 - half, y1 - first, x1 + half, y2 + last)


def touch(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def encode(odb, block, vias, wire, paths, rule_name):
    """Write the paths into the wire after what it holds."""
    encoder = odb.dbWireEncoder()
    if wire.length() > 0:
        encoder.append(wire)
    else:
        encoder.begin(wire)
    tech = block.getDataBase().getTech()
    rule = None
    if rule_name:
        rule = block.findNonDefaultRule(rule_name) or tech.findNonDefaultRule(rule_name)
    for path in paths:
        layer = tech.findLayer(path["layer"])
        if rule and not path["taper"] and rule.getLayerRule(layer):
            encoder.newPath(layer, path["type"], rule.getLayerRule(layer))
        else:
            encoder.newPath(layer, path["type"])
        for step in path["steps"]:
            if step[0] == "point":
                if step[3] is None:
                    encoder.addPoint(step[1], step[2])
                else:
                    encoder.addPoint(step[1], step[2], step[3])
            elif step[0] == "via":
                via, tech_via, _, _, _ = vias.get(step[1])
                if tech_via:
                    encoder.addTechVia(via)
                else:
                    encoder.addVia(via)
            elif step[0] == "rect":
                encoder.addRect(*step[1:])
    encoder.end()


def special_shapes(odb, block, vias, net_object, net):
    """Give a net its paths as special wiring, as fixed shapes for the router.

    The shapes are stripes, whose ends the router takes as drawn, since it extends the ends of
    other special wires by half their width.
    """
    swire = odb.dbSWire_create(net_object, "ROUTED")
    tech = block.getDataBase().getTech()
    for piece in elements(block, vias, net):
        if piece["kind"] == "via":
            continue
        layer_name, x1, y1, x2, y2 = piece["rects"][0]
        odb.dbSBox_create(swire, tech.findLayer(layer_name), x1, y1, x2, y2, "STRIPE",
                          getattr(odb.dbSBox, direction(x1, y1, x2, y2)))
    for path in net["paths"]:
        previous = None
        for step in path["steps"]:
            if step[0] == "point":
                previous = step[1:3]
            elif step[0] == "via":
                via, tech_via, _, _, _ = vias.get(step[1])
                odb.dbSBox_create(swire, via, previous[0], previous[1], "STRIPE")
    return swire


def direction(x1, y1, x2, y2):
    """The direction whose width the router reads from an even side of the rectangle."""
    if (y2 - y1) % 2 == 0 and ((x2 - x1) % 2 or y2 - y1 <= x2 - x1):
        return "HORIZONTAL"
    if (x2 - x1) % 2 == 0:
        return "VERTICAL"
    raise ValueError(f"a held shape ({x1} {y1}) ({x2} {y2}) has odd sides")
