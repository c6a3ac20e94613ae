#!/usr/bin/env python3
"""Layer RC fitted to the extraction, layer by layer."""
import argparse
import itertools
import math
import os
import re
import subprocess
import sys
import time

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYERS = [f"M{number}" for number in range(1, 10)]
FITTED = [f"M{number}" for number in range(2, 8)]
C_UNITS = {"FF": 1.0, "PF": 1e3}
R_UNITS = {"OHM": 1.0, "KOHM": 1e3}
LAYER_LINE = re.compile(r"^set_layer_rc\s+-layer\s+(M\d)\s+(.*)$")
VIA_LINE = re.compile(r"^set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)")


def fail(text):
    print(f"FAIL run: {text}")
    sys.exit(1)


def read_spef(path, connections=False):
    """Return {net: [cap fF, res ohm, pin names]}."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    entry = None
    with open(path) as spef:
        for line in spef:
            head = line[:6]
            try:
                if section == "res" and line[0].isdigit():
                    entry[1] += float(line.split()[3]) * r_scale
                elif section == "conn" and line.startswith(("*I ", "*P ")):
                    if connections:
                        instance, _, pin = line.split()[1].rpartition(":")
                        name = names.get(instance, instance) + ":" + pin if instance else pin
                        entry[2].add(name.replace("\\", ""))
                elif head.startswith("*D_NET"):
                    _, key, cap = line.split()[:3]
                    entry = [float(cap) * c_scale, 0.0, set()]
                    nets[names.get(key, key).replace("\\", "")] = entry
                    section = None
                elif head.startswith("*CONN"):
                    section = "conn"
                elif head.startswith("*RES"):
                    section = "res"
                elif head.startswith(("*CAP", "*END")):
                    section = None
                elif section == "map" and line.startswith("*"):
                    fields = line.split()
                    if len(fields) == 2:
                        names[fields[0]] = fields[1]
                    else:
                        section = None
                elif line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith(("*C_UNIT", "*R_UNIT")):
                    value, unit = line.split()[1:3]
                    table = C_UNITS if line.startswith("*C") else R_UNITS
                    if unit not in table:
                        fail(f"{path}: unknown unit {unit}")
                    if line.startswith("*C"):
                        c_scale = float(value) * table[unit]
                    else:
                        r_scale = float(value) * table[unit]
            except (ValueError, IndexError, TypeError):
                fail(f"{path}: can't read line: {line.strip()[:80]}")
    if c_scale is None or r_scale is None:
        fail(f"{path}: no units")
    if not nets:
        fail(f"{path}: no nets")
    return nets


def read_layer_file(path, values=None):
    """Return {layer or via: [res kohm/um, cap fF/um]} from set_layer_rc lines, over values."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    values = {key: list(pair) for key, pair in (values or {}).items()}
    for line in open(path):
        line = line.strip()
        match = LAYER_LINE.match(line)
        if match:
            layer = match.group(1)
            pair = values.setdefault(layer, [None, None])
            options = match.group(2).split()
            for option, index in (("-resistance", 0), ("-capacitance", 1)):
                if option in options:
                    pair[index] = float(options[options.index(option) + 1])
            continue
        match = VIA_LINE.match(line)
        if match:
            values[match.group(1)] = [float(match.group(2)), None]
    return values


def fit_nonnegative(matrix, target):
    """Least squares with every coefficient at 0 or above, by trying each set of free columns."""
    columns = matrix.shape[1]
    if numpy.linalg.matrix_rank(matrix) < columns:
        fail(f"singular fit: {columns} columns of rank {numpy.linalg.matrix_rank(matrix)}")
    if numpy.linalg.cond(matrix) > 1e8:
        fail(f"singular fit: condition number {numpy.linalg.cond(matrix):.3g}")
    best = None
    for size in range(columns, 0, -1):
        for free in itertools.combinations(range(columns), size):
            solution, *_ = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)
            if (solution < 0).any():
                continue
            residual = float(numpy.sum((matrix[:, free] @ solution - target) ** 2))
            if best is None or residual < best[0]:
                coefficients = numpy.zeros(columns)
                coefficients[list(free)] = solution
                best = (residual, coefficients)
    if best is None:
        fail("no non-negative fit")

    # Estimate each coefficient's standard error from the scatter about the fit
    spread = best[0] / max(len(target) - columns, 1)
    error = numpy.sqrt(numpy.diag(numpy.linalg.inv(matrix.T @ matrix)) * spread)
    return best[1], error


def errors(estimate, extracted):
    """Mean and rms of the relative error, and the error of the sum."""
    relative = (estimate - extracted) / extracted
    return (float(relative.mean()), float(math.sqrt((relative ** 2).mean())),
            float(estimate.sum() / extracted.sum() - 1))


def main():
    parser = argparse.ArgumentParser(
        description="Fit the global-route estimate's resistance and capacitance per layer to a sign-off"
        " extraction, and write the layer file for the repair after global routing.")
    parser.add_argument("--odb", required=True, help="global-route database")
    parser.add_argument("--extracted", required=True, help="sign-off SPEF of the routed database")
    parser.add_argument("--work", required=True, help="folder for the unit runs")
    parser.add_argument("--reuse", action="store_true", help="read the unit runs already in --work")
    parser.add_argument("--previous", default=os.path.join(ROOT, "flow/rc_fit.tcl"))
    parser.add_argument("--out", default=os.path.join(ROOT, "flow/g900/rc_fit.tcl"))
    parser.add_argument("--label", required=True, help="the run that made both databases, for the header")
    parser.add_argument("--min-cap", type=float, default=5.0, help="fit over nets of this many fF or more")
    args = parser.parse_args()
    started = time.time()
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

    # Run the unit estimates
    if not args.reuse:
        print(f"rc fit: unit runs on {args.odb} in {args.work}", flush=True)
        environment = dict(os.environ, LQ_GRT_ODB=args.odb, LQ_WORK=args.work)
        os.makedirs(args.work, exist_ok=True)
        with open(os.path.join(args.work, "layers.log"), "w") as log:
            status = subprocess.call(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4",
                                      os.path.join(ROOT, "scripts/rc_fit_layers.tcl")],
                                     env=environment, stdout=log, stderr=subprocess.STDOUT)
        if status != 0:
            fail(f"the unit runs ended with status {status}, see {args.work}/layers.log")

    # Read the nets of the global-route database
    nets_path = os.path.join(args.work, "nets.tsv")
    if not os.path.isfile(nets_path):
        fail(f"{nets_path} does not exist")
    kinds = {}
    pins = {}
    for line in open(nets_path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            fail(f"{nets_path}: can't read line: {line.strip()[:80]}")
        name = fields[0].replace("\\", "")
        kinds[name] = fields[1]
        pins[name] = set(fields[2].replace("\\", "").split())
    print(f"rc fit: {len(kinds)} nets in the global-route database", flush=True)

    # Read the unit runs and the estimate with the kit's values
    length_c = {}
    for layer in LAYERS:
        run = read_spef(os.path.join(args.work, f"layer_{layer}.spef"))
        length_c[layer] = run
        print(f"rc fit: read unit run {layer}: {sum(v[0] for v in run.values()):.0f} um", flush=True)
    vias = read_spef(os.path.join(args.work, "vias.spef"))
    kit_estimate = read_spef(os.path.join(args.work, "kit.spef"))
    extracted = read_spef(args.extracted, connections=True)
    print(f"rc fit: read the extraction, {len(extracted)} nets", flush=True)

    # Match nets by name
    common = sorted(n for n in kit_estimate if n in extracted and n in kinds
                    and all(n in length_c[layer] for layer in LAYERS) and n in vias)
    only_estimate = len(set(kinds) - set(extracted))
    only_extracted = len(set(extracted) - set(kinds))
    moved = [n for n in common if extracted[n][2] != pins[n]]
    print(f"rc fit: {len(common)} nets in both, {only_estimate} only in the global-route database,"
          f" {only_extracted} only in the extraction, {len(moved)} in both with other pins (left out)")
    if len(common) < 1000:
        fail(f"only {len(common)} nets in common")
    moved = set(moved)
    nets = [n for n in common if n not in moved and extracted[n][0] > 0 and kit_estimate[n][0] > 0]

    # Arrange lengths per layer: capacitance lengths (um), resistance lengths (um), via ohms
    index = {layer: position for position, layer in enumerate(LAYERS)}
    cap_length = numpy.array([[length_c[layer][n][0] for layer in LAYERS] for n in nets])
    res_length = numpy.array([[length_c[layer][n][1] / 1e3 for layer in LAYERS] for n in nets])
    via_ohms = numpy.array([vias[n][1] for n in nets])
    ext_cap = numpy.array([extracted[n][0] for n in nets])
    ext_res = numpy.array([extracted[n][1] for n in nets])
    kit_cap = numpy.array([kit_estimate[n][0] for n in nets])
    kit_res = numpy.array([kit_estimate[n][1] for n in nets])
    print("rc fit: global-route length per layer (um): " + ", ".join(
        f"{layer} {cap_length[:, index[layer]].sum():.0f}" for layer in LAYERS))

    # Read the kit's values, the flow's set-up over them, and the previous fit
    kit = read_layer_file(os.path.join(platform, "setRC.tcl"))
    kit = read_layer_file(os.path.join(ROOT, "flow/setup.tcl"), kit)
    previous = read_layer_file(args.previous, kit)
    for layer in FITTED + ["M1"]:
        if None in kit.get(layer, [None, None]):
            fail(f"the kit's layer file gives no resistance or capacitance for {layer}")
    via_names = [f"V{number}" for number in range(1, 9)]
    for via in via_names:
        if via not in kit:
            fail(f"the kit's layer file gives no resistance for {via}")

    # Check that the estimate is linear in the layer values
    # The unit runs must add up to the kit's estimate, or the fit would not hold in the flow.
    def predict(values, via_scale=1.0):
        cap = sum(cap_length[:, index[layer]] * (values[layer][1] or 0.0) for layer in LAYERS)
        res = sum(res_length[:, index[layer]] * (values[layer][0] or 0.0) * 1e3 for layer in LAYERS)
        return cap, res + via_ohms * via_scale

    check_cap, check_res = predict(kit)
    cap_gap = float(numpy.abs(check_cap - kit_cap).max())
    res_gap = float(numpy.abs(check_res - kit_res).max())
    print(f"rc fit: unit runs against the kit's estimate: largest gap {cap_gap:.4f} fF, {res_gap:.3f} ohm")
    if cap_gap > 0.01 or res_gap > 1.0:
        fail("the unit runs don't add up to the kit's estimate")

    # Fit capacitance and resistance per layer over the nets where wire dominates
    wire = (ext_cap >= args.min_cap) & (ext_res > 0)
    columns = [index[layer] for layer in FITTED]
    if wire.sum() < 100:
        fail(f"only {int(wire.sum())} nets of {args.min_cap} fF or more to fit")
    cap_values, cap_error = fit_nonnegative(cap_length[wire][:, columns], ext_cap[wire])
    fixed_res = sum(res_length[wire][:, index[layer]] * kit[layer][0] * 1e3
                    for layer in LAYERS if layer not in FITTED)
    res_values, res_error = fit_nonnegative(res_length[wire][:, columns] * 1e3, ext_res[wire] - fixed_res - via_ohms[wire])
    via_matrix = numpy.column_stack([res_length[wire][:, columns] * 1e3, via_ohms[wire]])
    via_values, _ = fit_nonnegative(via_matrix, ext_res[wire] - fixed_res)
    print(f"rc fit: fitted over {int(wire.sum())} nets of {args.min_cap:g} fF or more")

    # Judge the via scale
    # The global routes hold fewer vias than the detailed routes, so a free via scale can take up
    # error that belongs to the lower layers. It is kept only if it lowers the rms error of the
    # fitted nets by a tenth or more.
    fitted = {layer: list(kit[layer]) for layer in kit}
    for position, layer in enumerate(FITTED):
        fitted[layer] = [float(res_values[position]), float(cap_values[position])]
    with_vias = {layer: list(fitted[layer]) for layer in fitted}
    for position, layer in enumerate(FITTED):
        with_vias[layer][0] = float(via_values[position])
    _, res_plain = predict(fitted)
    _, res_vias = predict(with_vias, float(via_values[-1]))
    rms_plain = errors(res_plain[wire], ext_res[wire])[1]
    rms_vias = errors(res_vias[wire], ext_res[wire])[1]
    via_scale = 1.0
    print(f"rc fit: with a via scale of {via_values[-1]:.3f}, resistance rms {rms_vias:.1%} against {rms_plain:.1%}")
    if rms_vias <= 0.9 * rms_plain:
        fitted = with_vias
        via_scale = float(via_values[-1])
        for via in via_names:
            fitted[via] = [kit[via][0] * via_scale, None]
        print("rc fit: via scale kept")
    else:
        print("rc fit: via scale not kept, vias stay at the kit's values")

    # Print the values
    print(f"{'layer':<6} {'kit R':>9} {'1.0 R':>9} {'fit R':>9} {'error':>8}"
          f"   {'kit C':>9} {'1.0 C':>9} {'fit C':>9} {'error':>8}")
    for layer in LAYERS[:7]:
        position = FITTED.index(layer) if layer in FITTED else None
        spread = [f"{'':>8}", f"{'':>8}"] if position is None else \
            [f"{res_error[position]:8.5f}", f"{cap_error[position]:8.5f}"]
        print(f"{layer:<6} " + " ".join(f"{values[layer][0]:9.5f}" for values in (kit, previous, fitted))
              + f" {spread[0]}   " + " ".join(f"{values[layer][1]:9.5f}" for values in (kit, previous, fitted))
              + f" {spread[1]}")
    print("(kohm/um and fF/um; error is the fit's standard error)")

    # Print the error tables
    worst_path = os.path.join(args.work, "worst_nets.txt")
    if not os.path.isfile(worst_path):
        fail(f"{worst_path} does not exist")
    worst = {line.strip().replace("\\", "") for line in open(worst_path) if line.strip()}
    on_worst = numpy.array([n in worst for n in nets])
    print(f"rc fit: {int(on_worst.sum())} of {len(worst)} nets on the worst paths are in both with the same pins")
    groups = [("all nets", numpy.ones(len(nets), bool)), ("nets of 10 fF or more", ext_cap >= 10.0),
              ("nets on the worst paths", on_worst)]
    for label, values, scale in (("kit's values", kit, 1.0), ("1.0 fit", previous, 1.0),
                                 ("new fit", fitted, via_scale)):
        cap, res = predict(values, scale)
        print(f"estimate against extraction, {label}:")
        for group, chosen in groups:
            c_mean, c_rms, c_sum = errors(cap[chosen], ext_cap[chosen])
            r_mean, r_rms, r_sum = errors(res[chosen], ext_res[chosen])
            print(f"  {group:<24} {int(chosen.sum()):6d} nets: capacitance mean {c_mean:+.1%} rms {c_rms:.1%}"
                  f" sum {c_sum:+.1%}; resistance mean {r_mean:+.1%} rms {r_rms:.1%} sum {r_sum:+.1%}")

    # Weight the layers by this block's global-route length for the wire estimates
    signal = numpy.array([kinds[n] != "CLOCK" for n in nets])
    wire_rc = {}
    for kind, chosen in (("signal", signal), ("clock", ~signal)):
        weights_c = cap_length[chosen][:, columns].sum(axis=0)
        weights_r = res_length[chosen][:, columns].sum(axis=0)
        if weights_c.sum() <= 0 or weights_r.sum() <= 0:
            fail(f"no {kind} nets with global routes")
        wire_rc[kind] = (sum(fitted[layer][0] * weights_r[p] for p, layer in enumerate(FITTED)) / weights_r.sum(),
                         sum(fitted[layer][1] * weights_c[p] for p, layer in enumerate(FITTED)) / weights_c.sum())

    # Write the layer file
    lines = [
        "# Layer and wire RC fitted per layer to the extraction of a routed database",
        "# Generated by scripts/rc_fit_layers.py; do not edit by hand.",
        f"# Run {args.label}: global-route database {os.path.basename(args.odb)},"
        f" sign-off extraction {os.path.basename(args.extracted)}",
        f"# Fitted M2 to M7 over {int(wire.sum())} nets of {args.min_cap:g} fF or more; M1, M8 and M9 as the kit"
        " and flow/setup.tcl give them",
    ]
    for layer in LAYERS:
        resistance, capacitance = fitted[layer]
        words = f"set_layer_rc -layer {layer}"
        if resistance is not None:
            words += f" -resistance {resistance:.5E}"
        if capacitance is not None:
            words += f" -capacitance {capacitance:.5E}"
        lines.append(words)
    if via_scale != 1.0:
        for via in via_names:
            lines.append(f"set_layer_rc -via {via} -resistance {fitted[via][0]:.5E}")
    for kind in ("signal", "clock"):
        lines.append(f"set_wire_rc -{kind} -resistance {wire_rc[kind][0]:.5E} -capacitance {wire_rc[kind][1]:.5E}")
    # Estimate clock wires on M5, as flow/setup.tcl does, now with M5's fitted values
    lines.append("set_wire_rc -clock -layer M5")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"rc fit: wrote {args.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
