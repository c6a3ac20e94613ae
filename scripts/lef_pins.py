# Abstract pins and outline

import math
import re
from dataclasses import dataclass, field

# Shapes and outline figures agree within this many um
TOLERANCE = 0.0005

OUTLINE_KEYWORDS = ("MACRO", "CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


class PinError(Exception):
    pass


@dataclass
class Shape:
    layer: str
    rect: tuple

    def box(self):
        x1, y1, x2, y2 = (float(value) for value in self.rect)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def text(self):
        return " ".join(self.rect)


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = ""
    shapes: list = field(default_factory=list)


@dataclass
class Macro:
    name: str
    outline: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    skipped: int = 0

    def shape_count(self):
        return sum(len(pin.shapes) for pin in self.pins.values())


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def shape_key(shape):
    return (shape.layer, shape.box())


def is_number(text):
    try:
        return math.isfinite(float(text))
    except ValueError:
        return False


def statement(line, number, where):
    words = line.split()
    if words[-1] != ";":
        if not words[-1].endswith(";"):
            raise PinError(f"line {number}: cannot parse '{line}' {where}")
        words[-1] = words[-1][:-1]
    else:
        words.pop()
    return words


def outline_words(keyword, words):
    # Keep the symmetry as a set, because LEF allows its words in any order
    if keyword == "SYMMETRY":
        return sorted(words)
    return words


def parse_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    macros = []
    macro = None
    pin = None
    layer = None
    state = "top"

    for number, raw in enumerate(lines, start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        keyword = words[0]

        # Find the macro
        if state == "top":
            if keyword == "MACRO":
                if len(words) != 2:
                    raise PinError(f"line {number}: cannot parse '{line}'")
                macro = Macro(words[1])
                macros.append(macro)
                state = "macro"
            continue

        # Read the outline
        if state == "macro":
            if keyword == "PIN":
                if len(words) != 2:
                    raise PinError(f"line {number}: cannot parse '{line}'")
                if words[1] in macro.pins:
                    raise PinError(f"line {number}: pin {words[1]} is defined twice")
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
                state = "pin"
            elif keyword == "OBS" and len(words) == 1:
                state = "obs"
            elif keyword == "END":
                if words[1:] != [macro.name]:
                    raise PinError(f"line {number}: '{line}' does not close macro {macro.name}")
                state = "top"
            elif keyword in OUTLINE_KEYWORDS[1:]:
                values = statement(line, number, f"in macro {macro.name}")[1:]
                if not values:
                    raise PinError(f"line {number}: cannot parse '{line}' in macro {macro.name}")
                macro.outline[keyword] = outline_words(keyword, values)
            else:
                raise PinError(f"line {number}: cannot parse '{line}' in macro {macro.name}")
            continue

        # Skip the obstructions
        if state == "obs":
            if line == "END":
                state = "macro"
            continue

        # Read one pin
        if state == "pin":
            where = f"in pin {pin.name}"
            if keyword == "DIRECTION":
                pin.direction = " ".join(statement(line, number, where)[1:])
            elif keyword == "USE":
                pin.use = " ".join(statement(line, number, where)[1:])
            elif keyword.startswith("ANTENNA"):
                # Skip antenna figures, because they follow the grade's own routing
                statement(line, number, where)
                macro.skipped += 1
            elif line == "PORT":
                layer = None
                state = "port"
            elif keyword == "END":
                if words[1:] != [pin.name]:
                    raise PinError(f"line {number}: '{line}' does not close pin {pin.name}")
                if not pin.direction or not pin.use:
                    raise PinError(f"line {number}: pin {pin.name} has no DIRECTION or no USE")
                if not pin.shapes:
                    raise PinError(f"line {number}: pin {pin.name} has no shapes")
                if " " in pin.direction or " " in pin.use:
                    raise PinError(f"line {number}: pin {pin.name} has a direction or use of several words")
                state = "macro"
            else:
                raise PinError(f"line {number}: cannot parse '{line}' {where}")
            continue

        # Read one port
        where = f"in a port of pin {pin.name}"
        if line == "END":
            state = "pin"
        elif keyword == "LAYER":
            values = statement(line, number, where)
            if len(values) != 2:
                raise PinError(f"line {number}: cannot parse '{line}' {where}")
            layer = values[1]
        elif keyword == "RECT":
            values = statement(line, number, where)[1:]
            if len(values) != 4 or not all(is_number(value) for value in values):
                raise PinError(f"line {number}: cannot parse '{line}' {where}")
            if layer is None:
                raise PinError(f"line {number}: RECT before LAYER {where}")
            pin.shapes.append(Shape(layer, tuple(values)))
        else:
            raise PinError(f"line {number}: cannot parse '{line}' {where}")

    # Check the structure
    if state != "top":
        raise PinError(f"the file ends inside macro {macro.name}")
    if not macros:
        raise PinError("no MACRO found")
    if len(macros) > 1:
        raise PinError(f"{len(macros)} macros found, expected one")
    macro = macros[0]
    if not macro.pins:
        raise PinError(f"macro {macro.name} has no pins")
    if "SIZE" not in macro.outline:
        raise PinError(f"macro {macro.name} has no SIZE")
    return macro


def table_rows(macro):
    rows = [f"MACRO {macro.name}"]
    for keyword in OUTLINE_KEYWORDS[1:]:
        if keyword in macro.outline:
            rows.append(" ".join([keyword] + macro.outline[keyword]))
    for name in sorted(macro.pins, key=natural_key):
        pin = macro.pins[name]
        for shape in sorted(pin.shapes, key=shape_key):
            rows.append(f"{name} {pin.direction} {pin.use} {shape.layer} {shape.text()}")
    return rows


def read_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    macro = None
    outline = {}

    for number, raw in enumerate(lines, start=1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()

        # Read an outline row
        if words[0] in OUTLINE_KEYWORDS and len(words) != 8:
            if len(words) < 2 or words[0] in outline or (words[0] == "MACRO" and len(words) != 2):
                raise PinError(f"table line {number}: cannot parse '{line}'")
            outline[words[0]] = outline_words(words[0], words[1:])
            if words[0] == "MACRO":
                macro = Macro(words[1])
            continue

        # Read a pin row
        if len(words) != 8 or not all(is_number(value) for value in words[4:]):
            raise PinError(f"table line {number}: cannot parse '{line}'")
        if macro is None:
            raise PinError(f"table line {number}: pin row before the MACRO row")
        name, direction, use, layer = words[:4]
        pin = macro.pins.setdefault(name, Pin(name, direction, use))
        if (pin.direction, pin.use) != (direction, use):
            raise PinError(f"table line {number}: pin {name} changes its direction or use")
        pin.shapes.append(Shape(layer, tuple(words[4:])))

    # Check the structure
    if macro is None:
        raise PinError("the table has no MACRO row")
    if "SIZE" not in outline:
        raise PinError("the table has no SIZE row")
    if not macro.pins:
        raise PinError("the table has no pin rows")
    del outline["MACRO"]
    macro.outline = outline
    return macro


def same_words(first, second):
    if len(first) != len(second):
        return False
    for one, other in zip(first, second):
        if is_number(one) and is_number(other):
            if abs(float(one) - float(other)) > TOLERANCE:
                return False
        elif one != other:
            return False
    return True


def same_box(first, second):
    return all(abs(one - other) <= TOLERANCE for one, other in zip(first.box(), second.box()))


def distance(first, second):
    return sum(abs(one - other) for one, other in zip(first.box(), second.box()))


def compare_shapes(name, expected, actual):
    mismatches = []

    # Match shapes on the same layer
    left = list(actual)
    unmatched = []
    for shape in sorted(expected, key=shape_key):
        match = next((other for other in left if other.layer == shape.layer and same_box(shape, other)), None)
        if match is None:
            unmatched.append(shape)
        else:
            left.remove(match)

    # Pair what is left, nearest first
    pairs = sorted(((shape.layer != other.layer, distance(shape, other), index, position)
                    for index, shape in enumerate(unmatched) for position, other in enumerate(left)))
    used_expected = set()
    used_actual = set()
    for _, _, index, position in pairs:
        if index in used_expected or position in used_actual:
            continue
        used_expected.add(index)
        used_actual.add(position)
        shape = unmatched[index]
        other = left[position]
        if shape.layer != other.layer:
            mismatches.append(f"wrong layer: {name} on {other.layer} at {other.text()}, "
                              f"release 1.0 has {shape.layer} at {shape.text()}")
        else:
            mismatches.append(f"moved shape: {name} on {other.layer} at {other.text()}, "
                              f"release 1.0 has {shape.text()}")

    # Report shapes without a partner
    for index, shape in enumerate(unmatched):
        if index not in used_expected:
            mismatches.append(f"missing shape: {name} on {shape.layer} at {shape.text()}")
    for position, other in enumerate(left):
        if position not in used_actual:
            mismatches.append(f"extra shape: {name} on {other.layer} at {other.text()}")
    return mismatches


def compare(expected, actual):
    mismatches = []

    # Compare the outline
    if actual.name != expected.name:
        mismatches.append(f"wrong macro: {actual.name}, release 1.0 has {expected.name}")
    for keyword in OUTLINE_KEYWORDS[1:]:
        want = expected.outline.get(keyword)
        have = actual.outline.get(keyword)
        if want is None and have is None:
            continue
        if want is None or have is None or not same_words(want, have):
            mismatches.append(f"wrong outline: {keyword} {' '.join(have) if have else 'absent'}, "
                              f"release 1.0 has {' '.join(want) if want else 'none'}")

    # Compare the pin names
    for name in sorted(set(expected.pins) - set(actual.pins), key=natural_key):
        mismatches.append(f"missing pin: {name}")
    for name in sorted(set(actual.pins) - set(expected.pins), key=natural_key):
        mismatches.append(f"extra pin: {name}")

    # Compare each pin
    for name in sorted(set(expected.pins) & set(actual.pins), key=natural_key):
        want = expected.pins[name]
        have = actual.pins[name]
        if have.direction != want.direction:
            mismatches.append(f"wrong direction: {name} is {have.direction}, release 1.0 has {want.direction}")
        if have.use != want.use:
            mismatches.append(f"wrong use: {name} is {have.use}, release 1.0 has {want.use}")
        mismatches.extend(compare_shapes(name, want.shapes, have.shapes))
    return mismatches
