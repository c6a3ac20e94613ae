# Gate-level netlists and their logic

import gzip
import random
import re
import subprocess
from pathlib import Path

# Cell functions

LIBERTY_OPERATORS = {"+": "|", "|": "|", "*": "&", "&": "&", "^": "^"}


class LibraryCell:
    def __init__(self, name, area):
        self.name = name
        self.area = area
        self.directions = {}
        self.functions = {}
        self.kind = "logic"


def parse_function(text):
    """A Liberty function as a nested tuple, with ! above ^ above * above +."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return tree


def tree_pins(tree, pins):
    if tree[0] == "pin":
        pins.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            tree_pins(child, pins)
    return pins


def tree_python(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"({tree_python(tree[1])} ^ mask)"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({tree_python(tree[1])} {operator} {tree_python(tree[2])})"


def read_liberty(paths):
    """Cells by name, each with pin directions, output functions and a kind."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            cell = LibraryCell(match.group(1), float(area.group(1)) if area else 0.0)
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                cell.kind = "clock_gate"
            elif re.search(r"\n\s*ff\s*\(", body):
                cell.kind = "flop"
            elif re.search(r"\n\s*latch\s*\(", body):
                cell.kind = "latch"
            pins = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                cell.directions[pin.group(1)] = direction.group(1)
                function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                if function and direction.group(1) == "output":
                    cell.functions[pin.group(1)] = function.group(1)
            cells[cell.name] = cell
    return cells


class CellModel:
    """What the logic needs to know of a library cell."""

    def __init__(self, cell):
        self.name = cell.name
        self.area = cell.area
        self.kind = cell.kind
        self.inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        self.outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        self.trees = {}
        self.evaluate = {}
        self.state_outputs = {}
        if self.kind == "logic":
            for pin, text in cell.functions.items():
                tree = parse_function(text)
                self.trees[pin] = tree
                self.evaluate[pin] = eval(f"lambda v, mask: {tree_python(tree)}")
        elif self.kind == "flop":
            # QN carries the inverse of D and Q carries D, so both refer to one state bit
            for pin, text in cell.functions.items():
                self.state_outputs[pin] = text.strip() in ("IQN",)
        if self.kind == "logic" and set(self.outputs) - set(self.trees):
            self.kind = "opaque"

    def truth_table(self, pin):
        names = sorted(tree_pins(self.trees[pin], set()))
        rows = []
        for value in range(1 << len(names)):
            v = {name: (value >> bit) & 1 for bit, name in enumerate(names)}
            rows.append(self.evaluate[pin](v, 1) & 1)
        return names, rows


def cell_models(liberty_paths):
    return {name: CellModel(cell) for name, cell in read_liberty(liberty_paths).items()}


# Spare gates
# Each cluster holds one gate of each type below, with every input on the cluster's tie-low
# net. A logic function of the patch can be built from several types: an input bound to
# "tie" stays on the tie net, and inputs bound to one name are joined.
SPARE_TYPES = {
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "xor2": "XOR2x2_ASAP7_75t_L",
    "inv": "INVx1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
}
SPARE_FUNCTIONS = {
    "INV": (["A"], [("inv", {"A": "A"}), ("nor2", {"A": "A", "B": "tie"}),
                    ("aoi21", {"A1": "tie", "A2": "tie", "B": "A"}), ("nand2", {"A": "A", "B": "A"}),
                    ("nor2", {"A": "A", "B": "A"}), ("oai21", {"A1": "A", "A2": "A", "B": "A"})]),
    "BUF": (["A"], [("buf", {"A": "A"}), ("ao22", {"A1": "A", "A2": "A", "B1": "tie", "B2": "tie"})]),
    "NAND2": (["A", "B"], [("nand2", {"A": "A", "B": "B"}), ("aoi21", {"A1": "A", "A2": "B", "B": "tie"}),
                           ("oai21", {"A1": "A", "A2": "A", "B": "B"})]),
    "NOR2": (["A", "B"], [("nor2", {"A": "A", "B": "B"}), ("aoi21", {"A1": "A", "A2": "A", "B": "B"})]),
    "AND2": (["A", "B"], [("ao22", {"A1": "A", "A2": "B", "B1": "tie", "B2": "tie"})]),
    "OR2": (["A", "B"], [("ao22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})]),
    "AOI21": (["A", "B", "C"], [("aoi21", {"A1": "A", "A2": "B", "B": "C"})]),
    "OAI21": (["A", "B", "C"], [("oai21", {"A1": "A", "A2": "B", "B": "C"})]),
    "AO21": (["A", "B", "C"], [("ao22", {"A1": "A", "A2": "B", "B1": "C", "B2": "C"})]),
    "AO22": (["A", "B", "C", "D"], [("ao22", {"A1": "A", "A2": "B", "B1": "C", "B2": "D"})]),
    "XOR2": (["A", "B"], [("xor2", {"A": "A", "B": "B"})]),
}


class SpareFunction:
    """A logic function of the patch, as the truth table of its first spare type."""

    def __init__(self, name, models):
        self.name = name
        self.inputs, self.options = SPARE_FUNCTIONS[name]
        self.outputs = ["Y"]
        self.area = 1.0
        tables = []
        for suffix, binding in self.options:
            model = models[SPARE_TYPES[suffix]]
            if sorted(binding) != sorted(model.inputs) or model.outputs != ["Y"]:
                raise ValueError(f"{name}: {SPARE_TYPES[suffix]} has pins {model.inputs} {model.outputs}")
            rows = []
            for value in range(1 << len(self.inputs)):
                logical = {pin: (value >> bit) & 1 for bit, pin in enumerate(self.inputs)}
                physical = {pin: 0 if source == "tie" else logical[source] for pin, source in binding.items()}
                rows.append(model.evaluate["Y"](physical, 1) & 1)
            tables.append(rows)
        if any(rows != tables[0] for rows in tables):
            raise ValueError(f"{name}: its spare types do not agree")
        self.rows = tables[0]
        self.evaluate = {"Y": self.evaluate_rows}

    def evaluate_rows(self, v, mask):
        result = 0
        for value, row in enumerate(self.rows):
            if not row:
                continue
            term = mask
            for bit, pin in enumerate(self.inputs):
                term &= v[pin] if (value >> bit) & 1 else v[pin] ^ mask
            result |= term
        return result

    def truth_table(self, pin):
        return self.inputs, self.rows


def spare_functions(models):
    return {name: SpareFunction(name, models) for name in SPARE_FUNCTIONS}


# Structural Verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def register_name(name):
    """An instance name without the synthesis suffix of its register type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path):
        self.path = str(path)
        self.ports = {}
        self.ranges = {}
        self.cells = []
        self.aliases = {}
        self.read(path)

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            tokens = [self.token(match) for match in TOKEN.finditer(statement)]
            if not tokens:
                continue
            head = tokens[0]
            if head[1] in ("input", "output", "inout", "wire", "reg") and head[0] == "word":
                self.declaration(tokens)
            elif head[1] == "assign" and head[0] == "word":
                equal = tokens.index(("sym", "="))
                left, _ = self.expression(tokens, 1)
                right, _ = self.expression(tokens, equal + 1)
                for a, b in zip(left, right):
                    self.aliases[a] = b
            elif head[1] in ("module", "endmodule") and head[0] == "word":
                continue
            elif len(tokens) > 2 and tokens[2] == ("sym", "("):
                self.instance(tokens)

    @staticmethod
    def token(match):
        if match.group(1) is not None:
            return ("word", match.group(1))
        if match.group(2) is not None:
            return ("word", match.group(2))
        if match.group(3) is not None:
            return ("const", match.group(3))
        if match.group(4) is not None:
            return ("num", int(match.group(4)))
        return ("sym", match.group(5))

    def declaration(self, tokens):
        kind = tokens[0][1]
        position = 1
        width = None
        if tokens[position] == ("sym", "["):
            width = (tokens[position + 1][1], tokens[position + 3][1])
            position += 5
        for token in tokens[position:]:
            if token[0] != "word":
                continue
            name = token[1]
            if width:
                self.ranges[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = (kind, self.bits_of(name))

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, tokens, position):
        """Bits of the expression that starts at position, most significant first."""
        token = tokens[position]
        if token == ("sym", "{"):
            bits = []
            position += 1
            while tokens[position] != ("sym", "}"):
                if tokens[position] == ("sym", ","):
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                bits.extend(part)
            return bits, position + 1
        if token[0] == "const":
            width, value = token[1].split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            width = int(width) if width else len(digits)
            return [str((number >> bit) & 1) for bit in range(width - 1, -1, -1)], position + 1
        if token[0] == "word":
            name = token[1]
            if position + 1 < len(tokens) and tokens[position + 1] == ("sym", "["):
                high = tokens[position + 2][1]
                if tokens[position + 3] == ("sym", ":"):
                    low = tokens[position + 4][1]
                    step = -1 if high >= low else 1
                    return [f"{name}[{i}]" for i in range(high, low + step, step)], position + 6
                return [f"{name}[{high}]"], position + 4
            return self.bits_of(name), position + 1
        raise ValueError(f"{self.path}: unexpected {token} in a connection")

    def instance(self, tokens):
        kind, name = tokens[0][1], tokens[1][1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ("sym", "."):
                pin = tokens[position + 1][1]
                position += 3
                if tokens[position] == ("sym", ")"):
                    pins[pin] = []
                    position += 1
                    continue
                bits, position = self.expression(tokens, position)
                pins[pin] = bits
                position += 1
            else:
                position += 1
        self.cells.append((kind, name, pins))


# Combinational logic between registers

class Logic:
    """The logic of a netlist, cut at registers, macros and clock gates.

    Leaves are input ports (p:), register outputs as QN (r:), macro outputs (m:) and
    clock-gate outputs (c:). Compare points are output ports (o:), register D pins (r:),
    macro inputs (m:) and clock-gate enables (g:).
    """

    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.gates = []
        self.driver = {}
        self.leaves = {}
        self.points = {}
        self.cell_of_register = {}
        self.build()

    def resolve(self, bit):
        seen = 0
        while bit in self.netlist.aliases and seen < 100:
            bit = self.netlist.aliases[bit]
            seen += 1
        return bit

    def build(self):
        netlist = self.netlist
        for name, (direction, bits) in netlist.ports.items():
            for bit in bits:
                if direction == "input":
                    self.leaves[f"p:{bit}"] = bit
                    self.driver[bit] = ("leaf", f"p:{bit}")
        blackboxes = []
        for kind, name, pins in netlist.cells:
            model = self.models.get(kind)
            if model is None or model.kind == "opaque":
                blackboxes.append((kind, name, pins))
                continue
            if model.kind == "flop":
                register = register_name(name)
                self.cell_of_register[register] = name
                for pin, bits in pins.items():
                    if pin in model.state_outputs and bits:
                        bit = self.resolve(bits[0])
                        leaf = f"r:{register}"
                        self.leaves.setdefault(leaf, None)
                        if model.state_outputs[pin]:
                            self.driver[bit] = ("leaf", leaf)
                        else:
                            self.driver[bit] = ("not", leaf)
                if pins.get("D"):
                    self.points[f"r:{register}"] = self.resolve(pins["D"][0])
                continue
            if model.kind == "clock_gate":
                for pin, bits in pins.items():
                    if not bits:
                        continue
                    if pin in model.outputs:
                        leaf = f"c:{name}"
                        self.leaves[leaf] = None
                        self.driver[self.resolve(bits[0])] = ("leaf", leaf)
                    elif pin != "CLK":
                        self.points[f"g:{name}/{pin}"] = self.resolve(bits[0])
                continue
            if model.kind == "latch":
                raise ValueError(f"{netlist.path}: latch {name} is not handled")
            inputs = {pin: self.resolve(pins[pin][0]) for pin in model.inputs if pins.get(pin)}
            for pin in model.outputs:
                if pins.get(pin):
                    bit = self.resolve(pins[pin][0])
                    self.driver[bit] = ("gate", len(self.gates))
                    self.gates.append((model, pin, inputs, bit, name))
        for kind, name, pins in blackboxes:
            for pin, bits in pins.items():
                for index, bit in enumerate(reversed(bits)):
                    bit = self.resolve(bit)
                    key = f"m:{name}/{pin}[{index}]" if len(bits) > 1 else f"m:{name}/{pin}"
                    if bit in ("0", "1"):
                        self.points[key] = bit
                    elif bit in self.driver:
                        self.points[key] = bit
                    else:
                        self.leaves[key] = None
                        self.driver[bit] = ("leaf", key)
        for name, (direction, bits) in netlist.ports.items():
            if direction == "output":
                for bit in bits:
                    self.points[f"o:{bit}"] = self.resolve(bit)

    def cone(self, nets):
        """Gates behind the nets in evaluation order, and the leaves they read."""
        order = []
        leaves = set()
        state = {}
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    driver = self.driver.get(net)
                    order.append(driver[1])
                    state[net] = 2
                    continue
                if state.get(net) or net in ("0", "1"):
                    continue
                driver = self.driver.get(net)
                if driver is None:
                    state[net] = 2
                    continue
                if driver[0] in ("leaf", "not"):
                    leaves.add(driver[1])
                    state[net] = 2
                    continue
                state[net] = 1
                stack.append((net, True))
                model, pin, inputs, bit, name = self.gates[driver[1]]
                for source in inputs.values():
                    if not state.get(source):
                        stack.append((source, False))
        return order, leaves

    def simulate(self, values, mask, nets):
        """Values of nets for leaf values given as bit vectors; leaves not given read 0."""
        order, _ = self.cone(nets)
        known = {"0": 0, "1": mask}

        def value(net):
            if net in known:
                return known[net]
            driver = self.driver.get(net)
            if driver is None:
                return 0
            if driver[0] == "leaf":
                return values.get(driver[1], 0)
            if driver[0] == "not":
                return values.get(driver[1], 0) ^ mask
            raise KeyError(net)

        for index in order:
            model, pin, inputs, bit, name = self.gates[index]
            known[bit] = model.evaluate[pin]({p: value(n) for p, n in inputs.items()}, mask)
        return {net: value(net) for net in nets}


def random_leaves(leaves, width, seed, bias=None):
    generator = random.Random(seed)
    values = {}
    for leaf in sorted(leaves):
        if bias is None:
            values[leaf] = generator.getrandbits(width)
        else:
            word = 0
            for bit in range(width):
                if generator.random() < bias:
                    word |= 1 << bit
            values[leaf] = word
    return values


# BLIF and ABC

def blif_name(net):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", lambda m: f"_{ord(m.group(0)):02x}", net)


def write_blif(path, logic, inputs, points, extra_gates=()):
    """The logic of points (name to net) as BLIF, with inputs as given names.

    extra_gates are (model, pin, inputs, output) tuples over nets of the logic and
    patch nets, whose names begin with patch:.
    """
    nets = [net for net in points.values() if net is not None and not net.startswith("patch:")]
    nets += [net for gate in extra_gates for net in gate[2].values() if not net.startswith("patch:")]
    order, leaves = logic.cone(nets)
    lines = [".model logic", ".inputs " + " ".join(blif_name("leaf:" + leaf) for leaf in inputs),
             ".outputs " + " ".join(blif_name("point:" + point) for point in points)]
    lines.append(".names " + blif_name("const:0"))
    lines.append(".names " + blif_name("const:1") + "\n1")

    def source(net):
        if net in ("0", "1"):
            return blif_name("const:" + net)
        driver = logic.driver.get(net)
        if driver is None:
            return blif_name("const:0")
        if driver[0] == "leaf":
            return blif_name("leaf:" + driver[1])
        if driver[0] == "not":
            return blif_name("inv:" + driver[1])
        return blif_name("net:" + net)

    inverted = set()
    for index in order:
        model, pin, pins, bit, name = logic.gates[index]
        lines.extend(gate_blif(model, pin, {p: source(n) for p, n in pins.items()}, source(bit)))
    for model, pin, pins, output in extra_gates:
        sources = {p: blif_name(n) if n.startswith("patch:") else source(n) for p, n in pins.items()}
        lines.extend(gate_blif(model, pin, sources, blif_name(output)))
    for net, driver in logic.driver.items():
        if driver[0] == "not" and driver[1] not in inverted:
            inverted.add(driver[1])
            lines.append(f".names {blif_name('leaf:' + driver[1])} {blif_name('inv:' + driver[1])}\n0 1")
    for point, net in points.items():
        if net is not None and net.startswith("patch:"):
            lines.append(f".names {blif_name(net)} {blif_name('point:' + point)}\n1 1")
        else:
            lines.append(f".names {source(net)} {blif_name('point:' + point)}\n1 1")
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")


def gate_blif(model, pin, inputs, output):
    names, rows = model.truth_table(pin)
    if not names:
        return [f".names {output}" + ("\n1" if rows[0] else "")]
    lines = [".names " + " ".join(inputs[name] for name in names) + " " + output]
    for value, row in enumerate(rows):
        if row:
            lines.append("".join(str((value >> bit) & 1) for bit in range(len(names))) + " 1")
    return lines


def abc(commands, log=None):
    result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True)
    if log:
        Path(log).write_text(result.stdout + result.stderr)
    if result.returncode:
        raise RuntimeError(f"yosys-abc failed: {result.stderr[-2000:]}")
    return result.stdout


def equivalent(first, second, log=None):
    output = abc(f"cec {first} {second}", log)
    if "Networks are equivalent" in output:
        return True
    if "Networks are NOT EQUIVALENT" in output or "NOT EQUIVALENT" in output:
        return False
    raise RuntimeError(f"cec gave no verdict: {output[-1000:]}")


def balance(functions, gates):
    """Spare types for gates that need the fewest clusters: the option of each gate and that count.

    functions are SpareFunction objects by name, and gates a list of function names.
    """
    for clusters in range(1, len(gates) + 1):
        chosen = [None] * len(gates)
        used = {}

        def place(index, seen):
            for option, (suffix, _) in enumerate(functions[gates[index]].options):
                if suffix in seen:
                    continue
                seen.add(suffix)
                holders = [other for other, pick in enumerate(chosen)
                           if pick is not None and functions[gates[other]].options[pick][0] == suffix]
                if len(holders) < clusters:
                    chosen[index] = option
                    return True
                for holder in holders:
                    previous = chosen[holder]
                    chosen[holder] = None
                    if place(holder, seen):
                        chosen[index] = option
                        return True
                    chosen[holder] = previous
            return False

        if all(place(index, set()) for index in range(len(gates))):
            return chosen, clusters
    raise ValueError("no spare types for the patch")
