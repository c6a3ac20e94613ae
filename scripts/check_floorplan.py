# Floorplan and scan check

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Utilization is held to the target within this many points either way
UTILIZATION_TOLERANCE = 2.0
# Distances of the macro columns are held to the plan within this many um
DISTANCE_TOLERANCE = 0.5

PIN_PLAN = [
    (r"^(res|opd|pay)_", "east", {"M4", "M6"}),
    (r"^disp_", "north", {"M5", "M7"}),
    (r"^(ldt|cfg)_|^rst_n$", "west", {"M4", "M6"}),
    (r"^(clk|scan_en|scan_in|scan_out)$", "south", {"M5", "M7"}),
]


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


def floorplan_plan():
    text = (ROOT / "flow" / "floorplan.tcl").read_text()
    plan = {key: float(value) for key, value in re.findall(r"^set ::floorplan\((\w+)\) ([0-9.]+)", text, re.M)}
    for key in ("core_width", "core_height", "utilization", "east_band", "channel", "macro_halo", "min_row"):
        if key not in plan:
            raise RuntimeError(f"flow/floorplan.tcl sets no {key}")
    return plan


def flow_settings(config, make_args, names):
    command = ["make", "-s", "-C", os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
               f"DESIGN_CONFIG={config.resolve()}", *make_args] + [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, timeout=120)
    if output.returncode != 0:
        raise RuntimeError(f"make could not print the flow's settings: {output.stderr.strip()[-300:]}")
    settings = {}
    for line in output.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in names:
            settings[name] = value.strip()
    missing = [name for name in names if name not in settings]
    if missing:
        raise RuntimeError(f"make printed no value for {', '.join(missing)}")
    return settings


def port_parts(name):
    match = re.match(r"^([^\[]+)(?:\[([0-9]+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def pin_plan(base):
    for pattern, edge, layers in PIN_PLAN:
        if re.search(pattern, base):
            return edge, layers
    return None, set()


def is_repeater(master):
    inputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"]
    outputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "OUTPUT"]
    return not master.isBlock() and len(inputs) == 1 and len(outputs) == 1


def is_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return not master.isBlock() and "CLK" in names and "GCLK" not in names


def downstream(net):
    """Pins and ports reached from a net through repeaters, as (kind, object) pairs."""
    found = []
    seen = set()
    nets = [net]
    while nets:
        current = nets.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if is_repeater(master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        nets.append(output.getNet())
            elif iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
    return found


def upstream_port(net):
    """The port that drives a net through repeaters, or None."""
    for _ in range(1000):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_repeater(drivers[0].getInst().getMaster()):
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
        if net is None:
            return None
    return None


def check_settings(report, settings):
    print("settings", flush=True)
    report.check("routing layers", settings["MIN_ROUTING_LAYER"] == "M2" and settings["MAX_ROUTING_LAYER"] == "M7",
                 f"signals on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, planned M2 to M7")
    clock_low = settings["MIN_CLK_ROUTING_LAYER"] or settings["MIN_ROUTING_LAYER"]
    clock_high = settings.get("MAX_CLK_ROUTING_LAYER") or settings["MAX_ROUTING_LAYER"]
    levels = {f"M{level}" for level in range(2, 8)}
    report.check("clock layers", clock_low in levels and clock_high in levels,
                 f"clock on {clock_low} to {clock_high}, within M2 to M7")
    overrides = [name for name in ("CORE_UTILIZATION", "DIE_AREA", "CORE_AREA", "FLOORPLAN_DEF", "FOOTPRINT")
                 if settings[name]]
    report.check("outline settings", not overrides,
                 "the outline comes from flow/floorplan.tcl alone" if not overrides
                 else f"the flow also sets {', '.join(overrides)}")


def is_legalized(path):
    """False for a database from before detailed placement (stages 3_1 to 3_4)."""
    return re.match(r"3_[1-4]_", path.name) is None


def check_outline(report, block, plan, legalized):
    print("outline", flush=True)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width, height = core.dx() / dbu, core.dy() / dbu
    report.check("core size", abs(width - plan["core_width"]) < 0.001 and abs(height - plan["core_height"]) < 0.001,
                 f"{width:.3f} x {height:.3f} um, flow/floorplan.tcl gives {plan['core_width']} x {plan['core_height']}")
    report.check("aspect ratio", 1.5 <= height / width <= 1.7, f"{height / width:.3f} tall to wide, planned 1.6")

    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
    percent = 100.0 * used / (width * height)
    target = 100.0 * plan["utilization"]
    stage = "as placed" if legalized else "from global placement, before resizing"
    report.check("utilization", abs(percent - target) <= UTILIZATION_TOLERANCE,
                 f"{percent:.1f}% (cells, taps and macros over the core, {stage}), "
                 f"target {target:.0f} +- {UTILIZATION_TOLERANCE}")


def check_macros(report, block, plan):
    print("macros", flush=True)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    columns = defaultdict(dict)
    strays = []
    for inst in macros:
        match = re.search(r"g_bank\[(\d+)\]\.u_(left|right)\.u_macro$", inst.getName().replace("\\", ""))
        if match:
            columns[match.group(2)][int(match.group(1))] = inst
        else:
            strays.append(inst.getName())
    complete = all(sorted(columns[side]) == [0, 1, 2, 3] for side in ("left", "right")) and not strays
    report.check("macro set", complete,
                 f"{len(macros)} macros, banks {sorted(columns['left'])} left and {sorted(columns['right'])} right"
                 + (f", unplanned {' '.join(strays)}" if strays else ""))
    if not complete:
        return []

    for side in ("left", "right"):
        for bank, inst in sorted(columns[side].items()):
            box = inst.getBBox()
            middle = (box.xMin() + box.xMax()) / 2
            facing = []
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() != "SIGNAL":
                    continue
                pin_box = iterm.getBBox()
                facing.append("east" if pin_box.xMin() > middle else "west")
            east = facing and all(side_name == "east" for side_name in facing)
            report.check(f"macro {side} {bank} facing", east and inst.isFixed(),
                         f"{inst.getOrient()}, {facing.count('east')} of {len(facing)} signal pins on the east face"
                         + ("" if inst.isFixed() else ", not fixed"))

    for side in ("left", "right"):
        xs = {inst.getBBox().xMin() for inst in columns[side].values()}
        ys = [columns[side][bank].getBBox().yMin() for bank in range(4)]
        report.check(f"{side} column", len(xs) == 1 and ys == sorted(ys),
                     f"x {' '.join(f'{x / dbu:.3f}' for x in sorted(xs))}, banks 0 to 3 at y "
                     + " ".join(f"{y / dbu:.2f}" for y in ys))

    right_east = columns["right"][0].getBBox().xMax()
    east_band = (die.xMax() - right_east) / dbu
    report.check("east band", abs(east_band - plan["east_band"]) <= DISTANCE_TOLERANCE,
                 f"right copies {east_band:.3f} um from the east edge, planned {plan['east_band']}")
    channel = (columns["right"][0].getBBox().xMin() - columns["left"][0].getBBox().xMax()) / dbu
    report.check("channel", abs(channel - plan["channel"]) <= DISTANCE_TOLERANCE,
                 f"{channel:.3f} um between the columns, planned {plan['channel']}")
    return [columns["left"], columns["right"]]


def check_keepouts(report, block, plan, columns, legalized):
    print("keep-outs", flush=True)
    dbu = block.getDbUnitsPerMicron()
    halo = round(plan["macro_halo"] * dbu) - 1
    macros = [inst.getBBox() for column in columns for inst in column.values()]

    def near(box, margin):
        return [macro for macro in macros
                if box.xMin() < macro.xMax() + margin and box.xMax() > macro.xMin() - margin
                and box.yMin() < macro.yMax() + margin and box.yMax() > macro.yMin() - margin]

    # Judge the rows before detailed placement, which keeps every cell on a row
    if legalized:
        kind = "cell"
        crowded = [inst.getName() for inst in block.getInsts()
                   if not inst.getMaster().isBlock() and inst.isPlaced() and near(inst.getBBox(), halo)]
    else:
        kind = "row"
        crowded = [row.getName() for row in block.getRows() if near(row.getBBox(), halo)]
    report.check("macro halos", not crowded,
                 f"no {kind} within {plan['macro_halo']} um of a macro" if not crowded
                 else f"{len(crowded)} {kind}s inside a halo, such as {crowded[0]}")

    short = [row.getName() for row in block.getRows() if row.getBBox().dx() < plan["min_row"] * dbu]
    report.check("row length", not short,
                 f"{len(block.getRows())} rows, none shorter than {plan['min_row']} um" if not short
                 else f"{len(short)} rows shorter than {plan['min_row']} um, such as {short[0]}")

    if columns:
        left, right = columns
        for bank in range(4):
            x1, x2 = left[bank].getBBox().xMax(), right[bank].getBBox().xMin()
            y1, y2 = left[bank].getBBox().yMin(), left[bank].getBBox().yMax()
            blocked = any(not blockage.isSoft() and blockage.getBBox().xMin() <= x1
                          and blockage.getBBox().xMax() >= x2
                          and blockage.getBBox().yMin() <= y1 and blockage.getBBox().yMax() >= y2
                          for blockage in block.getBlockages())
            inside = [inst.getName() for inst in block.getInsts()
                      if legalized and inst.isPlaced() and not inst.getMaster().isBlock()
                      and inst.getBBox().xMax() > x1 and inst.getBBox().xMin() < x2
                      and inst.getBBox().yMax() > y1 and inst.getBBox().yMin() < y2]
            report.check(f"bank {bank} channel blockage", blocked and not inside,
                         f"hard blockage {'over' if blocked else 'missing from'} the channel beside bank {bank}, "
                         + (f"{len(inside)} cells in it" if legalized else "cells not legalized yet"))


def check_pins(report, block):
    print("pins", flush=True)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    edges = defaultdict(list)
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base, bit = port_parts(name)
        edge, layers = pin_plan(base)
        boxes = [(box.getTechLayer().getName(), box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if edge is None or len(boxes) != 1:
            wrong.append(f"{name} ({'no planned edge' if edge is None else f'{len(boxes)} shapes'})")
            continue
        layer, box = boxes[0]
        touches = {"east": box.xMax() == die.xMax(), "west": box.xMin() == die.xMin(),
                   "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}
        if not touches[edge] or layer not in layers:
            wrong.append(f"{name} on {layer} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")
            continue
        along = (box.yMin() + box.yMax()) / 2 if edge in ("east", "west") else (box.xMin() + box.xMax()) / 2
        edges[edge].append((along, base, bit, layer))
    count = sum(len(pins) for pins in edges.values())
    report.check("pin edges and layers", not wrong,
                 f"{count} pins on their planned edge and layer" if not wrong
                 else f"{len(wrong)} misplaced, such as {', '.join(wrong[:3])}")

    for edge, pins in sorted(edges.items()):
        pins.sort()
        steps = [b[0] - a[0] for a, b in zip(pins, pins[1:])]
        same_layer = defaultdict(list)
        for along, _, _, layer in pins:
            same_layer[layer].append(along)
        tight = [layer for layer, places in same_layer.items()
                 if any(b - a < block.getTech().findLayer(layer).getPitch() for a, b in zip(places, places[1:]))]
        report.check(f"{edge} pitch", not tight,
                     f"{len(pins)} pins, pitch {min(steps) / dbu:.3f} to {max(steps) / dbu:.3f} um"
                     + (f", pins closer than a track on {' '.join(tight)}" if tight else ""))

    east = edges.get("east", [])
    widths = defaultdict(int)
    for bterm in block.getBTerms():
        widths[port_parts(bterm.getName())[0]] += 1
    lanes = {"res": widths["res_valid"], "opd": widths["pay_valid"], "pay": widths["pay_valid"]}
    slices = []
    for _, base, bit, _ in east:
        lane_width = widths[base] // lanes[base.split("_")[0]]
        slices.append(bit % lane_width)
    report.check("east bit slices", bool(slices) and slices == sorted(slices) and slices[0] == 0,
                 f"bit slices {slices[0] if slices else '-'} to {slices[-1] if slices else '-'} from south to north"
                 + ("" if slices == sorted(slices) else ", out of order"))

    south = [(along, base, bit) for along, base, bit, _ in edges.get("south", []) if base in ("scan_in", "scan_out")]
    chains = [bit for _, base, bit in south if base == "scan_in"]
    report.check("scan pin order", chains == sorted(chains), f"scan_in 0 to {max(chains, default=-1)} from west to east")


def check_scan(report, block):
    print("scan", flush=True)
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if inst.getMaster().findMTerm("SI") is None]
    report.check("scan flops", flops and not plain,
                 f"{len(flops)} flops, all with scan inputs" if not plain
                 else f"{len(plain)} of {len(flops)} flops without a scan input, such as {plain[0]}")

    unenabled = []
    for inst in flops:
        iterm = inst.findITerm("SE")
        if iterm is None or iterm.getNet() is None or upstream_port(iterm.getNet()) != "scan_en":
            unenabled.append(inst.getName())
    report.check("scan enable", flops and not unenabled,
                 "every SE reaches scan_en" if not unenabled
                 else f"{len(unenabled)} SE pins do not reach scan_en, such as {unenabled[0]}")

    chain_ports = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")),
                         key=lambda bterm: port_parts(bterm.getName())[1])
    visits = defaultdict(int)
    lengths = []
    broken = []
    for bterm in chain_ports:
        chain = port_parts(bterm.getName())[1]
        net = bterm.getNet()
        length = 0
        while True:
            reached = downstream(net) if net is not None else []
            flops_reached = [obj for kind, obj in reached if kind == "flop"]
            ports_reached = [obj.getName() for kind, obj in reached if kind == "port"]
            if len(flops_reached) == 1 and not ports_reached:
                inst = flops_reached[0]
                visits[inst.getName()] += 1
                if visits[inst.getName()] > 1:
                    broken.append(f"chain {chain} loops at {inst.getName()}")
                    break
                length += 1
                net = inst.findITerm("QN").getNet()
                continue
            if not flops_reached and ports_reached == [f"scan_out[{chain}]"]:
                break
            if len(flops_reached) > 1:
                broken.append(f"chain {chain} forks after {length} flops")
            elif not flops_reached and not ports_reached:
                broken.append(f"chain {chain} ends after {length} flops without reaching scan_out[{chain}]")
            else:
                broken.append(f"chain {chain} reaches {' '.join(ports_reached)} after {length} flops")
            break
        lengths.append(length)
        print(f"  chain {chain:2d}: {length} flops", flush=True)
    report.check("chains", len(chain_ports) == 16 and not broken,
                 f"{len(chain_ports)} chains from scan_in to scan_out" if not broken else "; ".join(broken[:4]))

    missing = [inst.getName() for inst in flops if visits[inst.getName()] == 0]
    repeated = [name for name, count in visits.items() if count > 1]
    report.check("chain membership", flops and not missing and not repeated,
                 f"{sum(visits.values())} of {len(flops)} flops on exactly one chain"
                 + (f", {len(missing)} on none, such as {missing[0]}" if missing else "")
                 + (f", {len(repeated)} on two" if repeated else ""))
    spread = max(lengths) - min(lengths) if lengths else 0
    report.check("chain balance", bool(lengths) and spread <= 1,
                 f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, at most 1 apart")


def check_power(report, block):
    print("power", flush=True)
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            report.check(f"{net_name} grid", False, "no such net")
            continue
        layers = defaultdict(int)
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    layers[box.getTechLayer().getName()] += 1
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for pin in bterm.getBPins() for box in pin.getBoxes()}
        top = max(layers, key=lambda name: block.getTech().findLayer(name).getRoutingLevel(), default="none")
        report.check(f"{net_name} grid", top == "M9" and layers["M8"] > 0 and pin_layers == {"M9"},
                     f"straps on {' '.join(sorted(layers))}, top {top}, block pins on {' '.join(sorted(pin_layers)) or 'none'}")


def main():
    # Rerun under OpenROAD's Python, which alone has the odb module
    try:
        import odb  # noqa: F401
    except ImportError:
        if Path(sys.executable).name.startswith("openroad"):
            raise
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", str(Path(__file__).resolve()), *sys.argv[1:]])

    parser = argparse.ArgumentParser(description="Hold a placed Lugger-IQ database and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("odb", type=Path, help="placed database")
    parser.add_argument("--config", type=Path, default=ROOT / "flow" / "config.mk", help="the flow's design configuration")
    parser.add_argument("--make", action="append", default=[], metavar="VAR=VALUE", help="extra make variable for reading the settings")
    args = parser.parse_args()

    report = Report()
    try:
        plan = floorplan_plan()
        names = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER",
                 "CORE_UTILIZATION", "DIE_AREA", "CORE_AREA", "FLOORPLAN_DEF", "FOOTPRINT"]
        print(f"reading the flow's settings from {args.config}", flush=True)
        settings = flow_settings(args.config, args.make, names)
        check_settings(report, settings)

        print(f"reading {args.odb}", flush=True)
        if not args.odb.is_file():
            raise RuntimeError(f"{args.odb} does not exist")
        import odb
        database = odb.dbDatabase.create()
        odb.read_db(database, str(args.odb))
        block = database.getChip().getBlock()
        legalized = is_legalized(args.odb)
        if not legalized:
            print(f"{args.odb.name} is from before detailed placement, "
                  "so keep-outs are judged by its rows and blockages, not its cells", flush=True)
        check_outline(report, block, plan, legalized)
        columns = check_macros(report, block, plan)
        check_keepouts(report, block, plan, columns, legalized)
        check_pins(report, block)
        check_scan(report, block)
        check_power(report, block)
    except Exception as error:
        report.check("run", False, f"the check could not finish: {error}")

    print(f"floorplan check: {report.passed} passed, {len(report.failed)} failed"
          + (f" ({', '.join(report.failed)})" if report.failed else ""), flush=True)
    sys.stdout.flush()
    os._exit(1 if report.failed else 0)


main()
