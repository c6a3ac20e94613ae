#!/usr/bin/env python3
# Stepping B patch from two netlists

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import (Logic, Netlist, abc, balance, blif_name, cell_models,  # noqa: E402
                     equivalent, random_leaves, spare_functions, write_blif)

WIDTH = 4096
SUPPORT_LIMIT = 16
FORM_TEXT = {"and_not": "old D AND NOT delta", "or": "old D OR delta", "xor": "old D XOR delta"}


def log(message):
    print(f"derive: {message}", flush=True)


ARRAY_BIT = re.compile(r"^r:(.*)\[(\d+)\]\[(\d+)\]$")


def array_bits(logic):
    """Register arrays by name: {base: {(word, bit)}} from names of the form base[word][bit]."""
    arrays = {}
    for name in list(logic.points) + list(logic.leaves):
        match = ARRAY_BIT.match(name)
        if match:
            arrays.setdefault(match.group(1), set()).add((int(match.group(2)), int(match.group(3))))
    return arrays


def packing_map(old, new):
    """Names of the new netlist's register arrays in the old netlist's packing.

    Synthesis can name the registers of an unpacked array either by entry and bit (base[e][k]) or
    packed into wider words (base[w][b], with N = B/K entries a word, entry e = N*w + b/K and bit
    k = b mod K). Where the two netlists name one array in the two ways, the new netlist's names
    are given the old packing. Whether the packing was read right is proved with every other
    compare point: a renamed register whose cone differs stops the derivation.
    """
    old_arrays = array_bits(old)
    new_arrays = array_bits(new)
    mapping = {}
    for base, new_bits in new_arrays.items():
        old_bits = old_arrays.get(base)
        if not old_bits or old_bits == new_bits or len(old_bits) != len(new_bits):
            continue
        words = 1 + max(word for word, _ in old_bits)
        width = 1 + max(bit for _, bit in old_bits)
        entries = 1 + max(entry for entry, _ in new_bits)
        bits = 1 + max(bit for _, bit in new_bits)
        if (old_bits != {(w, b) for w in range(words) for b in range(width)}
                or new_bits != {(e, k) for e in range(entries) for k in range(bits)}
                or width % bits or entries != words * (width // bits)):
            continue
        per_word = width // bits
        for entry, bit in new_bits:
            mapping[f"r:{base}[{entry}][{bit}]"] = f"r:{base}[{entry // per_word}][{(entry % per_word) * bits + bit}]"
        log(f"register array {base}: {entries} entries of {bits} bits here named as {words} words of"
            f" {width} bits, as in the old netlist")
    return mapping


def rename_registers(logic, mapping):
    """Rename register points and leaves of a netlist's logic."""
    if not mapping:
        return
    logic.points = {mapping.get(name, name): net for name, net in logic.points.items()}
    logic.leaves = {mapping.get(name, name): net for name, net in logic.leaves.items()}
    for bit, (kind, name) in list(logic.driver.items()):
        if kind in ("leaf", "not") and name in mapping:
            logic.driver[bit] = (kind, mapping[name])
    logic.cell_of_register = {mapping.get("r:" + name, "r:" + name)[2:]: cell
                              for name, cell in logic.cell_of_register.items()}


def simulate_points(logic, points, values, mask):
    nets = [logic.points[point] for point in points]
    result = logic.simulate(values, mask, nets)
    return {point: result[logic.points[point]] for point in points}


def changed_points(old, new, points, leaves):
    """Compare points whose values differ on random leaves, uniform and biased."""
    mask = (1 << WIDTH) - 1
    changed = set()
    for seed, bias in ((1, None), (2, 0.9), (3, 0.1), (4, 0.75), (5, 0.25)):
        values = random_leaves(leaves, WIDTH, seed, bias)
        first = simulate_points(old, points, values, mask)
        second = simulate_points(new, points, values, mask)
        changed |= {point for point in points if first[point] != second[point]}
    return changed


def prove_equal(old, new, points, leaves, work, label):
    """Prove the points equal with ABC, splitting the set where it fails."""
    work.mkdir(parents=True, exist_ok=True)
    first, second = work / f"{label}_old.blif", work / f"{label}_new.blif"
    write_blif(first, old, leaves, {point: old.points[point] for point in points})
    write_blif(second, new, leaves, {point: new.points[point] for point in points})
    if equivalent(first, second, work / f"{label}_cec.log"):
        return []
    if len(points) == 1:
        return list(points)
    half = len(points) // 2
    return (prove_equal(old, new, points[:half], leaves, work, label + "a")
            + prove_equal(old, new, points[half:], leaves, work, label + "b"))


def support_of(old, new, point, leaves):
    """Leaves on which old XOR new depends, found by flipping each leaf."""
    mask = (1 << WIDTH) - 1
    _, old_leaves = old.cone([old.points[point]])
    _, new_leaves = new.cone([new.points[point]])
    candidates = sorted(old_leaves | new_leaves)
    support = set()
    for seed, bias in ((11, None), (12, 0.9), (13, 0.1), (14, 0.75), (15, 0.25)):
        values = random_leaves(leaves, WIDTH, seed, bias)
        base = (simulate_points(old, [point], values, mask)[point]
                ^ simulate_points(new, [point], values, mask)[point])
        for leaf in candidates:
            if leaf in support:
                continue
            flipped = dict(values)
            flipped[leaf] = values.get(leaf, 0) ^ mask
            delta = (simulate_points(old, [point], flipped, mask)[point]
                     ^ simulate_points(new, [point], flipped, mask)[point])
            if delta != base:
                support.add(leaf)
    return sorted(support)


def exhaustive(logic, point, support):
    """Truth table of a point over its support, other leaves at 0."""
    size = 1 << len(support)
    mask = (1 << size) - 1
    values = {}
    for index, leaf in enumerate(support):
        word = 0
        for row in range(size):
            if (row >> index) & 1:
                word |= 1 << row
        values[leaf] = word
    return simulate_points(logic, [point], values, mask)[point], mask


def patch_form(delta, new_value):
    """How the new D follows from the old D and delta, preferring one gate without XOR."""
    if delta & new_value == 0:
        return "and_not"
    if delta & ~new_value == 0:
        return "or"
    return "xor"


def write_spec(path, patches):
    """The patch as BLIF: inputs are leaves and old D nets, outputs the new D nets."""
    inputs = sorted({leaf for patch in patches for leaf in patch["support"]})
    inputs += [f"d:{patch['register']}" for patch in patches]
    outputs = [f"q:{patch['register']}" for patch in patches]
    lines = [".model patch", ".inputs " + " ".join(blif_name(name) for name in inputs),
             ".outputs " + " ".join(blif_name(name) for name in outputs)]
    for patch in patches:
        register = patch["register"]
        delta = blif_name(f"delta:{register}")
        support = patch["support"]
        lines.append(".names " + " ".join(blif_name(leaf) for leaf in support) + " " + delta)
        for row, value in enumerate(patch["delta_rows"]):
            if value:
                lines.append("".join(str((row >> bit) & 1) for bit in range(len(support))) + " 1")
        old, new = blif_name(f"d:{register}"), blif_name(f"q:{register}")
        rows = {"and_not": "10 1", "or": "1- 1\n-1 1", "xor": "10 1\n01 1"}[patch["form"]]
        lines.append(f".names {old} {delta} {new}\n{rows}")
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")
    return inputs, outputs


def write_genlib(path, functions, costs):
    lines = []
    for name, function in functions.items():
        terms = []
        for value, row in enumerate(function.rows):
            if row:
                terms.append("*".join(pin if (value >> bit) & 1 else f"!{pin}"
                                      for bit, pin in enumerate(function.inputs)))
        lines.append(f"GATE {name} {costs[name]:.3f} Y={'+'.join(terms)};")
        for pin in function.inputs:
            lines.append(f"  PIN {pin} UNKNOWN 1 999 1.0 0.0 1.0 0.0")
    Path(path).write_text("\n".join(lines) + "\n")


def base_costs(functions):
    """About one gate each; a function that fewer spare types can build costs a little more."""
    return {name: 1.0 + 0.5 / len(function.options) + 0.01 * len(function.inputs)
            for name, function in functions.items()}


def read_mapped(path, inputs, outputs):
    """Gates of ABC's mapped BLIF, with nets named by the patch."""
    names = {blif_name(name): name for name in inputs + outputs}
    text = Path(path).read_text().replace("\\\n", " ")
    gates = []
    aliases = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] == ".gate":
            pins = dict(field.split("=", 1) for field in fields[2:])
            gates.append({"type": fields[1], "pins": pins})
        elif fields and fields[0] == ".names" and len(fields) == 3:
            aliases[fields[2]] = fields[1]
    internal = {}

    def rename(net):
        if net in names:
            return names[net]
        if net not in internal:
            internal[net] = f"w{len(internal) + 1}"
        return internal[net]

    for gate in gates:
        gate["pins"] = {pin: rename(net) for pin, net in gate["pins"].items()}
    buffers = [{"type": "alias", "from": rename(source), "to": rename(target)}
               for target, source in aliases.items()]
    return gates, buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed stepping")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read both netlists
    models = cell_models(args.liberty)
    log(f"{len(models)} library cells")
    old = Logic(Netlist(args.old), models)
    new = Logic(Netlist(args.new), models)
    log(f"old {args.old}: {len(old.gates)} gates, {len(old.points)} compare points")
    log(f"new {args.new}: {len(new.gates)} gates, {len(new.points)} compare points")

    # Match compare points and leaves by name, register arrays in the old netlist's packing
    renamed = packing_map(old, new)
    rename_registers(new, renamed)
    only_old = sorted(set(old.points) - set(new.points))
    only_new = sorted(set(new.points) - set(old.points))
    for point in only_old:
        log(f"only in the old netlist: {point}")
    for point in only_new:
        log(f"only in the new netlist: {point}")
    if [point for point in only_new if not point.startswith("g:")] or set(new.leaves) - set(old.leaves):
        sys.exit("derive: the new netlist has registers, ports or macros that the old one lacks")
    points = sorted(set(old.points) & set(new.points))
    leaves = sorted(set(old.leaves) | set(new.leaves))

    # Find the changed cones
    changed = sorted(changed_points(old, new, points, leaves))
    log(f"{len(changed)} compare points differ on random values: {' '.join(changed)}")
    same = [point for point in points if point not in changed]
    unproved = prove_equal(old, new, same, leaves, work / "cec", "same")
    if unproved:
        log(f"{len(unproved)} more differ by proof: {' '.join(unproved)}")
        changed = sorted(set(changed) | set(unproved))
    log(f"proved equal: {len(points) - len(changed)} compare points")
    misread = sorted(set(changed) & set(renamed.values()))
    if misread:
        sys.exit(f"derive: renamed array registers differ, so their packing was misread: {' '.join(misread)}")
    if not changed:
        sys.exit("derive: the netlists are equivalent, so there is nothing to patch")
    for point in changed:
        if not point.startswith("r:"):
            sys.exit(f"derive: {point} changed, and only register inputs can be patched")

    # Find each delta's support, truth table and form
    patches = []
    for point in changed:
        support = support_of(old, new, point, leaves)
        if len(support) > SUPPORT_LIMIT:
            sys.exit(f"derive: {point} changes over {len(support)} signals, more than {SUPPORT_LIMIT}")
        old_table, mask = exhaustive(old, point, support)
        new_table, _ = exhaustive(new, point, support)
        delta = old_table ^ new_table
        form = patch_form(delta, new_table)
        rows = [(delta >> row) & 1 for row in range(mask.bit_length())]
        patches.append({"register": point[2:], "support": support, "delta_rows": rows, "form": form})
        log(f"{point}: delta over {', '.join(support)}; {sum(rows)} of {len(rows)} rows; "
            f"new D = {FORM_TEXT[form]}")

    # Map the patch onto spare gate types
    # Every cluster holds one gate of each type, so the mapping is judged by the clusters that
    # it needs, then by its gates. The one-gate forms and the XOR form are both mapped, and
    # functions whose every spare type is used up in the best balance are made dearer in turn.
    functions = spare_functions(models)
    best = None
    for label, forms in (("preferred", [patch["form"] for patch in patches]), ("xor", ["xor"] * len(patches))):
        trial = [dict(patch, form=form) for patch, form in zip(patches, forms)]
        inputs, outputs = write_spec(work / f"patch_spec_{label}.blif", trial)
        costs = base_costs(functions)
        for round_index in range(12):
            write_genlib(work / "spare.genlib", functions, costs)
            mapped = work / f"patch_mapped_{label}.blif"
            abc(f"read_library {work / 'spare.genlib'}; read_blif {work / f'patch_spec_{label}.blif'}; "
                f"strash; collapse; strash; dc2; dch; map -a; topo; write_blif {mapped}",
                work / f"patch_map_{label}.log")
            gates, aliases = read_mapped(mapped, inputs, outputs)
            kinds = [gate["type"] for gate in gates]
            chosen, clusters = balance(functions, kinds)
            log(f"forms {label}, round {round_index + 1}: {len(gates)} gates, {clusters} clusters at least")
            if best is None or (clusters, len(gates)) < (best[0], len(best[2])):
                best = (clusters, trial, gates, aliases)
            used = {}
            for kind, option in zip(kinds, chosen):
                suffix = functions[kind].options[option][0]
                used[suffix] = used.get(suffix, 0) + 1
            full = {suffix for suffix, count in used.items() if count >= clusters}
            scarce = {kind for kind in kinds if all(suffix in full for suffix, _ in functions[kind].options)}
            if not scarce:
                break
            for kind in scarce:
                costs[kind] *= 1.6
    clusters, patches, gates, aliases = best
    log(f"chosen: {len(gates)} gates, {clusters} clusters at least")
    for patch in patches:
        log(f"r:{patch['register']}: new D = {FORM_TEXT[patch['form']]}")

    # Prove the old netlist with the patch equal to the new one
    patched_points = {point: old.points[point] for point in points}
    extra = []
    for gate in gates:
        model = functions[gate["type"]]
        pin = model.outputs[0]
        pins = {}
        for name in model.inputs:
            net = gate["pins"][name]
            pins[name] = patch_net(old, net)
        extra.append((model, pin, pins, patch_net(old, gate["pins"][pin])))
    for alias in aliases:
        target = alias["to"]
        extra.append((functions["BUF"], "Y", {"A": patch_net(old, alias["from"])},
                      patch_net(old, target)))
    for patch in patches:
        patched_points[f"r:{patch['register']}"] = f"patch:q:{patch['register']}"
    write_blif(work / "patched.blif", old, leaves, patched_points, extra)
    write_blif(work / "new.blif", new, leaves, {point: new.points[point] for point in points})
    if not equivalent(work / "patched.blif", work / "new.blif", work / "patched_cec.log"):
        sys.exit("derive: the patched old netlist is not equivalent to the new one")
    log(f"proved: the old netlist with the patch equals the new one at all {len(points)} compare points")

    # Write the patch
    record = {
        "old": args.old,
        "new": args.new,
        "registers": [{key: patch[key] for key in ("register", "support", "form")} for patch in patches],
        "delta_rows": {patch["register"]: patch["delta_rows"] for patch in patches},
        "gates": gates,
        "aliases": aliases,
        "clusters_at_least": clusters,
    }
    Path(args.out).write_text(json.dumps(record, indent=1) + "\n")
    for gate in gates:
        pins = ", ".join(f"{pin}={net}" for pin, net in gate["pins"].items())
        log(f"gate {gate['type']} {pins}")
    log(f"wrote {args.out}")


def patch_net(logic, net):
    """A patch net as a net of the old logic, or a patch-only name."""
    if net.startswith("d:"):
        return logic.points["r:" + net[2:]]
    if net.startswith("q:"):
        return "patch:" + net
    if ":" in net:
        for candidate, driver in logic.driver.items():
            if driver == ("leaf", net):
                return candidate
        return "patch:leaf:" + net
    return "patch:" + net


if __name__ == "__main__":
    main()
