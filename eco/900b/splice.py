# Stepping B splice of the routed nets into the patched database

import argparse
import json
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import wires  # noqa: E402
from route import BRANCH_SUFFIX  # noqa: E402


def log(message):
    print(f"splice: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="patched database")
    parser.add_argument("--routed", required=True, help="DEF of the scratch database after routing")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="M4")
    args = parser.parse_args()
    plan = json.loads(Path(args.plan).read_text())

    # Read the patched database and the routed nets
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    vias = wires.Vias(block)
    wanted = set(plan["full"]) | {name + BRANCH_SUFFIX for name in plan["branch"]}
    routed = wires.read_nets(args.routed, wanted)
    missing = sorted(wanted - set(routed))
    if missing:
        sys.exit(f"splice: no routing for {' '.join(missing)}")
    top_level = tech.findLayer(args.top).getRoutingLevel()

    # Check the routed layers
    # A cut layer above the top routing layer would show as a via into the layer above it.
    for name, net in routed.items():
        for piece in wires.elements(block, vias, net):
            for layer_name, *_ in piece["rects"]:
                layer = tech.findLayer(layer_name)
                level = layer.getRoutingLevel() if layer.getType() == "ROUTING" else 0
                if level > top_level:
                    sys.exit(f"splice: {name} has a shape on {layer_name}, above {args.top}")
        if not net["paths"]:
            sys.exit(f"splice: {name} has no wiring")

    # Write the routing into the patched nets
    for name in sorted(wanted):
        target = name[:-len(BRANCH_SUFFIX)] if name.endswith(BRANCH_SUFFIX) else name
        net_object = block.findNet(target)
        wire = net_object.getWire()
        if name == target:
            if wire is not None:
                odb.dbWire_destroy(wire)
            wire = odb.dbWire_create(net_object)
        elif wire is None:
            wire = odb.dbWire_create(net_object)
        wires.encode(odb, block, vias, wire, routed[name]["paths"], routed[name]["rule"])
        log(f"{target}: {len(routed[name]['paths'])} paths {'added' if name != target else 'routed'}")

    odb.write_db(db, args.out)
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
