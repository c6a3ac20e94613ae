#!/usr/bin/env python3
"""Write a netlist with its register arrays named in another netlist's packing.

Synthesis can name the registers of an unpacked array by entry and bit (base[e][k]) or packed
into wider words (base[w][b], with N = B/K entries a word, entry e = N*w + b/K and bit
k = b mod K). Stepping B's resynthesis and the grade's synthesis can choose differently for one
array, and the sign-off command matches registers by name when it proves the routed netlist
against the synthesized one. This script renames the arrays of --netlist whose naming differs
from --like, in every escaped identifier that starts with the register's name, and writes the
result. Renaming changes no function. derive.py proves the same reading of the packing against
every other compare point.
"""

import argparse
import re
import sys

REGISTER = re.compile(r"\\(\S+)\[(\d+)\]\[(\d+)\]\$_\S*(DFF|SDFF|DFFE|SDFFE|SDFFCE)\S*")


def arrays(text):
    found = {}
    for match in REGISTER.finditer(text):
        found.setdefault(match.group(1), set()).add((int(match.group(2)), int(match.group(3))))
    return found


def mapping_for(like, netlist):
    mapping = {}
    for base, new_bits in netlist.items():
        old_bits = like.get(base)
        if not old_bits or old_bits == new_bits or len(old_bits) != len(new_bits):
            continue
        words = 1 + max(word for word, _ in old_bits)
        width = 1 + max(bit for _, bit in old_bits)
        entries = 1 + max(entry for entry, _ in new_bits)
        bits = 1 + max(bit for _, bit in new_bits)
        if (old_bits != {(w, b) for w in range(words) for b in range(width)}
                or new_bits != {(e, k) for e in range(entries) for k in range(bits)}
                or width % bits or entries != words * (width // bits)):
            sys.exit(f"name_like: array {base} is named in two ways that are not one packing of the other")
        per_word = width // bits
        for entry, bit in new_bits:
            mapping[f"{base}[{entry}][{bit}]"] = f"{base}[{entry // per_word}][{(entry % per_word) * bits + bit}]"
        print(f"name_like: register array {base}: {entries} entries of {bits} bits named as {words} words"
              f" of {width} bits")
    return mapping


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--like", required=True, help="netlist whose register names are kept")
    parser.add_argument("--netlist", required=True, help="netlist to rename")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    like = open(args.like).read()
    text = open(args.netlist).read()
    mapping = mapping_for(arrays(like), arrays(text))
    if not mapping:
        print("name_like: the register arrays are named alike; the netlist is copied unchanged")
    bases = sorted({name.rsplit("[", 2)[0] for name in mapping})
    pattern = re.compile(r"\\(" + "|".join(re.escape(base) for base in bases) + r")\[(\d+)\]\[(\d+)\](\S*)") \
        if mapping else None
    count = 0

    def rename(match):
        nonlocal count
        key = f"{match.group(1)}[{match.group(2)}][{match.group(3)}]"
        if key not in mapping:
            return match.group(0)
        count += 1
        return "\\" + mapping[key] + match.group(4)

    if pattern:
        text = pattern.sub(rename, text)
    # Every renamed register must now carry a name of the kept netlist
    renamed = arrays(text)
    for base, bits in arrays(like).items():
        if base in renamed and renamed[base] != bits:
            sys.exit(f"name_like: array {base} still differs from the kept netlist after renaming")
    open(args.out, "w").write(text)
    print(f"name_like: {len(mapping)} registers renamed in {count} identifiers, wrote {args.out}")


if __name__ == "__main__":
    main()
