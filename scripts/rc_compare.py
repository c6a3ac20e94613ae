#!/usr/bin/env python3
"""Estimate against extraction, net by net."""
import argparse
import math
import re
import sys

C_UNITS = {"FF": 1.0, "PF": 1e3}
R_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def fail(text):
    print(f"FAIL run: {text}")
    sys.exit(1)


# Read each net's total wire capacitance (fF) and resistance (ohm)
def read_spef(path):
    """Return {net name: (cap fF, res ohm)}."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                if unit not in C_UNITS:
                    fail(f"{path}: unknown capacitance unit {unit}")
                c_scale = float(value) * C_UNITS[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                if unit not in R_UNITS:
                    fail(f"{path}: unknown resistance unit {unit}")
                r_scale = float(value) * R_UNITS[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(cap) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif section == "res" and net is not None and line.strip():
                fields = line.split()
                nets[net][1] += float(fields[3]) * r_scale
    if c_scale is None or r_scale is None:
        fail(f"{path}: no units")
    if not nets:
        fail(f"{path}: no nets")
    return nets


def error_table(label, pairs, c_fit=1.0, r_fit=1.0):
    """Print the mean and spread of the relative error of capacitance and resistance."""
    if not pairs:
        print(f"  {label:<30} no nets")
        return
    rows = []
    for quantity, index, scale in (("capacitance", 0, c_fit), ("resistance", 1, r_fit)):
        errors = [(estimate[index] * scale - extracted[index]) / extracted[index]
                  for estimate, extracted in pairs if extracted[index] > 0]
        if not errors:
            continue
        mean = sum(errors) / len(errors)
        rms = math.sqrt(sum(e * e for e in errors) / len(errors))
        total_est = sum(e[index] * scale for e, _ in pairs)
        total_ext = sum(x[index] for _, x in pairs)
        rows.append(f"{quantity} mean {mean:+.1%} rms {rms:.1%} sum {total_est / total_ext - 1:+.1%}")
    print(f"  {label:<30} {len(pairs):6d} nets: " + "; ".join(rows))


def main():
    parser = argparse.ArgumentParser(
        description="Compare a parasitic estimate with the extraction, and fit one capacitance and one"
        " resistance scale to it (--fit, with the kit's layer file as --setup).")
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--nets")
    parser.add_argument("--fit")
    parser.add_argument("--setup")
    parser.add_argument("--label", default="", help="the run that made both files, for the header")
    args = parser.parse_args()

    estimate = read_spef(args.estimate)
    extracted = read_spef(args.extracted)
    common = sorted(set(estimate) & set(extracted))
    print(f"rc compare: {len(estimate)} nets estimated, {len(extracted)} extracted, {len(common)} in both")
    if len(common) < 1000:
        fail("fewer than 1,000 nets in common")
    pairs = [(estimate[n], extracted[n]) for n in common if extracted[n][0] > 0 and estimate[n][0] > 0]
    long_pairs = [(e, x) for e, x in pairs if x[0] >= 10.0]
    groups = [("all nets", pairs), ("nets of 10 fF or more", long_pairs)]
    if args.nets:
        wanted = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
        found = [(estimate[n], extracted[n]) for n in common if n in wanted and extracted[n][0] > 0]
        print(f"rc compare: {len(found)} of {len(wanted)} listed nets found in both")
        groups.append(("listed nets", found))

    print("estimate against extraction, before the fit:")
    for label, group in groups:
        error_table(label, group)

    if not args.fit:
        return
    # Least squares through the origin on the nets of 5 fF or more, where wire dominates
    fit_pairs = [(e, x) for e, x in pairs if x[0] >= 5.0 and e[1] > 0 and x[1] > 0]
    c_fit = sum(e[0] * x[0] for e, x in fit_pairs) / sum(e[0] ** 2 for e, _ in fit_pairs)
    r_fit = sum(e[1] * x[1] for e, x in fit_pairs) / sum(e[1] ** 2 for e, _ in fit_pairs)
    print(f"fit over {len(fit_pairs)} nets of 5 fF or more: capacitance x{c_fit:.3f}, resistance x{r_fit:.3f}")
    print("estimate against extraction, after the fit:")
    for label, group in groups:
        error_table(label, group, c_fit, r_fit)

    if not args.setup:
        fail("--fit needs --setup, the kit's layer file")
    lines = [
        "# Layer and wire RC fitted to the extraction of a routed database",
        "# Generated by scripts/rc_compare.py --fit; do not edit by hand.",
        f"# Run {args.label}: global-route estimate {args.estimate.split('/')[-1]},"
        f" sign-off extraction {args.extracted.split('/')[-1]}",
        f"# Scales: capacitance x{c_fit:.3f}, resistance x{r_fit:.3f}, over {len(fit_pairs)} nets",
    ]
    pattern = re.compile(r"^(set_layer_rc -layer \S+|set_wire_rc -\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    for line in open(args.setup):
        match = pattern.match(line.strip())
        if match:
            lines.append(f"{match.group(1)} -resistance {float(match.group(2)) * r_fit:.5E} "
                         f"-capacitance {float(match.group(3)) * c_fit:.5E}")
    # The flow estimates clock wires on M5 (flow/setup.tcl), now with M5's fitted values
    lines.append("set_wire_rc -clock -layer M5")
    if len(lines) < 9:
        fail(f"{args.setup}: found too few set_layer_rc lines")
    with open(args.fit, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"rc compare: wrote {args.fit}")


if __name__ == "__main__":
    main()
